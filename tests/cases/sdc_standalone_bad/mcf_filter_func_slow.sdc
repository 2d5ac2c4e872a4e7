# A handed SDC that still reads its environment and the sign-off installation
current_design mcf_filter
create_clock -name core_clk -period $::env(CORE_PERIOD) [get_ports {core_clk}]
set_clock_uncertainty -setup 31.250000 core_clk
source /opt/signoff/sdc.tcl
set_input_delay 312.510000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_store.g_pair[1].stored[71]$_DFF_P_/CLK}] [get_ports {slice_valid}]
set_load -pin_load 5.000000 [get_ports [exec cat /tmp/outputs.txt]]
set handle [open /tmp/loads.txt]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} [get_ports [glob -nocomplain /tmp/*.txt]]
set_case_analysis 0 [get_ports "[file tail scan_en]"]
set_output_delay 729.190000 -clock [get_clocks {core_clk}] -max "$core_edge" [get_ports {pred_valid}]
set_timing_derate -early 0.950000

# Fetcher top level, func and shift modes (ps, fF)

# Mode and period
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set core_period 1041.7
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
set reg_period 10000.0
if {$mode eq "shift"} {
    set core_period 10000.0
}

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
if {$mode eq "shift"} {
    set_clock_uncertainty -setup 300 [get_clocks core_clk]
} else {
    set_clock_uncertainty -setup 31.25 [get_clocks core_clk]
}
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# reg_clk
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Scan enable
# The tester holds scan_en low in functional mode and high while shifting, and each
# mode is timed with that value so that scan muxes and clock-gate test pins drop out.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

# Loads, drivers and derates
# Timing views are written with SDC_NO_DRIVERS set, because a driver on the clock
# port would count into every arc of the view.
set_load 5 [all_outputs]
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The base-address SRAM has a typical view only, so it gets twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Port budgets, from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set reg_edge [at_mean_arrival reg_clk]

set axi_share 0.40
set cmd_share 0.50
set pred_share 0.40
set reg_share 0.50
set scan_share 0.50
if {$mode eq "shift"} {
    set axi_share 0.50
    set pred_share 0.50
}

# AXI4 read master
set axi_in [get_ports -filter "direction == input" m_axi_*]
set axi_out [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core_edge -max [expr {$axi_share * $core_period}] $axi_in
set_input_delay {*}$core_edge -min 0 $axi_in
set_output_delay {*}$core_edge -max [expr {$axi_share * $core_period}] $axi_out
set_output_delay {*}$core_edge -min 0 $axi_out

# Command link
set cmd_in [get_ports -filter "direction == input" cmd_*]
set cmd_out [get_ports -filter "direction == output" cmd_*]
set_input_delay {*}$core_edge -max [expr {$cmd_share * $core_period}] $cmd_in
set_input_delay {*}$core_edge -min 0 $cmd_in
set_output_delay {*}$core_edge -max [expr {$cmd_share * $core_period}] $cmd_out
set_output_delay {*}$core_edge -min 0 $cmd_out

# Prediction output
set pred_in [get_ports -filter "direction == input" pred_*]
set pred_out [get_ports -filter "direction == output" pred_*]
set_input_delay {*}$core_edge -max [expr {$pred_share * $core_period}] $pred_in
set_input_delay {*}$core_edge -min 0 $pred_in
set_output_delay {*}$core_edge -max [expr {$pred_share * $core_period}] $pred_out
set_output_delay {*}$core_edge -min 0 $pred_out

# Register port
set reg_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_edge -max [expr {$reg_share * $reg_period}] $reg_in
set_input_delay {*}$reg_edge -min 0 $reg_in
set_output_delay {*}$reg_edge -max [expr {$reg_share * $reg_period}] $reg_out
set_output_delay {*}$reg_edge -min 0 $reg_out

# Scan ports
# Chain 0 is the top's reg_clk chain, and every other chain runs on core_clk.
set reg_scan [get_ports {scan_in[0] scan_out[0]}]
set core_scan_in [delete_from_list [get_ports {scan_en scan_in*}] $reg_scan]
set core_scan_out [delete_from_list [get_ports scan_out*] $reg_scan]
set_input_delay {*}$core_edge -max [expr {$scan_share * $core_period}] $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max [expr {$scan_share * $core_period}] $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$reg_edge -max [expr {$scan_share * $reg_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$reg_edge -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$reg_edge -max [expr {$scan_share * $reg_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$reg_edge -min 0 [get_ports {scan_out[0]}]
# In func the scan inputs reach no flop, since scan_en is low, and the tester does not
# sample the scan outputs. The equivalence check of each level's stitched netlist with
# scan_en held at 0 and the scan outputs left out proves the first (make equiv-LEVEL
# NETLIST=build/LEVEL/placed.v). Their setup is timed in shift alone, where the chains run
# from the west edge through the eastern caches and back at 100 MHz. Hold stays
# checked in both modes.
if {$mode eq "func"} {
    set_false_path -setup -from [get_ports scan_in*]
    set_false_path -setup -to [get_ports scan_out*]
}

# Resets
# Both resets are asserted asynchronously and only reach the clear pins of their
# synchronizers, core_rst_n also those of the register port's reg_clk flag of it, so the
# assertion gets a bound of one period of its clock and no hold check.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] $reg_period
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings between core_clk and reg_clk
# The register port crosses through two-flop synchronizers with held data beside them.
# Each direction is bounded by one period of the receiving clock, so held data is
# settled before the synchronized request or acknowledge is seen, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] $reg_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Filter-array partition, func and shift modes (ps, fF)

# Mode and period
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set core_period 1041.7
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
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

# Port budgets, from the mean clock arrival
# The shares are those of the caches. Every output leaves a register, so 70% of the
# period goes to the top's egress buffer. The slices come from the crossbar register
# just above the filter, and the synchronized reset from up to 300 um away (about
# 200 ps with clock to output), so inputs get 30% and the input register 70%.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set input_share 0.30
set output_share 0.70
set_input_delay {*}$core_edge -max [expr {$input_share * $core_period}] [all_inputs -no_clocks]

# Minimum input budgets of the specification (section "Minimum input budgets of the
# partitions"), in ps from the mean clock arrival, the same at every period. Each is
# the earliest that release 1.1's routed top (commit 3d057f3, both revisions) brings a
# group's data to these pins, the smaller of the fast and slow corners in both modes,
# less the specification's margin of 11 ps for the top's rebuild; run record "Hold
# buffers of release 1.2", measured by make input-budgets. A port held constant in
# both modes (scan_en) keeps 0. Outputs keep a minimum of 0.
set_input_delay {*}$core_edge -min 0 [all_inputs -no_clocks]
set_input_delay {*}$core_edge -min 36.4 [get_ports slice_valid]
set_input_delay {*}$core_edge -min 26.6 [get_ports slice_first]
set_input_delay {*}$core_edge -min 31.1 [get_ports {slice_info[*]}]
set_input_delay {*}$core_edge -min 27.5 [get_ports {slice_data[*]}]
set_input_delay {*}$core_edge -min 90.2 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 100.4 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max [expr {$output_share * $core_period}] [all_outputs]
set_output_delay {*}$core_edge -min 0 [all_outputs]

# Clock tree, then setup and hold repair on propagated clocks at both corners

source [file join [file dirname [info script]] setup.tcl]
load_stage 6_detail_place
set_dont_use $dont_use_after_tree
set_level_routing_layers

# Where the level asks for it, hold from the input ports waits for the extracted wires
set defer_port_hold $port_hold_at_extraction

# Tree
# In a partition the tree is routed on M5 and M6 mostly, so it is estimated with
# M5's resistance rather than the platform's average; the top estimates it from
# the extraction rules (clock_estimate_from_rules). Skew is bounded, because the
# tree builder otherwise spends it on data paths, and port registers must stay
# near the mean.
read_constraints $base_period func
set_clock_wire_estimates
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
set ::clock_tree_built 1

# Port budgets now count from the tree's mean arrival, so the constraints are read again
read_constraints $base_period func
set_clock_wire_estimates
signoff_aim $aim_late_data_factor $aim_crosstalk
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Scan order by clock, before any hold repair sees the stitched hops
source [file join [file dirname [info script]] scan_order.tcl]
order_scan_chains $build/scan_chains_stitched.txt $build/scan_chains.txt
estimate_parasitics -placement
repair_design -slew_margin 20

# Setup at 960 MHz and at the 1.0 GHz period, functional mode
foreach period [list $base_period $fast_period] {
  read_constraints $period func
  set_clock_wire_estimates
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
}

# Hold in the functional mode, then on the scan paths in the shift mode
foreach mode {func shift} {
  read_constraints $base_period $mode
  set_clock_wire_estimates
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count
}
detailed_placement
check_placement -verbose
check_supply_pins
save_stage 7_cts

# Reports at both corners
file mkdir $build/reports
foreach period [list $base_period $fast_period] {
  read_constraints $period func
  set_clock_wire_estimates
  estimate_parasitics -placement
  puts "period $period ps"
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $build/reports/cts_paths_$period.txt
}
foreach mode {func shift} {
  read_constraints $base_period $mode
  set_clock_wire_estimates
  estimate_parasitics -placement
  puts "hold, $mode mode"
  report_worst_slack -min
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/cts_hold_$mode.txt
}
report_slvt_share

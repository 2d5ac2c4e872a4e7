# Global route, repair on its wire estimates, and a second route of the repaired netlist

source [file join [file dirname [info script]] setup.tcl]

# Behind the tree, port budgets count from its mean arrival and clocks are propagated
set ::clock_tree_built 1
load_stage 7_cts
set_dont_use $dont_use_after_tree
set_level_routing_layers

# Where the level asks for it, hold from the input ports waits for the extracted wires
set defer_port_hold $port_hold_at_extraction

read_constraints $base_period func
set_clock_wire_estimates
file mkdir $build/reports
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

# Setup at both periods, then hold in each mode
estimate_parasitics -global_routing
foreach period [list $base_period $fast_period] {
  read_constraints $period func
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin
}
foreach mode {func shift} {
  read_constraints $base_period $mode
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count
}
detailed_placement
check_placement -verbose

global_route -congestion_report_file $build/reports/congestion.rpt -verbose
save_stage 8_global_route

foreach period [list $base_period $fast_period] {
  read_constraints $period func
  estimate_parasitics -global_routing
  puts "period $period ps"
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $build/reports/global_route_paths_$period.txt
}
foreach mode {func shift} {
  read_constraints $base_period $mode
  estimate_parasitics -global_routing
  puts "hold, $mode mode"
  report_worst_slack -min
}
report_slvt_share

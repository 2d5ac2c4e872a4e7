# Repair on extracted wires, fill, and the final database, netlist and parasitics

source [file join [file dirname [info script]] setup.tcl]

# Behind the tree, port budgets count from its mean arrival and clocks are propagated
set ::clock_tree_built 1
load_stage 9_route
set_dont_use $dont_use_after_tree
set_level_routing_layers

# Repair on extracted wires
# The functional rounds aim at the 1.0 GHz period, so that the speed-grade ECO has
# little left to change. The shift mode's rounds then repair hold on the scan paths.
foreach {period mode} [list $fast_period func $base_period shift] {
  read_constraints $period $mode
  repair_extracted $extraction_rules $setup_margin $hold_margin $hold_buffer_percent \
    $build/reports/final_drc.rpt
}

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins
set open_wires [check_wiring]
set markers [finish_route]
detailed_route -check_only -output_drc $build/reports/final_drc.rpt

# The database and DEF are written before extraction, which drops the router's patches
save_stage 10_final
write_def $build/final.def
write_verilog $build/final.v
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final.spef

# Reports
foreach period [list $base_period $fast_period] {
  read_constraints $period func
  read_spef $build/final.spef
  puts "period $period ps"
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $build/reports/final_paths_$period.txt
}
foreach mode {func shift} {
  read_constraints $base_period $mode
  read_spef $build/final.spef
  puts "hold, $mode mode"
  report_worst_slack -min
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/final_hold_$mode.txt
}
read_constraints $base_period func
read_spef $build/final.spef
report_clock_skew
report_slvt_share
report_design_area
puts "wiring faults $open_wires, router markers $markers"

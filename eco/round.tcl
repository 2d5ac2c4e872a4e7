# Timing ECO round of the 1.0 GHz revision on a routed database

source [file join [file dirname [info script]] .. flow setup.tcl]

set round $::env(ECO_ROUND)
set ::clock_tree_built 1
read_db $::env(ECO_START)
set_routing_layers -signal $route_layers

# SLVT is open to the ECO
# The base revision barred it so that this revision has the share below its cap
# to spend. The platform's own bars stay.
set_dont_use $::env(DONT_USE)

# Timing as sign-off reads it
# The base flow's aim adds 4% to late data. On the filter's base database at
# 1.0 GHz it read -47.9 ps where sign-off read +18.0 ps, and the plain tables
# read +12.7 ps. The rounds take the plain tables, set after each reading of
# the constraints, with a margin for what sign-off's own extraction adds.
set eco_setup_margin 10

# Fillers out, so that resized and new cells find room
remove_fillers

# Repair on extracted wires
# Setup is repaired at the 1.0 GHz period in the functional mode, then hold in
# the shift mode, whose scan paths the functional mode does not time.
foreach {period mode} [list $fast_period func $base_period shift] {
  read_constraints $period $mode
  signoff_aim_off
  repair_extracted $extraction_rules $eco_setup_margin $hold_margin $hold_buffer_percent \
    $build/reports/round_${round}_drc.rpt
}

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins
set open_wires [check_wiring]
set markers [finish_route]
detailed_route -check_only -output_drc $build/reports/round_${round}_drc.rpt

# The database and DEF are written before extraction, which drops the router's patches
write_db $build/round_$round.odb
write_def $build/round_$round.def
write_verilog $build/round_$round.v
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/round_$round.spef

# Reports
read_constraints $fast_period func
signoff_aim_off
read_spef $build/round_$round.spef
puts "round $round, period $fast_period ps"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $build/reports/round_${round}_paths.txt
foreach mode {func shift} {
  read_constraints [expr {$mode eq "func" ? $fast_period : $base_period}] $mode
  signoff_aim_off
  read_spef $build/round_$round.spef
  puts "hold, $mode mode"
  report_worst_slack -min
}
report_slvt_share
report_design_area
puts "wiring faults $open_wires, router markers $markers"

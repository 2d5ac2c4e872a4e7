# Views of a partition for the top: abstract LEF and a timing model of one corner
# Each corner takes a session of its own, or every model gets the slow clock to
# output. The clock port's driver stays out, or it counts into every arc.

source [file join [file dirname [info script]] setup.tcl]
set view_stage $::env(VIEW_STAGE)
load_stage $view_stage
set ::env(SDC_NO_DRIVERS) 1
if {$view_stage eq "10_final"} {
  set ::clock_tree_built 1
}
read_constraints $base_period func
if {$view_stage eq "10_final"} {
  set_propagated_clock [all_clocks]
  read_spef $build/final.spef
} else {
  estimate_parasitics -placement
}

# The view times the partition as sign-off does. The sign-off aim that repair
# works under adds 4% to late data, which put the filter's minimum period at
# 1,048 ps in the slow view, while its own sign-off run met 1,000 ps.
signoff_aim_off

write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib

# The top may route over a partition only above its routing layers
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  lassign [split $route_layers -] bottom_layer top_layer
  for {set level_number 1} {$level_number <= [[$tech findLayer $top_layer] getRoutingLevel]} {incr level_number} {
    set layer [$tech findRoutingLayer $level_number]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}

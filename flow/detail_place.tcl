# Design repair, timing repair, detailed placement and the placed views, timed at both periods

source [file join [file dirname [info script]] setup.tcl]
load_stage 5_scan_stitch
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layers

# Port buffers, then electrical repair
# Sign-off wants a buffer between every port and the logic behind it. The
# constraints leave scan_en free here, so it gets one too.
read_constraints $base_period
check_endpoints
buffer_ports -inputs -outputs

# Reset ports reach only asynchronous reset pins, and later repairs take the buffer
# off such a net (reg_rst_n ended up driving its synchronizers straight). Their
# buffers are kept from the repairs.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || ![string match *rst_n [$bterm getName]]} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[[lindex $loads 0] getInst] getName]
  } else {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
      -buffer_name port_buffer -net_name port_net
    set buffer [[[lindex [$net getITerms] 0] getInst] getName]
  }
  set_dont_touch [get_cells $buffer]
  puts "port buffer on [$bterm getName] kept"
}

estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair at 960 MHz, then at the 1.0 GHz period
# The second revision may change only 4% of the cells, so the placed netlist is
# repaired for 1.0 GHz already. A first pass at the base period comes before it,
# because the repair spends little on paths that miss by more than a tenth of the
# period. Both passes time the functional mode: with scan_en free, its paths to
# the reset gates of u_cache3 missed by 440 ps at the core period, and the repair
# of the top stopped there. SLVT stays barred until after the clock tree.
foreach period [list $base_period $fast_period] {
  read_constraints $period func
  estimate_parasitics -placement
  repair_timing -setup
}
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply_pins

save_stage 6_detail_place
write_def $build/placed.def
write_verilog $build/placed.v

# Setup at the slow corner in the functional mode, at 960 MHz and at 1.0 GHz
file mkdir $build/reports
foreach period [list $base_period $fast_period] {
  read_constraints $period func
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $build/reports/place_paths_$period.txt
  puts "period $period ps"
  report_worst_slack -max
  report_tns
}
report_worst_slack -min

report_slvt_share
report_design_area

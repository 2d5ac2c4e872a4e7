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

# The buffer at every port is kept from later repairs, because they took some off
# (reg_rst_n at the top and fill_valid at the cache ended up with none). buffer_ports
# passes by inputs that reach only asynchronous reset pins, so a port without one
# gets it here.
proc port_buffer {net direction} {
  if {$direction eq "OUTPUT"} {
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    set candidates $drivers
  } else {
    set candidates [$net getITerms]
  }
  if {[llength $candidates] == 1} {
    set inst [[lindex $candidates 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
  }
  return ""
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  set direction [$bterm getIoType]
  if {$direction ni {INPUT OUTPUT} || $net eq "NULL" || [string match *clk [$bterm getName]]} {
    continue
  }
  set buffer [port_buffer $net $direction]
  if {$buffer eq ""} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
      -buffer_name port_buffer -net_name port_net
    set buffer [port_buffer $net $direction]
    puts "port buffer added on [$bterm getName]"
  }
  if {$buffer eq ""} {
    error "no buffer at port [$bterm getName]"
  }
  set_dont_touch [get_cells $buffer]
}

# The slew margin covers what the tree, hold buffers and routing add on nets that
# the later stages see as constant, such as scan_en, whose slew sign-off still reads
# (0.3204 ns at the cache's scan muxes against 0.32).
estimate_parasitics -placement
repair_design -slew_margin 20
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

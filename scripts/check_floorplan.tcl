# Floorplan and scan check of a placed level against the targets of the specification
# Environment: CHECK_LEVEL, CHECK_DEF, CHECK_LEFS, CHECK_SETTINGS (settings files in order)

set level $::env(CHECK_LEVEL)

# Targets
set utilization_target [dict create mcf_cache 52.0 mcf_filter 58.0]
set utilization_tolerance 2.0
set max_channel 10.0
set top_aspect 2.5
set top_aspect_tolerance 0.2
set top_route_layer [dict create mcf_cache M6 mcf_filter M6 mcf_top M7]
set supply_pin_layer [dict create mcf_cache M6 mcf_filter M6 mcf_top M9]
set chain_count [dict create mcf_cache 2 mcf_filter 2 mcf_top 12]
set min_pin_clearance 5.0
set top_north_order {{cmd_*} {m_axi_ar*} {m_axi_r*} {core_clk core_rst_n} {pred_*}}
set top_west_ports {reg_* scan_*}

# The flow's settings of the level
foreach file $::env(CHECK_SETTINGS) {
  source $file
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set passed 0
set failed 0
proc result {ok message} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $message"
  } else {
    incr failed
    puts "FAIL $message"
  }
}

proc um {value} {
  global units
  return [expr {double($value) / $units}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc bus_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return -1
}

proc bus_base {name} {
  regsub {\[[0-9]+\]$} $name {} base
  return $base
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Cells with one input and one output pass a signal on unchanged or inverted
proc is_repeater {master} {
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Clock port behind a clock pin, through repeaters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      if {![is_repeater [$inst getMaster]]} {
        return {}
      }
      set next [input_of $inst]
    }
    set iterm $next
  }
  return {}
}

# Flop that drives a pin through repeaters, if any
proc source_flop {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm SI] ne "NULL" || [regexp {^DFF} [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![is_repeater [$inst getMaster]]} {
      return {}
    }
    set iterm [input_of $inst]
  }
  return {}
}

# Scan inputs and output ports reached from a net through repeaters
proc scan_loads {net} {
  set found [list]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $iterm]
      } elseif {[is_repeater [$inst getMaster]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# Outline and utilization
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros [list]
set cells [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} {
      set macro_area [expr {$macro_area + $area}]
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "die %.3f x %.3f um, core %.1f um2, cells %.1f um2, macros in the core %.1f um2" \
  $die_width $die_height $core_area $cell_area $macro_area]
if {[dict exists $utilization_target $level]} {
  set target [dict get $utilization_target $level]
  result [expr {abs($utilization - $target) <= $utilization_tolerance}] \
    [format "utilization %.1f%% against %.0f%% within %.1f points" $utilization $target $utilization_tolerance]
} else {
  puts [format "utilization %.1f%% (no target)" $utilization]
}
if {$level eq "mcf_top"} {
  set aspect [expr {$die_width / $die_height}]
  result [expr {abs($aspect - $top_aspect) <= $top_aspect_tolerance}] \
    [format "outline %.2f:1 against %.1f:1 within %.1f" $aspect $top_aspect $top_aspect_tolerance]
}

# Macros inside the die and clear of each other
set illegal [list]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal [plain [$inst getName]]
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$obox xMax] && [$box xMax] > [$obox xMin] && [$box yMin] < [$obox yMax] && [$box yMax] > [$obox yMin]} {
      lappend illegal [plain [$inst getName]]
    }
  }
}
result [expr {[llength $illegal] == 0}] "macros inside the die and apart: [llength [lsort -unique $illegal]] not [lrange [lsort -unique $illegal] 0 4]"

# Keep-outs: no standard cell within the halo of a macro
set boxes [lmap inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_row_halo * $units)}]
  list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach keepout $boxes {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [plain [$inst getName]] within the keep-out of a macro"
      }
      break
    }
  }
}
result [expr {$intruders == 0}] [format "keep-outs of %.1f um around %d macros: %d cells inside" \
  $macro_row_halo [llength $macros] $intruders]

# Macro pins face room for logic: the side that holds the signal pins looks onto at
# least the minimum clearance of core before the edge or another macro
foreach inst $macros {
  set box [$inst getBBox]
  set votes [dict create left 0 right 0 bottom 0 top 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set distance [dict create left [expr {[$pin xMin] - [$box xMin]}] right [expr {[$box xMax] - [$pin xMax]}] \
      bottom [expr {[$pin yMin] - [$box yMin]}] top [expr {[$box yMax] - [$pin yMax]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    dict incr votes $nearest
  }
  set side [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  switch $side {
    left { set clearance [expr {[$box xMin] - [$core xMin]}] }
    right { set clearance [expr {[$core xMax] - [$box xMax]}] }
    bottom { set clearance [expr {[$box yMin] - [$core yMin]}] }
    top { set clearance [expr {[$core yMax] - [$box yMax]}] }
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    switch $side {
      left {
        if {[$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin] && [$obox xMax] <= [$box xMin]} {
          set clearance [expr {min($clearance, [$box xMin] - [$obox xMax])}]
        }
      }
      right {
        if {[$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin] && [$obox xMin] >= [$box xMax]} {
          set clearance [expr {min($clearance, [$obox xMin] - [$box xMax])}]
        }
      }
      bottom {
        if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] && [$obox yMax] <= [$box yMin]} {
          set clearance [expr {min($clearance, [$box yMin] - [$obox yMax])}]
        }
      }
      top {
        if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] && [$obox yMin] >= [$box yMax]} {
          set clearance [expr {min($clearance, [$obox yMin] - [$box yMax])}]
        }
      }
    }
  }
  result [expr {[um $clearance] >= $min_pin_clearance}] [format "%s (%s, %s): pins face %s onto %.1f um" \
    [plain [$inst getName]] [[$inst getMaster] getName] [$inst getOrient] $side [um $clearance]]
}

# Channels between the partitions of the top's row
if {$level eq "mcf_top"} {
  set row [lsort -integer -index 0 [lmap inst $macros {
    expr {[lsearch $partitions [[$inst getMaster] getName]] >= 0 ? [list [[$inst getBBox] xMin] $inst] : [continue]}
  }]]
  result [expr {[llength $row] == [llength $partition_row]}] "[llength $row] partitions in the row"
  for {set i 1} {$i < [llength $row]} {incr i} {
    set west [lindex $row [expr {$i - 1}] 1]
    set east [lindex $row $i 1]
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    set aligned [expr {[[$east getBBox] yMax] == [[$west getBBox] yMax]}]
    result [expr {$channel >= 0 && $channel <= $max_channel && $aligned}] \
      [format "channel %s to %s: %.2f um (at most %.0f)" [plain [$west getName]] [plain [$east getName]] $channel $max_channel]
  }
  set row_top [[[lindex $row 0 1] getBBox] yMax]
}

# Pins: sides, group order and buses least significant bit first
set sides [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set distance [dict create left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}] \
    bottom [expr {[$box yMin] - [$die yMin]}] top [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
  set centre [expr {$side in {top bottom} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  dict set sides [$bterm getName] [list $side $centre]
}
set misplaced [list]
dict for {name place} $sides {
  lassign $place side centre
  if {$level eq "mcf_top" && [matches_any $name $top_west_ports]} {
    if {$side ne "left" || $centre < $row_top} {
      lappend misplaced $name
    }
  } elseif {$side ne "top"} {
    lappend misplaced $name
  }
}
result [expr {[llength $misplaced] == 0}] "pin sides: [llength $misplaced] of [dict size $sides] off their edge [lrange $misplaced 0 4]"

set reversed [list]
set buses [dict create]
dict for {name place} $sides {
  if {[bus_index $name] >= 0} {
    dict lappend buses [bus_base $name] [list [bus_index $name] [lindex $place 1]]
  }
}
dict for {base bits} $buses {
  set positions [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
  if {$positions ne [lsort -integer $positions]} {
    lappend reversed $base
  }
}
result [expr {[llength $reversed] == 0}] "buses least significant bit first: [dict size $buses] buses, out of order: $reversed"

proc group_span {patterns} {
  global sides
  set low {}
  set high {}
  dict for {name place} $sides {
    if {[matches_any $name $patterns] && [lindex $place 0] eq "top"} {
      set position [lindex $place 1]
      set low [expr {$low eq {} ? $position : min($low, $position)}]
      set high [expr {$high eq {} ? $position : max($high, $position)}]
    }
  }
  return [list $low $high]
}

if {$level eq "mcf_top"} {
  set order_groups $top_north_order
} else {
  set order_groups [lmap group $pin_groups { lindex $group 4 }]
}
set previous {}
set ordered 1
foreach group $order_groups {
  lassign [group_span $group] low high
  if {$low eq {}} {
    set ordered 0
    puts "  no north pin matches $group"
    continue
  }
  if {$previous ne {} && $low <= $previous} {
    set ordered 0
    puts "  $group starts west of the group before it"
  }
  set previous $high
}
result $ordered "north pin groups west to east: [lmap group $order_groups { lindex $group 0 }]"

if {$level eq "mcf_cache"} {
  set clock [lindex [dict get $sides core_clk] 1]
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  result [expr {abs($clock - $middle) <= 0.1 * [$die dx]}] \
    [format "core_clk %.1f um from the middle of the north edge" [um [expr {abs($clock - $middle)}]]]
}
if {$level eq "mcf_top"} {
  foreach {patterns position} {{pred_*} 2 {m_axi_*} 1} {
    lassign [group_span $patterns] low high
    set under [lindex $row $position 1]
    set box [$under getBBox]
    result [expr {$low ne {} && $low >= [$box xMin] && $high <= [$box xMax]}] \
      "$patterns over [plain [$under getName]]"
  }
}

# Routing layers: the flow's limit and the supply pins
set limit [dict get $top_route_layer $level]
set route_top [lindex [split $route_layers -] 1]
result [expr {$route_top eq $limit}] "signal routing up to $route_top, target $limit"
set limit_level [[$tech findLayer $limit] getRoutingLevel]
set high_pins [list]
set supply_layers [list]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers [$layer getName]
      } elseif {[$layer getRoutingLevel] > $limit_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result [expr {[llength $high_pins] == 0}] "signal pins at or below $limit: [llength $high_pins] above"
# A partition's supply pins are all on its top supply layer. The top's straps that
# reach the die's edge end in pins too, so there the highest layer counts.
set wanted [dict get $supply_pin_layer $level]
set supply_layers [lsort -unique $supply_layers]
if {$level eq "mcf_top"} {
  set highest [lindex [lsort -integer [lmap name $supply_layers { [$tech findLayer $name] getRoutingLevel }]] end]
  set ok [expr {$highest ne {} && $highest == [[$tech findLayer $wanted] getRoutingLevel]}]
} else {
  set ok [expr {$supply_layers eq [list $wanted]}]
}
result $ok "supply pins on $supply_layers, target $wanted"

# Scan chains, once stitched: each from its input port to its output port, one clock,
# no synchronizer first stage at the end, no reset synchronizer on them
set scan_flops [lmap inst $cells { expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set chained [dict create]
set chains 0
set expected [dict get $chain_count $level]
for {set chain 0} {$chain < $expected} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    result 0 "chain $chain: no scan_in\[$chain\] port or net"
    continue
  }
  set net [$scan_in getNet]
  set members [list]
  set clocks [list]
  set end {}
  set through {}
  while {1} {
    set loads [scan_loads $net]
    set flops [lmap load $loads { expr {[lindex $load 0] eq "flop" ? [lindex $load 1] : [continue]} }]
    set ports [lmap load $loads { expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [continue]} }]
    set blocks [lmap load $loads { expr {[lindex $load 0] eq "block" ? [lindex $load 1] : [continue]} }]
    if {[llength $blocks] == 1 && [llength $members] == 0} {
      # A chain through a partition continues at the matching output pin
      set iterm [lindex $blocks 0]
      set through [plain [[$iterm getInst] getName]]
      set pin [string map {scan_in scan_out} [[$iterm getMTerm] getName]]
      set net [[[$iterm getInst] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        break
      }
      set loads [scan_loads $net]
      set ports [lmap load $loads { expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [continue]} }]
      if {[llength $ports] == 1} {
        set end [[lindex $ports 0] getName]
      }
      break
    }
    if {[llength $flops] == 1} {
      set flop [lindex $flops 0]
      if {[dict exists $chained $flop]} {
        break
      }
      dict set chained $flop $chain
      lappend members $flop
      lappend clocks [clock_port [$flop findITerm CLK]]
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
      continue
    }
    # The last flop's output may also be a functional port
    set scan_ports [lmap port $ports { expr {[string match scan_out* [$port getName]] ? [$port getName] : [continue]} }]
    if {[llength $flops] == 0 && [llength $scan_ports] == 1} {
      set end [lindex $scan_ports 0]
    }
    break
  }
  if {$through ne {}} {
    result [expr {$end eq "scan_out\[$chain\]"}] "chain $chain: through $through to $end"
    incr chains
    continue
  }
  set clocks [lsort -unique $clocks]
  set last [lindex $members end]
  set last_name [expr {$last eq {} ? {} : [plain [$last getName]]}]
  set crossing 0
  if {$last ne {}} {
    set source [source_flop [$last findITerm D]]
    if {$source ne {} && [clock_port [$source findITerm CLK]] ne [lindex $clocks 0]} {
      set crossing 1
    }
  }
  set ok [expr {$end eq "scan_out\[$chain\]" && [llength $members] > 0 && [llength $clocks] == 1 && [lindex $clocks 0] ne {}}]
  if {$end eq {}} {
    set end "no output port"
  }
  result $ok "chain $chain: [llength $members] flops on [join $clocks {, }] to $end"
  if {$last ne {}} {
    result [expr {!$crossing && ![matches_any $last_name $scan_sync_first]}] \
      "chain $chain ends on $last_name, no synchronizer first stage"
    incr chains
  }
}
result [expr {$chains == $expected}] "$chains scan chains, target $expected"
set loose [lmap inst $scan_flops { expr {[dict exists $chained $inst] ? [continue] : [plain [$inst getName]]} }]
result [expr {[llength $loose] == 0}] "scan flops on no chain: [llength $loose] [lrange $loose 0 4]"
set reset_flops [lmap inst [dict keys $chained] { expr {[matches_any [plain [$inst getName]] $scan_exclude] ? [plain [$inst getName]] : [continue]} }]
result [expr {[llength $reset_flops] == 0}] "reset synchronizer flops on a chain: [llength $reset_flops]"

puts "check_floorplan $level: $passed passed, $failed failed"
exit [expr {$failed > 0}]

# Spare cell groups on a routed database, for metal-only changes after the base layers
# The stage takes three sessions (SPARE_STEP). The place step puts the groups into
# fill and writes the placed database. The route step routes their tie nets in a
# scratch session read from DEF, where every other net is held as special wiring,
# because the router otherwise moves neighbours and clock trunks. The final step
# takes the tie nets' wires into the placed database and writes the views.

source [file join [file dirname [info script]] setup.tcl]

set step $::env(SPARE_STEP)
file mkdir $build/reports

# Cells of a group, west to east, with the tie cell near the middle
# The smallest RVT size of each function that the flow allows. The flop is the
# plain flop that synthesis maps to ahead of the scan swap. The tie cell is not
# named as its net spare_NNN_tie, because a Verilog module cannot hold an
# instance and a net of one name, and sign-off's netlist reader refuses it.
set spare_cells {
  dff      DFFHQNx1_ASAP7_75t_R
  aoi22    AOI22x1_ASAP7_75t_R
  nand2_0  NAND2x1_ASAP7_75t_R
  nand2_1  NAND2x1_ASAP7_75t_R
  inv_0    INVx1_ASAP7_75t_R
  tie_cell TIELOx1_ASAP7_75t_R
  inv_1    INVx1_ASAP7_75t_R
  nor2_0   NOR2x1_ASAP7_75t_R
  nor2_1   NOR2x1_ASAP7_75t_R
  oai22    OAI22x1_ASAP7_75t_R
  buf      BUFx2_ASAP7_75t_R
}
set spare_pattern {spare_[0-9][0-9][0-9]_*}
set tie_net_pattern {spare_[0-9][0-9][0-9]_tie}
set tie_cell_pattern {spare_[0-9][0-9][0-9]_tie_cell}

proc is_fill {master} {
  return [expr {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]}]
}

# Standard-cell area and utilization as the flow reports them
proc design_utilization {} {
  utl::redirectStringBegin
  report_design_area
  set report [utl::redirectStringEnd]
  if {![regexp {Design area (\S+) um\^2 (\S+)% utilization} $report -> area share]} {
    error "no design area in: $report"
  }
  return "$share% ($area um^2)"
}

# Standard cells other than fill over the area of the rows
# The flow's figure counts the top's partitions over its core, so the top's
# reads above 100%; this one serves every level alike.
proc row_utilization {} {
  set block [ord::get_db_block]
  set row_area 0.0
  foreach row [$block getRows] {
    set site [$row getSite]
    set row_area [expr {$row_area + [$row getSiteCount] * [microns [$site getWidth]] * [microns [$site getHeight]]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_fill $master]} {
      continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return [format "%.2f%% (%.1f of %.1f um^2)" [expr {100.0 * $cell_area / $row_area}] $cell_area $row_area]
}

# Figures of the place step, handed to the report of the final step
proc write_figures {file figures} {
  set channel [open $file w]
  dict for {key value} $figures {
    puts $channel [list $key $value]
  }
  close $channel
}

if {$step eq "place"} {
  read_db $::env(SPARE_START)
  set db [ord::get_db]
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set figures [dict create]
  dict set figures utilization_before [design_utilization]
  dict set figures row_utilization_before [row_utilization]

  set group_sites 0
  foreach {role master_name} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name"
    }
    incr group_sites [expr {[$master getWidth] / $site_width}]
  }

  # Row segments by height, in sites
  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set first [expr {$x / $site_width}]
    dict lappend rows $y [list $first [expr {$first + [$row getSiteCount]}] [$row getOrient]]
  }

  # Sites that hold anything but fill: cells, taps, macros, partitions, blockages
  set blocked [dict create]
  set macro_boxes {}
  proc block_box {box} {
    global blocked rows site_width row_height
    foreach y [dict keys $rows] {
      if {$y + $row_height <= [$box yMin] || $y >= [$box yMax]} {
        continue
      }
      dict lappend blocked $y [list [expr {[$box xMin] / $site_width}] \
        [expr {([$box xMax] + $site_width - 1) / $site_width}]]
    }
  }
  set placed_before 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    incr placed_before
    set master [$inst getMaster]
    if {[is_fill $master]} {
      continue
    }
    if {[$master isBlock]} {
      lappend macro_boxes [$inst getBBox]
    }
    block_box [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    block_box [$blockage getBBox]
  }

  # Signal wires on the cells' own layers block the sites under them too
  # The spares' pins and the flop's inner wiring lie on M1 and M2, and the wires
  # of existing nets stay where they are, so a group goes only where those
  # layers are empty.
  set tech [$db getTech]
  set cell_layers [list [$tech findLayer M1] [$tech findLayer M2]]
  set wire_margin [dbu 0.036]
  set wire_shapes 0
  set shape [odb::dbShape]
  set shape_iterator [odb::dbWireShapeItr]
  proc block_wire_box {layer x0 y0 x1 y1} {
    global cell_layers wire_margin wire_shapes
    if {$layer in $cell_layers} {
      block_box [odb::Rect [expr {$x0 - $wire_margin}] $y0 [expr {$x1 + $wire_margin}] $y1]
      incr wire_shapes
    }
  }
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach via_box [$via getBoxes] {
          block_wire_box [$via_box getTechLayer] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]
        }
      } else {
        block_wire_box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  puts "wire shapes on M1 and M2: $wire_shapes"
  dict set figures placed_before $placed_before

  # Free spans of each row: first site, end site, orientation
  set spans [dict create]
  dict for {y segments} $rows {
    set taken [lsort -integer -index 0 [expr {[dict exists $blocked $y] ? [dict get $blocked $y] : {}}]]
    foreach segment $segments {
      lassign $segment first last orient
      set start $first
      foreach interval $taken {
        lassign $interval from to
        if {$to <= $start || $from >= $last} {
          continue
        }
        if {$from > $start} {
          dict lappend spans $y [list $start $from $orient]
        }
        set start [expr {max($start, $to)}]
      }
      if {$start < $last} {
        dict lappend spans $y [list $start $last $orient]
      }
    }
  }

  # Nearest free place of a group to a point, by Manhattan distance
  # A group keeps one free site on each side, so that it never abuts a logic cell.
  proc nearest_place {x y} {
    upvar spans spans site_width site_width group_sites group_sites
    set best {}
    set best_distance inf
    dict for {row_y row_spans} $spans {
      set dy [expr {abs($row_y - $y)}]
      if {$dy >= $best_distance} {
        continue
      }
      foreach span $row_spans {
        lassign $span first last orient
        if {$last - $first < $group_sites + 2} {
          continue
        }
        set site [expr {round(double($x) / $site_width - $group_sites / 2.0)}]
        set site [expr {min(max($site, $first + 1), $last - 1 - $group_sites)}]
        set dx [expr {abs(($site + $group_sites / 2.0) * $site_width - $x)}]
        if {$dx + $dy < $best_distance} {
          set best_distance [expr {$dx + $dy}]
          set best [list $site $row_y $orient]
        }
      }
    }
    if {$best eq {}} {
      error "no free span of [expr {$group_sites + 2}] sites"
    }
    return $best
  }

  proc take_place {site y} {
    upvar spans spans group_sites group_sites
    set kept {}
    foreach span [dict get $spans $y] {
      lassign $span first last orient
      if {$site >= $first && $site < $last} {
        if {$site - 1 > $first} {
          lappend kept [list $first [expr {$site - 1}] $orient]
        }
        if {$site + $group_sites + 1 < $last} {
          lappend kept [list [expr {$site + $group_sites + 1}] $last $orient]
        }
      } else {
        lappend kept $span
      }
    }
    dict set spans $y $kept
  }

  # Box of all rows
  set core_x0 inf
  set core_y0 inf
  set core_x1 -inf
  set core_y1 -inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set core_x0 [expr {min($core_x0, [$box xMin])}]
    set core_y0 [expr {min($core_y0, [$box yMin])}]
    set core_x1 [expr {max($core_x1, [$box xMax])}]
    set core_y1 [expr {max($core_y1, [$box yMax])}]
  }
  puts [format "rows within (%.3f %.3f) (%.3f %.3f)" [microns $core_x0] [microns $core_y0] [microns $core_x1] [microns $core_y1]]

  # Grid points
  set points {}
  if {$level eq "mcf_top"} {
    # One row along the middle of the band, then the register block and the AXI master
    # The band's logic is thin, so this row stays under 1% of the cells where a
    # 25 um reach would need two rows.
    set pitch [dbu 50.0]
    set columns [expr {max(1, round(double($core_x1 - $core_x0) / $pitch))}]
    set step_x [expr {double($core_x1 - $core_x0) / $columns}]
    set middle [expr {($core_y0 + $core_y1) / 2}]
    for {set i 0} {$i < $columns} {incr i} {
      lappend points [list [expr {round($core_x0 + ($i + 0.5) * $step_x)}] $middle]
    }
    foreach module {u_registers u_axi_master} {
      set x0 inf
      set y0 inf
      set x1 -inf
      set y1 -inf
      foreach inst [$block getInsts] {
        if {[string match "$module.*" [plain_name $inst]]} {
          set box [$inst getBBox]
          set x0 [expr {min($x0, [$box xMin])}]
          set y0 [expr {min($y0, [$box yMin])}]
          set x1 [expr {max($x1, [$box xMax])}]
          set y1 [expr {max($y1, [$box yMax])}]
        }
      }
      if {$x0 eq "inf"} {
        error "no cells of $module"
      }
      puts [format "%s: cells within (%.3f %.3f) (%.3f %.3f)" $module [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
      lappend points [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    set reach_limit {}
  } else {
    # Square tiles whose half diagonal is the 25 um reach, so that a site lies
    # within reach of the group near its tile's centre; tiles with no row are left out
    set reach_limit [dbu 25.0]
    set tile [expr {$reach_limit * sqrt(2.0)}]
    set columns [expr {int(ceil(double($core_x1 - $core_x0) / $tile))}]
    set tiers [expr {int(ceil(double($core_y1 - $core_y0) / $tile))}]
    set step_x [expr {double($core_x1 - $core_x0) / $columns}]
    set step_y [expr {double($core_y1 - $core_y0) / $tiers}]
    for {set j 0} {$j < $tiers} {incr j} {
      for {set i 0} {$i < $columns} {incr i} {
        set x0 [expr {$core_x0 + $i * $step_x}]
        set y0 [expr {$core_y0 + $j * $step_y}]
        set x1 [expr {$x0 + $step_x}]
        set y1 [expr {$y0 + $step_y}]
        set has_row 0
        dict for {y segments} $rows {
          foreach segment $segments {
            lassign $segment first last orient
            if {$y + $row_height > $y0 && $y < $y1 && $last * $site_width > $x0 && $first * $site_width < $x1} {
              set has_row 1
              break
            }
          }
          if {$has_row} {
            break
          }
        }
        if {$has_row} {
          lappend points [list [expr {round(($x0 + $x1) / 2)}] [expr {round(($y0 + $y1) / 2)}]]
        }
      }
    }
  }
  puts "grid: [llength $points] points"

  # Worst reach: distance from a row site's centre to the nearest group's box
  # Sites are sampled every ten and at each row segment's ends; sites under a
  # macro or partition are left out.
  proc worst_reach {groups} {
    upvar rows rows site_width site_width row_height row_height macro_boxes macro_boxes
    set worst -1
    set worst_point {}
    dict for {y segments} $rows {
      set yc [expr {$y + $row_height / 2}]
      set near {}
      foreach group $groups {
        lassign $group x0 y0 x1 y1
        lappend near [list $x0 $x1 [expr {$yc < $y0 ? $y0 - $yc : ($yc > $y1 ? $yc - $y1 : 0)}]]
      }
      foreach segment $segments {
        lassign $segment first last orient
        set samples [list $first [expr {$last - 1}]]
        for {set s $first} {$s < $last} {incr s 10} {
          lappend samples $s
        }
        foreach s $samples {
          set xc [expr {$s * $site_width + $site_width / 2}]
          set covered 0
          foreach box $macro_boxes {
            if {$xc > [$box xMin] && $xc < [$box xMax] && $yc > [$box yMin] && $yc < [$box yMax]} {
              set covered 1
              break
            }
          }
          if {$covered} {
            continue
          }
          set nearest inf
          foreach group $near {
            lassign $group x0 x1 dy
            set dx [expr {$xc < $x0 ? $x0 - $xc : ($xc > $x1 ? $xc - $x1 : 0)}]
            set distance [expr {hypot($dx, $dy)}]
            if {$distance < $nearest} {
              set nearest $distance
            }
          }
          if {$nearest > $worst} {
            set worst $nearest
            set worst_point [list $xc $yc]
          }
        }
      }
    }
    return [list $worst $worst_point]
  }

  # Places of the groups; in a partition, more groups at the worst sites until the reach holds
  set places {}
  set groups {}
  proc add_group {x y} {
    upvar spans spans site_width site_width group_sites group_sites row_height row_height places places groups groups
    lassign [nearest_place $x $y] site row_y orient
    take_place $site $row_y
    lappend places [list $site $row_y $orient]
    lappend groups [list [expr {$site * $site_width}] $row_y [expr {($site + $group_sites) * $site_width}] [expr {$row_y + $row_height}]]
  }
  foreach point $points {
    add_group {*}$point
  }
  lassign [worst_reach $groups] worst worst_point
  if {$reach_limit ne {}} {
    while {$worst > $reach_limit} {
      puts [format "reach %.2f um at (%.2f %.2f): one more group" [microns $worst] {*}[lmap c $worst_point {microns $c}]]
      add_group {*}[lmap c $worst_point {expr {round($c)}}]
      lassign [worst_reach $groups] worst worst_point
    }
  }
  dict set figures worst_reach [format %.2f [microns $worst]]
  dict set figures worst_reach_at [lmap c $worst_point {format %.2f [microns $c]}]
  puts [format "groups %d, worst reach %.2f um" [llength $places] [microns $worst]]
  if {[llength $places] > 999} {
    error "more groups than three-digit names allow"
  }

  # Fill out where the groups go
  # Only fill and decap cells lie in a free span, so nothing else is removed.
  set group_rows [dict create]
  foreach group $groups {
    dict lappend group_rows [lindex $group 1] $group
  }
  set fill_removed 0
  set removed_names {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![dict exists $group_rows [$box yMin]]} {
      continue
    }
    foreach group [dict get $group_rows [$box yMin]] {
      lassign $group x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1} {
        if {![is_fill [$inst getMaster]]} {
          error "[plain_name $inst] lies where group ($x0 $y0) goes"
        }
        lappend removed_names [$inst getName]
        odb::dbInst_destroy $inst
        incr fill_removed
        break
      }
    }
  }
  dict set figures fill_removed $fill_removed
  set channel [open $build/reports/fill_removed.txt w]
  puts $channel [join [lsort -dictionary $removed_names] \n]
  close $channel

  # Groups, each input tied low, outputs open
  set number 0
  foreach place $places {
    lassign $place site y orient
    set prefix [format spare_%03d $number]
    set x [expr {$site * $site_width}]
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    $tie_net setSigType SIGNAL
    foreach {role master_name} $spare_cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$role]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [$master getWidth]}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$role eq "tie_cell"} {
          $iterm connect $tie_net
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
    }
    incr number
  }
  global_connect

  # Fill again around the groups
  set fill_prefix FILLER_SPARE_
  filler_placement -prefix $fill_prefix $fill_cells
  set fill_added 0
  foreach inst [$block getInsts] {
    if {[string match $fill_prefix* [$inst getName]]} {
      incr fill_added
    }
  }
  dict set figures fill_added $fill_added
  global_connect
  check_placement -verbose
  puts "check_placement: no faults"
  check_supply_pins
  dict set figures utilization_after [design_utilization]

  write_figures $build/spares_place.txt $figures
  write_db $build/spares_placed.odb
  write_def $build/spares_placed.def
}

if {$step eq "route"} {
  # Scratch session from the placed DEF
  # Every net but the tie nets becomes special, with its wires as special
  # wiring, so that the router sees them as fixed shapes and routes the tie nets
  # alone. Only the tie nets' wires are taken from this session.
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $::env(MACROS) {
    read_lef $platform/lef/$master.lef
  }
  foreach partition $partitions {
    read_lef [file dirname $build]/$partition/$partition.lef
  }
  read_def $build/spares_placed.def
  set block [ord::get_db_block]

  set held 0
  set tie_nets 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[string match $tie_net_pattern [$net getName]]} {
      incr tie_nets
      continue
    }
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    $net setSpecial
    incr held
    if {$wire eq "NULL"} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  puts "nets held as special wiring: $held, tie nets to route: $tie_nets"

  set_routing_layers -signal $route_layers
  global_route
  detailed_route -no_timing -output_drc $build/reports/spares_route_drc.rpt
  write_def $build/spares_routed.def
}

if {$step eq "final"} {
  read_db $build/spares_placed.odb
  set db [ord::get_db]
  set tech [$db getTech]
  set block [ord::get_db_block]
  set_routing_layers -signal $route_layers

  # Tie nets' wires from the scratch session
  # Each statement of the routed DEF is read path by path. A word that this
  # reading does not know stops the step, so that no wire is dropped unseen.
  set channel [open $build/spares_routed.def]
  set text [read $channel]
  close $channel
  if {![regexp {\nNETS [0-9]+ ;\n(.*?)\nEND NETS} $text -> nets_section]} {
    error "spares_routed.def: no NETS section"
  }
  set encoder [odb::dbWireEncoder]
  set routed_nets 0
  foreach statement [split $nets_section ";"] {
    set words [regexp -all -inline {\S+} $statement]
    if {[lindex $words 0] ne "-" || ![string match $tie_net_pattern [lindex $words 1]]} {
      continue
    }
    set net [$block findNet [lindex $words 1]]
    if {$net eq "NULL"} {
      error "[lindex $words 1] is not in the placed database"
    }
    set start [lsearch -exact $words ROUTED]
    if {$start < 0} {
      error "[lindex $words 1] has no wires in the scratch session"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $encoder begin [odb::dbWire_create $net]
    set x {}
    set y {}
    set i [expr {$start + 1}]
    while {$i < [llength $words]} {
      set word [lindex $words $i]
      if {$word eq "NEW" || $i == $start + 1} {
        if {$word eq "NEW"} {
          incr i
        }
        set layer [$tech findLayer [lindex $words $i]]
        if {$layer eq "NULL"} {
          error "[$net getName]: unknown layer [lindex $words $i]"
        }
        $encoder newPath $layer ROUTED
        incr i
      } elseif {$word eq "("} {
        set end [lsearch -exact -start $i $words ")"]
        set point [lrange $words [expr {$i + 1}] [expr {$end - 1}]]
        if {[lindex $point 0] ne "*"} {
          set x [lindex $point 0]
        }
        if {[lindex $point 1] ne "*"} {
          set y [lindex $point 1]
        }
        if {[llength $point] == 3} {
          $encoder addPoint $x $y [lindex $point 2]
        } else {
          $encoder addPoint $x $y
        }
        set i [expr {$end + 1}]
      } elseif {$word eq "RECT"} {
        $encoder addRect {*}[lrange $words [expr {$i + 2}] [expr {$i + 5}]]
        incr i 7
      } elseif {[set via [$tech findVia $word]] ne "NULL"} {
        $encoder addTechVia $via
        incr i
      } elseif {[set via [$block findVia $word]] ne "NULL"} {
        $encoder addVia $via
        incr i
      } else {
        error "[$net getName]: unread word $word in its wiring"
      }
    }
    $encoder end
    incr routed_nets
  }
  puts "tie nets routed: $routed_nets"

  # Spares and tie nets stay as they are
  foreach net [$block getNets] {
    if {[string match $tie_net_pattern [$net getName]]} {
      $net setDoNotTouch 1
    }
  }

  # Checks
  check_placement -verbose
  puts "check_placement: no faults"
  check_supply_pins
  set open_wires [check_wiring]
  detailed_route -check_only -output_drc $build/reports/spares_drc.rpt
  if {$open_wires > 0 || [file size $build/reports/spares_drc.rpt] > 0} {
    error "$open_wires wiring faults, router markers in $build/reports/spares_drc.rpt"
  }

  save_stage 10_final
  write_def $build/final.def
  write_verilog $build/final.v
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build/final.spef

  # Report
  # The share of spares is taken of the placed logic cells, without fill, taps
  # and macros, as the specification counts the level's placed cells.
  set channel [open $build/spares_place.txt]
  set figures [read $channel]
  close $channel
  set placed 0
  set fill 0
  set logic 0
  set spare_cells 0
  set tie_cells 0
  set spare_area 0.0
  set tie_area 0.0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    incr placed
    set master [$inst getMaster]
    if {[is_fill $master]} {
      incr fill
    } elseif {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
      incr logic
    }
    if {[string match $spare_pattern [$inst getName]]} {
      set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
      if {[string match $tie_cell_pattern [$inst getName]]} {
        incr tie_cells
        set tie_area [expr {$tie_area + $area}]
      } else {
        incr spare_cells
        set spare_area [expr {$spare_area + $area}]
      }
    }
  }
  set added [expr {$spare_cells + $tie_cells}]
  set non_fill [expr {$placed - $fill}]
  set channel [open $build/reports/spares.txt w]
  puts $channel "level $level, from $::env(SPARE_START)"
  puts $channel "groups [expr {$tie_cells}]"
  puts $channel [format "spare cells %d, %.3f um^2" $spare_cells $spare_area]
  puts $channel [format "tie cells %d, %.3f um^2" $tie_cells $tie_area]
  puts $channel [format "spare and tie cells %d, %.3f um^2" $added [expr {$spare_area + $tie_area}]]
  puts $channel "placed logic cells, spares included, [expr {$logic - $added}] before and $logic after (fill, taps and macros left out)"
  puts $channel [format "share of spares %.2f%% of the placed logic cells" [expr {100.0 * $added / ($logic - $added)}]]
  puts $channel "DEF components before [dict get $figures placed_before], after $placed (fill, taps and macros included)"
  puts $channel [format "share of spares %.3f%% of the DEF components, %.2f%% of the %d that are not fill" \
    [expr {100.0 * $added / $placed}] [expr {100.0 * $added / $non_fill}] $non_fill]
  puts $channel "fill cells removed [dict get $figures fill_removed], re-added [dict get $figures fill_added]"
  puts $channel "worst reach [dict get $figures worst_reach] um at ([dict get $figures worst_reach_at]), from a row site's centre to the nearest group"
  puts $channel "utilization as the flow reports it, without spares [dict get $figures utilization_before], with spares [design_utilization]"
  puts $channel "cells but fill over the rows, without spares [dict get $figures row_utilization_before], with spares [row_utilization]"
  puts $channel "tie nets routed $routed_nets"
  puts $channel "wiring faults $open_wires"
  close $channel
  puts "wiring faults $open_wires, routed tie nets $routed_nets"
  if {$added >= 0.01 * ($logic - $added)} {
    error "spares reach 1% of the placed logic cells"
  }
}

# Scan order by clock, sourced by the clock-tree stage right after the tree is built
#
# The chains were stitched by location before the tree existed, so many hops join
# flops on different leaves of the tree, and the hold repair buffers them. Here each
# chain keeps its members, its scan ports and its length, and only its order changes:
#   - falling-edge flops still come first, so that no bit is lost in the shift;
#   - the flops of one clock gate follow each other, and within them the flops of
#     one leaf buffer;
#   - groups and leaves follow each other from the latest clock arrival to the
#     earliest, so that a hop between leaves launches late and captures early;
#     leaves whose arrivals lie within scan_order_bin of each other count as one step
#     of that order, and the nearest of them comes next;
#   - within a leaf, each next flop is the nearest one;
#   - a synchronizer's first stage never ends a chain.
# Each flop's SI moves to its new predecessor's QN net, the scan output buffer to the
# new last flop, and buffers left driving nothing are removed. The chain file that
# the gate-level benches read is written again.

set scan_order_bin 3.0
set scan_order_walk greedy
if {[info exists ::env(SCAN_ORDER_BIN)]} {
  set scan_order_bin $::env(SCAN_ORDER_BIN)
}
if {[info exists ::env(SCAN_ORDER_WALK)]} {
  set scan_order_walk $::env(SCAN_ORDER_WALK)
}

# Arrivals at the fast corner where the session holds several, as hold is judged there
set scan_order_scene {}
if {[llength $corners] > 1} {
  set scan_order_scene [list -scene fast]
}

# Plain name to instance, for the scan flops
proc scan_flops_by_name {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict set found [plain_name $inst] $inst
    }
  }
  return $found
}

# The instance driving a net, or the name of the input port on it, or {}
proc net_driver {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return {}
}

# Loads of a net: input pins and output ports
proc net_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# Leaf of a flop (the cell or port driving its clock pin) and its clock gate (the
# nearest clock gate above it, or the clock port)
proc clock_leaf {inst} {
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  if {$driver eq {}} {
    error "scan order: [plain_name $inst] has no clock driver"
  }
  lassign $driver kind leaf
  if {$kind eq "port"} {
    return [list "port:$leaf" "port:$leaf"]
  }
  set leaf_name [plain_name $leaf]
  set cell $leaf
  for {set depth 0} {$depth < 64} {incr depth} {
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return [list $leaf_name [plain_name $cell]]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      error "scan order: clock cell [plain_name $cell] ($master) has no input A"
    }
    set driver [net_driver [$input getNet]]
    if {$driver eq {}} {
      error "scan order: clock cell [plain_name $cell] has an undriven input"
    }
    lassign $driver kind cell
    if {$kind eq "port"} {
      return [list $leaf_name "port:$cell"]
    }
  }
  error "scan order: no clock gate or port above [plain_name $inst]"
}

# Midpoint of the early and late arrival of the clock's active edge at a flop
proc clock_arrival_at {inst} {
  set pin [get_pins "[$inst getName]/CLK"]
  global scan_order_scene
  utl::redirectStringBegin
  report_arrival -digits 3 {*}$scan_order_scene $pin
  set text [utl::redirectStringEnd]
  foreach line [split $text \n] {
    if {[regexp {^\s*\(\S+ [v^]\) r (\S+):(\S+) f (\S+):(\S+)} $line -> re rl fe fl]} {
      if {$re ne "---" && $rl ne "---"} {
        return [expr {($re + $rl) / 2.0}]
      }
      if {$fe ne "---" && $fl ne "---"} {
        return [expr {($fe + $fl) / 2.0}]
      }
    }
  }
  error "scan order: no clock arrival at [plain_name $inst]/CLK: $text"
}

proc scan_order_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nearest-first walk through items {key point}, from a start point; returns the keys
proc nearest_walk {items start} {
  set order {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      set d [distance $here [lindex $item 1]]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order [lindex $item 0]
    set here [lindex $item 1]
    set items [lreplace $items $best $best]
  }
  return $order
}

# Groups {key arrival point members} walked from a late arrival to earlier ones: the
# next group is the nearest of those whose arrival is at most scan_order_bin after the
# current one's, and the nearest of all where none is. The walk starts at the group
# with the latest arrival.
proc arrival_walk {groups start} {
  global scan_order_bin scan_order_walk
  if {$scan_order_walk eq "bins"} {
    set order {}
    set here $start
    set groups [lsort -real -decreasing -index 1 $groups]
    while {[llength $groups]} {
      set latest [lindex $groups 0 1]
      set step {}
      set rest {}
      foreach group $groups {
        if {[lindex $group 1] >= $latest - $scan_order_bin} {
          lappend step $group
        } else {
          lappend rest $group
        }
      }
      foreach key [nearest_walk [lmap group $step { list $group [lindex $group 2] }] $here] {
        lappend order $key
        set here [lindex $key 2]
      }
      set groups $rest
    }
    return $order
  }
  set groups [lsort -real -decreasing -index 1 $groups]
  set order [list [lindex $groups 0]]
  set current [lindex $groups 0 1]
  set here [lindex $groups 0 2]
  set groups [lrange $groups 1 end]
  while {[llength $groups]} {
    set best -1
    set best_distance Inf
    set index 0
    foreach group $groups {
      if {[lindex $group 1] <= $current + $scan_order_bin} {
        set d [distance $here [lindex $group 2]]
        if {$d < $best_distance} {
          set best $index
          set best_distance $d
        }
      }
      incr index
    }
    if {$best < 0} {
      set index 0
      foreach group $groups {
        set d [distance $here [lindex $group 2]]
        if {$d < $best_distance} {
          set best $index
          set best_distance $d
        }
        incr index
      }
    }
    set group [lindex $groups $best]
    lappend order $group
    set current [lindex $group 1]
    set here [lindex $group 2]
    set groups [lreplace $groups $best $best]
  }
  return $order
}

# A buffer or inverter left driving nothing goes, and so on upstream
proc remove_orphan {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  set driver [net_driver $net]
  if {$driver eq {} || [lindex $driver 0] ne "inst"} {
    return 0
  }
  set inst [lindex $driver 1]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|HB)} $master]} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  return [expr {1 + [remove_orphan $input]}]
}

proc order_scan_chains {stitched chain_file} {
  global scan_sync_first
  set block [ord::get_db_block]
  set flops [scan_flops_by_name]

  # Chains as stitched
  set chains [dict create]
  set file [open $stitched]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line chain name
    if {![dict exists $flops $name]} {
      error "scan order: $name of chain $chain is not a scan flop"
    }
    dict lappend chains $chain $name
  }
  close $file

  set output [open $chain_file.part w]
  set removed 0
  foreach chain [lsort -integer [dict keys $chains]] {
    set names [dict get $chains $chain]
    set first [dict get $flops [lindex $names 0]]
    set last [dict get $flops [lindex $names end]]

    # Head net (what drives the first flop's scan input), and the buffer that drives the
    # scan output port: the stitch's own or the port buffer that placement put there
    set head [[$first findITerm SI] getNet]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$head eq "NULL" || $out_port eq "NULL" || [$out_port getNet] eq "NULL"} {
      error "scan order: chain $chain has no head net or no scan output port net"
    }
    # Up from the port through buffers that serve the scan output alone, to the first
    # of them; a buffer whose output also feeds other loads belongs to the logic and
    # stays where it is
    set out_buffer {}
    set net [$out_port getNet]
    while {[net_sinks $net] == 1} {
      set driver [net_driver $net]
      if {$driver eq {} || [lindex $driver 0] ne "inst"} {
        break
      }
      set cell [lindex $driver 1]
      if {![string match BUF* [[$cell getMaster] getName]]} {
        break
      }
      set out_buffer $cell
      set net [[$cell findITerm A] getNet]
    }
    if {$out_buffer eq {}} {
      error "scan order: scan_out\[$chain\] is not driven by a buffer"
    }

    # Leaves and gates with their arrivals; falling-edge flops form a part of their own
    set parts [dict create]
    set leaf_arrival [dict create]
    foreach name $names {
      set inst [dict get $flops $name]
      lassign [clock_leaf $inst] leaf gate
      if {![dict exists $leaf_arrival $leaf]} {
        dict set leaf_arrival $leaf [clock_arrival_at $inst]
      }
      set part [expr {[string match SDFL* [[$inst getMaster] getName]] ? 0 : 1}]
      set members {}
      if {[dict exists $parts $part $gate $leaf]} {
        set members [dict get $parts $part $gate $leaf]
      }
      dict set parts $part $gate $leaf [concat $members [list $name]]
    }

    # Walk: part, then gates, then leaves, then flops
    set order {}
    set here [inst_center $first]
    set hops_leaf 0
    foreach part [lsort -integer [dict keys $parts]] {
      set gates {}
      dict for {gate leaves} [dict get $parts $part] {
        set arrivals [lmap leaf [dict keys $leaves] { dict get $leaf_arrival $leaf }]
        set points [lmap leaf [dict keys $leaves] { inst_center [dict get $flops [lindex [dict get $leaves $leaf] 0]] }]
        set x [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]
        lappend gates [list $gate [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [list $x $y] $leaves]
      }
      foreach gate [arrival_walk $gates $here] {
        set leaves {}
        dict for {leaf members} [lindex $gate 3] {
          set points [lmap name $members { inst_center [dict get $flops $name] }]
          set x [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}]
          set y [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]
          lappend leaves [list $leaf [dict get $leaf_arrival $leaf] [list $x $y] $members]
        }
        foreach leaf [arrival_walk $leaves $here] {
          set members [lmap name [lindex $leaf 3] { list $name [inst_center [dict get $flops $name]] }]
          set walked [nearest_walk $members $here]
          lappend order {*}$walked
          set here [inst_center [dict get $flops [lindex $walked end]]]
          incr hops_leaf
        }
      }
    }

    # A synchronizer's first stage never ends a chain
    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && [scan_order_matches [lindex $order $end] $scan_sync_first]} {
      incr end -1
    }
    if {$end < 0} {
      error "scan order: chain $chain holds synchronizer first stages only"
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
    if {[lsort $order] ne [lsort $names]} {
      error "scan order: chain $chain lost or gained flops"
    }

    # Rewire: every scan input off its old net, then onto the new predecessor
    set old_nets {}
    foreach name $order {
      set si [[dict get $flops $name] findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
    }
    set scan_out_pin [$out_buffer findITerm A]
    lappend old_nets [$scan_out_pin getNet]
    set kept [$out_buffer isDoNotTouch]
    $out_buffer setDoNotTouch 0
    $scan_out_pin disconnect
    set net $head
    foreach name $order {
      set inst [dict get $flops $name]
      [$inst findITerm SI] connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $qn connect $net
      }
      puts $output "$chain $name"
    }
    $scan_out_pin connect $net
    $out_buffer setDoNotTouch $kept
    foreach old [lsort -unique $old_nets] {
      incr removed [remove_orphan $old]
    }
    puts "scan order: chain $chain, [llength $order] flops on $hops_leaf leaf runs"
  }
  close $output
  file rename -force $chain_file.part $chain_file
  puts "scan order: $removed buffers left driving nothing removed"
}

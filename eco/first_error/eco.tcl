# ERROR_INFO keeps the first error's ID: metal-only change on the routed top with spares
# The change takes three sessions (ECO_STEP). The edit step connects spares on the
# start database and writes it as DEF with the touched nets unrouted. The route
# step routes those nets in a scratch session read from that DEF, where every
# other net is held as special wiring, since the router otherwise moves
# neighbours and clock trunks. After their wiring is spliced into the edited DEF,
# the final step reads it and writes the database, netlist and parasitics.

source [file join [file dirname [info script]] .. .. flow setup.tcl]

set step $::env(ECO_STEP)
set out $::env(ECO_OUT)
file mkdir $out/reports

proc read_lefs {} {
  global platform build partitions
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
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {$step eq "edit"} {
  read_db $build/10_final.odb
  set block [ord::get_db_block]
  # Patch of the changed cone: gates on named nets, and pins moved to the new signal
  set gates {}
  set rewires {}
  set channel [open $::env(ECO_PATCH)]
  foreach line [split [string trim [read $channel]] \n] {
    set words [split $line " "]
    if {[lindex $words 0] eq "gate"} {
      lappend gates [dict create name [lindex $words 1] type [lindex $words 2] output [lindex $words 3] \
        inputs [lrange $words 4 end]]
    } elseif {[lindex $words 0] eq "rewire"} {
      lappend rewires [dict create instance [lindex $words 1] pin [lindex $words 2] from [lindex $words 3] \
        to [lindex $words 4]]
    } else {
      error "unknown line in $::env(ECO_PATCH): $line"
    }
  }
  close $channel

  # Free spares by type: every input still on its group's tie net, output open
  set roles {NAND2 {nand2_0 nand2_1} NOR2 {nor2_0 nor2_1} INV {inv_0 inv_1} AOI22 aoi22 OAI22 oai22 BUF buf}
  set free [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+)_(\w+)$} [$inst getName] -> group role]} {
      continue
    }
    set tie_net "${group}_tie"
    set unused 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne $tie_net)} {
        set unused 0
      }
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getName] ne $tie_net} {
        set unused 0
      }
    }
    dict for {type names} $roles {
      if {$role in $names && $unused} {
        dict lappend free $type $inst
      }
    }
  }
  dict for {type insts} $free {
    puts "free spares: $type [llength $insts]"
  }

  # New nets, driven by the gates
  set touched [dict create]
  foreach gate $gates {
    set name [dict get $gate output]
    if {[$block findNet $name] ne "NULL"} {
      error "net $name exists already"
    }
    odb::dbNet_create $block $name
    dict set touched $name 1
  }

  # Cells that a gate connects to: drivers of its inputs and the pins it will drive
  # Gates are mapped from the last one back, so that each sees its load placed.
  set placed [dict create]
  foreach item $rewires {
    set inst [$block findInst [dict get $item instance]]
    if {$inst eq "NULL"} {
      error "no instance [dict get $item instance]"
    }
    dict lappend placed [dict get $item to] [center $inst]
  }
  set used [dict create]
  set report [open $out/reports/eco.txt w]
  puts $report "start $build/10_final.odb"
  foreach gate [lreverse $gates] {
    set points [dict get $placed [dict get $gate output]]
    dict for {pin net_name} [dict get $gate inputs] {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend points [center [$iterm getInst]]
        }
      }
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    set type [dict get $gate type]
    set best {}
    set best_distance {}
    foreach inst [dict get $free $type] {
      if {[dict exists $used [$inst getName]]} {
        continue
      }
      lassign [center $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq {}} {
      error "no free spare of type $type"
    }
    dict set used [$best getName] 1
    lassign [center $best] sx sy
    set message [format "spare %s %s %s for gate %s, at (%.3f, %.3f) um, %.1f um from its cells" $type \
      [$best getName] [[$best getMaster] getName] [dict get $gate name] [microns $sx] [microns $sy] [microns $best_distance]]
    puts $message
    puts $report $message

    # Inputs lifted off the tie net, then the output
    # The spare stays dont_touch; the flag is cleared only while its pins move.
    $best setDoNotTouch 0
    dict for {pin net_name} [dict get $gate inputs] {
      set iterm [$best findITerm $pin]
      set tie_net [$iterm getNet]
      dict set touched [$tie_net getName] 1
      set tie_flag [$tie_net isDoNotTouch]
      $tie_net setDoNotTouch 0
      $iterm disconnect
      $tie_net setDoNotTouch $tie_flag
      set net [$block findNet $net_name]
      $iterm connect $net
      dict set touched $net_name 1
      dict lappend placed $net_name [center $best]
    }
    set output [$best findITerm Y]
    if {[$output getNet] ne "NULL"} {
      dict set touched [[$output getNet] getName] 1
      $output disconnect
    }
    $output connect [$block findNet [dict get $gate output]]
    $best setDoNotTouch 1
  }

  # Pins moved to the new signal
  foreach item $rewires {
    set inst [$block findInst [dict get $item instance]]
    set iterm [$inst findITerm [dict get $item pin]]
    set old_net [$iterm getNet]
    if {$old_net eq "NULL" || [$old_net getName] ne [dict get $item from]} {
      error "[dict get $item instance]/[dict get $item pin] is not on [dict get $item from]"
    }
    $iterm disconnect
    $iterm connect [$block findNet [dict get $item to]]
    dict set touched [dict get $item from] 1
    dict set touched [dict get $item to] 1
    puts $report "pin [dict get $item instance]/[dict get $item pin]: [dict get $item from] -> [dict get $item to]"
  }

  # Wires of every touched net go, and the route step draws them again
  foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "net to route: $name ([llength [$net getITerms]] pins)"
    puts $report "net rerouted $name"
  }
  close $report

  # DEF carries no dont_touch, so the final step sets it again from this list
  set channel [open $out/dont_touch.txt w]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      puts $channel "inst [$inst getName]"
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      puts $channel "net [$net getName]"
    }
  }
  close $channel

  set channel [open $out/touched_nets.txt w]
  puts $channel [join [lsort [dict keys $touched]] \n]
  close $channel
  write_def $out/edit.def
}

if {$step eq "route"} {
  # Scratch session from the edited DEF
  read_lefs
  read_def $out/edit.def
  set block [ord::get_db_block]
  set channel [open $out/touched_nets.txt]
  set touched [split [string trim [read $channel]] \n]
  close $channel

  # Every other net is held as special wiring
  set held 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net getName] in $touched || [$net isSpecial]} {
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
  puts "nets held as special wiring: $held, nets to route: [llength $touched]"

  set_routing_layers -signal $route_layers
  global_route
  detailed_route -no_timing -output_drc $out/reports/eco_route_drc.rpt
  write_def $out/routed.def
}

if {$step eq "final"} {
  read_lefs
  read_def $out/final.def
  set_routing_layers -signal $route_layers
  check_placement -verbose
  check_supply_pins
  set block [ord::get_db_block]
  set channel [open $out/dont_touch.txt]
  set flags 0
  foreach line [split [string trim [read $channel]] \n] {
    set kind [lindex [split $line " "] 0]
    set name [join [lrange [split $line " "] 1 end] " "]
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
      error "dont_touch $kind $name is not in the final DEF"
    }
    $object setDoNotTouch 1
    incr flags
  }
  close $channel
  puts "dont_touch set again on $flags instances and nets"
  write_db $out/10_final.odb
  write_verilog $out/final.v
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $out/final.spef
}

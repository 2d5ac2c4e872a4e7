# Netlist for simulation, scan chains and pins of one routed level, for the hand-off

set level $::env(LEVEL)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/hierarchy.tcl
source $flow_dir/$level.tcl
set_thread_count $::env(THREADS)

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
set block [ord::get_db_block]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Netlist without taps, fill and decap
set layout_only [list]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $::env(HANDOFF_LAYOUT_ONLY) {
      if {[string match $pattern [$master getName]]} {
        lappend layout_only [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $layout_only $::env(HANDOFF_SIM_NETLIST)

# Pins, by edge and position
set die [$block getDieArea]
set pins [list]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list [expr {[$die yMax] - $y}] north [expr {$y - [$die yMin]}] south \
        [expr {[$die xMax] - $x}] east [expr {$x - [$die xMin]}] west]
      set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
      set along [expr {$side in {north south} ? $x : $y}]
      lappend pins [list $side $along [plain_name $bterm] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] $x $y]
    }
  }
}
set units [$block getDbUnitsPerMicron]
set out [open $::env(HANDOFF_PINS) w]
puts $out "# pin\tdirection\tedge\tlayer\tx (um)\ty (um)"
foreach pin [lsort -integer -index 1 [lsort -index 0 $pins]] {
  lassign $pin side along name direction layer x y
  puts $out [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $name $direction $side $layer \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
close $out

# Scan chains, traced from each scan input through buffers, flops and partitions
# Every scan flop of the kit has only an inverted output, so each flop and each
# inverter on the way flips the data.
set partition_chains [dict create]
foreach entry $::env(HANDOFF_PARTITION_SCAN) {
  lassign [split $entry =] partition file
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "chain"} {
      lassign $fields - index scan_in scan_out clock flops inverting
      dict set partition_chains $partition $scan_in [list $index $scan_out $clock $flops $inverting]
    }
  }
  close $handle
}

# Buffers and inverters: one signal input and one output
proc passes_on {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {![$master isBlock] && $inputs == 1 && $outputs == 1}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Next element of a chain behind a net: {flop INST inversions}, {partition ITERM inversions}
# or {port NAME inversions}. Hold repair can leave a dozen buffers in a row on one scan
# hop (eleven on one hop of the top), so up to 32 are followed.
proc next_elements {net inversions depth} {
  set found [list]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] && [string match scan_in* $pin]} {
      lappend found [list partition $iterm $inversions]
    } elseif {$pin eq "SI" && [string match SDF* [$master getName]]} {
      lappend found [list flop $inst $inversions]
    } elseif {[passes_on $master] && $depth < 32} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        set flipped [expr {$inversions + [string match *INV* [$master getName]]}]
        lappend found {*}[next_elements $next $flipped [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set clock_of_chain [dict create]
foreach spec $scan_chains {
  dict set clock_of_chain [lindex $spec 1] [lindex $spec 0]
}

set scan_inputs [list]
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend scan_inputs [list $index $bterm]
  }
}
set lines [list]
set orders [list]
foreach entry [lsort -integer -index 0 $scan_inputs] {
  lassign $entry index bterm
  set net [$bterm getNet]
  set flops 0
  set inversions 0
  set through [list]
  set clock {}
  while {1} {
    if {$net eq "NULL"} {
      error "chain $index: scan_in\[$index\] drives nothing"
    }
    set found [next_elements $net $inversions 0]
    if {[llength $found] != 1} {
      error "chain $index: [llength $found] elements follow net [plain_name $net]"
    }
    lassign [lindex $found 0] kind object inversions
    if {$kind eq "port"} {
      set scan_out $object
      break
    }
    if {$kind eq "flop"} {
      incr flops
      incr inversions
      lappend orders [list $index $flops [plain_name $object]]
      set net [[$object findITerm QN] getNet]
      continue
    }
    set inst [$object getInst]
    set partition [[$inst getMaster] getName]
    set pin [[$object getMTerm] getName]
    if {![dict exists $partition_chains $partition $pin]} {
      error "chain $index: no scan chain of $partition starts at $pin"
    }
    lassign [dict get $partition_chains $partition $pin] inner inner_out inner_clock inner_flops inner_inverting
    incr flops $inner_flops
    incr inversions [expr {$inner_inverting eq "yes"}]
    lappend through "[plain_name $inst] chain $inner"
    set clock $inner_clock
    set net [[$inst findITerm $inner_out] getNet]
  }
  if {$clock eq {}} {
    if {![dict exists $clock_of_chain $index]} {
      error "chain $index has no clock in the flow's settings"
    }
    set clock [dict get $clock_of_chain $index]
  }
  set inverting [expr {$inversions % 2 ? "yes" : "no"}]
  lappend lines [join [list chain $index scan_in\[$index\] $scan_out $clock $flops $inverting \
    [expr {[llength $through] ? [join $through {, }] : $level}]] \t]
  puts "scan chain $index: scan_in\[$index\] to $scan_out, $clock, $flops flops"
}

# The traced order of the level's own flops must be the stitch's
set handle [open $::env(HANDOFF_CHAINS)]
set stitched [lmap line [split [string trim [read $handle]] \n] { split $line " " }]
set stitched [lsort -integer -index 0 $stitched]
close $handle
set traced [lmap entry $orders { list [lindex $entry 0] [lindex $entry 2] }]
if {$traced ne $stitched} {
  error "the traced chains differ from $::env(HANDOFF_CHAINS): [llength $traced] flops traced, [llength $stitched] stitched"
}

set out [open $::env(HANDOFF_SCAN) w]
puts $out "# Scan chains of $level, traced through the routed netlist"
puts $out "# scan_en\tmode\tvalue"
puts $out "scan_en\tfunc\t0"
puts $out "scan_en\tshift\t1"
puts $out "# chain\tindex\tscan_in\tscan_out\tclock\tflops\tinverting\tthrough"
puts $out [join $lines \n]
puts $out "# order\tchain\tposition from scan_in\tflop"
foreach entry $orders {
  puts $out [join [concat order $entry] \t]
}
close $out

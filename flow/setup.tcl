# Session set-up for every stage: settings, libraries and the stage hand-over

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set extraction_rules $platform/rcx_patterns.rules
set base_period $::env(CORE_PERIOD)
set fast_period $::env(FAST_PERIOD)
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

source $flow_dir/hierarchy.tcl
source [file join [file dirname $flow_dir] tools router.tcl]
source $flow_dir/$level.tcl

# Runs repeat only with a fixed thread count
set_thread_count $::env(THREADS)

# Liberty of one corner, or of several where a stage repairs hold
# The SRAMs have typical views only, so every corner reads the same file and the
# constraints derate them.
proc read_corner_libraries {corner {tag {}}} {
  global platform build partitions
  set options [expr {$tag eq "" ? {} : [list -corner $tag]}]
  set corner_tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib*] {
        read_liberty {*}$options $file
      }
    }
  }
  foreach master $::env(MACROS) {
    read_liberty {*}$options $platform/lib/NLDM/$master.lib
  }
  foreach partition $partitions {
    read_liberty {*}$options [file dirname $build]/$partition/${partition}_$corner.lib
  }
}

set corners [list $corner]
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach name $corners {
    read_corner_libraries $name $name
  }
} else {
  read_corner_libraries $corner
}

# Netlist of the first stage
proc load_netlist {} {
  global platform level build partitions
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
  read_verilog $build/synth.v
  link_design $level
}

# Routing layers of the level's signal nets and, where the level holds them to
# a range, of its clock nets between tree buffers
proc set_level_routing_layers {} {
  global route_layers clock_trunk_layers
  if {$clock_trunk_layers eq ""} {
    set_routing_layers -signal $route_layers
  } else {
    set_routing_layers -signal $route_layers -clock $clock_trunk_layers
  }
}

# Clock wire values of the estimates. The extraction rules stay in force when
# the platform's setRC.tcl is sourced again with the constraints.
proc set_clock_wire_estimates {} {
  global clock_estimate_from_rules extraction_rules
  if {$clock_estimate_from_rules} {
    set_extraction_rules_file -flow $extraction_rules
  } else {
    set_wire_rc -clock -layer M5
  }
}

# Database of an earlier stage
proc load_stage {name} {
  global build
  read_db $build/$name.odb
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# Constraints at a core period in ps
# The flow leaves scan_en free, so that its buffer tree is built and the shift
# paths are timed. Reports keep the mode's case analysis.
# A line whose objects match nothing stops the stage, because the timer only warns.
proc read_constraints {period {mode flow}} {
  global level platform
  set ::env(CORE_PERIOD) $period
  if {$mode eq "shift"} {
    set ::env(SIGNOFF_MODE) shift
  } else {
    unset -nocomplain ::env(SIGNOFF_MODE)
  }
  utl::redirectStringBegin
  set failed [catch {read_sdc constraints/$level.sdc} message]
  set report [utl::redirectStringEnd]
  puts -nonewline $report
  if {$failed} {
    error $message
  }
  set unmatched [regexp -all -line {not found|does nothing} $report]
  if {$unmatched} {
    error "constraints/$level.sdc: $unmatched constraints match nothing"
  }
  source $platform/setRC.tcl
  if {$mode eq "flow"} {
    unset_case_analysis [get_ports scan_en]
  }
  if {[info exists ::defer_port_hold] && $::defer_port_hold} {
    set_false_path -hold -from [all_inputs -no_clocks]
  }
}

# Every timing endpoint constrained
# Scan inputs that are not stitched yet drive nothing and are left out.
proc check_endpoints {} {
  set unstitched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in ne "NULL" && [$scan_in getNet] eq "NULL"} {
      dict set unstitched "[plain_name $inst]/SI" 1
    }
  }
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set report [utl::redirectStringEnd]
  set untimed [list]
  foreach line [split $report \n] {
    if {[regexp {^\s+(\S+)$} $line -> name] && ![dict exists $unstitched $name]} {
      lappend untimed $name
    }
  }
  puts "endpoints: [llength $untimed] unconstrained, [dict size $unstitched] scan inputs not stitched yet"
  if {[llength $untimed]} {
    error "unconstrained endpoints: [lrange $untimed 0 9]"
  }
}

# Every supply pin of every cell and macro on a net
proc check_supply_pins {} {
  set open [list]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[plain_name $inst]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins on no net, such as [lrange $open 0 4]"
  }
}

# Macros placed, fixed, on the manufacturing grid, inside the die and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  set faults [list]
  foreach inst $macros {
    set name [plain_name $inst]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name is outside the die"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
          [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
        lappend faults "$name overlaps [plain_name $other]"
      }
    }
  }
  puts "macros: [llength $macros] checked, [llength $faults] faults"
  if {[llength $faults]} {
    error "illegal macros: [join [lrange $faults 0 4] {; }]"
  }
}

# Scan twin of a plain flop, and whether its output must be inverted to keep Q
# ASAP7's scan flops all have QN only.
proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
    return [list SDF${edge}x${size}_ASAP7_75t_$vt 0]
  }
  if {[regexp {^DFF([HL])Qx4_ASAP7_75t_(\w+)$} $master -> edge vt]} {
    return [list SDF${edge}x4_ASAP7_75t_$vt 1]
  }
  return {}
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instance names without the escapes of the netlist
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc by_name {insts} {
  set pairs [lmap inst $insts { list [plain_name $inst] $inst }]
  return [lmap pair [lsort -dictionary -index 0 $pairs] { lindex $pair 1 }]
}

proc insts_of {master_name} {
  set insts [list]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend insts $inst
    }
  }
  return [by_name $insts]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Share of SLVT cells among the standard cells, taps and fill aside
proc report_slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
}

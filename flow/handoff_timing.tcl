# Timing of one routed level in one mode and corner, for the hand-off
# With HANDOFF_SDC_OUT set, the level's constraints are read as sign-off reads them
# and written out with every value resolved. Otherwise HANDOFF_SDC is a written file.

source [file join [file dirname [file dirname [file normalize [info script]]]] tools router.tcl]

set level $::env(LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set spef $::env(HANDOFF_SPEF)
set run $::env(HANDOFF_RUN)
set_thread_count $::env(THREADS)

# Layout
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}

# Libraries of the corner
# Sign-off times with its own copies of some of the kit's files (the sequential
# cells), which it keeps in the run's folder, so those copies are read in their place.
foreach file $::env(HANDOFF_LIBS) {
  set copy $run/liberty$file
  if {[file exists $copy]} {
    set file $copy
  }
  read_liberty $file
}
# The routed level as a DEF, or as its handed netlist
if {[info exists ::env(HANDOFF_NETLIST)]} {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $level
} else {
  read_def $::env(HANDOFF_DEF)
}
read_spef $spef

# Constraints
if {[info exists ::env(HANDOFF_SDC_OUT)]} {
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $corner_tag
  set ::env(SIGNOFF_ROLE) $corner
  set ::env(CORE_PERIOD) $::env(HANDOFF_PERIOD)
  set ::clock_tree_built 1
}
read_sdc $::env(HANDOFF_SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# A load set after the parasitics is timed wrongly until they are read again.
read_spef $spef
signoff_aim_off

if {[info exists ::env(HANDOFF_SDC_OUT)]} {
  write_sdc -digits 6 $::env(HANDOFF_SDC_OUT)
}

# Figures, in ps
# Written under another name first, so that a make running beside this one
# never takes a half-written file for a finished one
set out [open $::env(HANDOFF_FIGURES).part w]
puts $out "level\t$level\t$mode\t$corner"
puts $out "sdc\t$::env(HANDOFF_SDC)"
puts $out "spef\t$spef"
utl::redirectStringBegin
report_parasitic_annotation
set text [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated} $text -> bare partial]} {
  error "unread report_parasitic_annotation: $text"
}
puts $out "unannotated\t$bare\t$partial"
foreach {side name} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no $name path"
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  puts $out [format "worst\t%s\t%.4f\t%s\t%s" $name [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  utl::redirectStringBegin
  report_tns -[expr {$side eq "max" ? "max" : "min"}] -digits 4
  set text [utl::redirectStringEnd]
  if {![regexp {tns \S+ (-?[0-9.]+)} $text -> tns]} {
    error "unread report_tns: $text"
  }
  puts $out "tns\t$name\t$tns"
}

# Paths that sign-off reported, timed again by start and end
# Each line of HANDOFF_PATHS is an item name, min or max, its start and its end.
set file [open $::env(HANDOFF_PATHS)]
foreach line [split [read $file] \n] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line \t] item side start end
  set options [list -path_delay $side -group_path_count 1]
  set start_port [get_ports -quiet $start]
  if {[llength $start_port]} {
    lappend options -from $start_port
  } else {
    lappend options -through [get_pins $start]
  }
  set end_port [get_ports -quiet $end]
  lappend options -to [expr {[llength $end_port] ? $end_port : [get_pins $end]}]
  set slacks [lmap path [find_timing_paths {*}$options] { get_property $path slack }]
  if {[llength $slacks] == 0} {
    puts $out "path\t$item\tnone"
  } else {
    puts $out [format "path\t%s\t%.4f" $item [tcl::mathfunc::min {*}$slacks]]
  }
}
close $file

# Clock arrival at the registers, midway between early and late, SRAMs left out;
# at a top also the arrival at each partition's clock pins
set partitions [expr {[info exists ::env(HANDOFF_PARTITIONS)] ? $::env(HANDOFF_PARTITIONS) : {}}]
proc midway {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}
foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  set times [list]
  set partition_pins [list]
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst ref_name] in $partitions} {
      lappend partition_pins [list [get_full_name $pin] [midway $pin]]
    } elseif {![get_property $inst is_macro]} {
      lappend times [midway $pin]
    }
  }
  if {[llength $times]} {
    set sorted [lsort -real $times]
    puts $out [format "arrival\t%s\tregisters\t%d\t%.1f\t%.1f\t%.1f" $clock_name [llength $times] \
      [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $sorted end]]
  }
  foreach entry [lsort -index 0 $partition_pins] {
    puts $out [format "arrival\t%s\tpin\t%s\t%.1f" $clock_name {*}$entry]
  }
}

# Registers that the port budgets count from, with their early and late arrival
set sdc_file [expr {[info exists ::env(HANDOFF_SDC_OUT)] ? $::env(HANDOFF_SDC_OUT) : $::env(HANDOFF_SDC)}]
set file [open $sdc_file]
set text [read $file]
close $file
foreach {match name} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
  dict set references $name 1
}
if {[info exists references]} {
  foreach name [dict keys $references] {
    set pin [get_pins $name]
    puts $out [format "reference\t%s\t%.4f\t%.4f" $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}
close $out
file rename -force $::env(HANDOFF_FIGURES).part $::env(HANDOFF_FIGURES)
puts "figures of $level $mode $corner in $::env(HANDOFF_FIGURES)"

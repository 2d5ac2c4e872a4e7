# Timing of the handed views of one level, mode and corner in OpenSTA (sta)
# The handed netlist, SDC and SPEF are read as an integrator's timer would read
# them, and the figures are written in the same form as flow/handoff_timing.tcl
# writes them, so that scripts/check_handoff_timing.py compares them with the
# sign-off run. OpenSTA is the timing engine that sign-off's timing check runs.

set level $::env(LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_SPEF)
set run $::env(HANDOFF_RUN)

# Libraries of the corner, with sign-off's own copies of the sequential cells
# where its run holds them (flow/handoff_timing.tcl says why)
foreach file $::env(HANDOFF_LIBS) {
  set copy $run/liberty$file
  if {[file exists $copy]} {
    set file $copy
  }
  read_liberty $file
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $spef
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

# Written under another name first, so that a make running beside this one
# never takes a half-written file for a finished one
set out [open $::env(HANDOFF_FIGURES).part w]
puts $out "level\t$level\t$mode\t$corner"
puts $out "sdc\t$::env(HANDOFF_SDC)"
puts $out "spef\t$spef"
sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated} $text -> bare partial]} {
  error "unread report_parasitic_annotation: $text"
}
puts $out "unannotated\t$bare\t$partial"

# Times are in the first library's unit, ps for this kit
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
  set tns 0.0
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts $out [format "tns\t%s\t%.4f" $name $tns]
}

# Paths that sign-off reported, timed again by start and end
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
  set slacks [list]
  foreach path [find_timing_paths {*}$options] {
    lappend slacks [get_property $path slack]
  }
  if {[llength $slacks] == 0} {
    puts $out "path\t$item\tnone"
  } else {
    puts $out [format "path\t%s\t%.4f" $item [tcl::mathfunc::min {*}$slacks]]
  }
}
close $file
close $out
file rename -force $::env(HANDOFF_FIGURES).part $::env(HANDOFF_FIGURES)
puts "figures of $level $mode $corner in $::env(HANDOFF_FIGURES)"

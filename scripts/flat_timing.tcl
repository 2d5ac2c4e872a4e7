# Flat timing of the top with its partitions' routed netlists and parasitics, one mode and corner a session
# The top's constraints are read on the whole design, so its clock reaches every
# register of the partitions through their own trees. The run fails on any
# negative setup or hold slack.

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set ::env(SIGNOFF_MODE) $mode
set partitions {mcf_cache mcf_filter}
set_thread_count $::env(THREADS)

# Libraries of the corner
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib*] {
      read_liberty $file
    }
  }
}
foreach master $::env(MACROS) {
  read_lef $platform/lef/$master.lef
  read_liberty $platform/lib/NLDM/$master.lib
}

# Netlists and parasitics of every level
foreach level [concat $partitions mcf_top] {
  read_verilog $build/$level/final.v
}
link_design -hier mcf_top
set ::clock_tree_built 1
read_sdc constraints/mcf_top.sdc
set_propagated_clock [all_clocks]
read_spef $build/mcf_top/final.spef
# Partition instances, from the top's netlist
set file [open $build/mcf_top/final.v]
set netlist [read $file]
close $file
set annotated 0
foreach {match master inst} [regexp -all -inline -line {^\s*(mcf_cache|mcf_filter)\s+(\S+)\s*\(} $netlist] {
  read_spef -path $inst $build/$master/final.spef
  incr annotated
}
if {$annotated != 5} {
  puts "FAIL parasitics of $annotated partition instances read, 5 expected"
  exit 1
}

# Slack
set name ${mode}_$corner
if {[info exists ::env(CORE_PERIOD)]} {
  append name _$::env(CORE_PERIOD)
}
set report $build/flat/$name.txt
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
proc reported {command pattern} {
  utl::redirectStringBegin
  {*}$command
  set text [utl::redirectStringEnd]
  if {![regexp $pattern $text -> value]} {
    puts "FAIL unread report: $text"
    exit 1
  }
  return $value
}
set number {(-?[0-9.]+(?:e[-+]?[0-9]+)?)}
set setup [reported {report_worst_slack -max} "worst slack max $number"]
set hold [reported {report_worst_slack -min} "worst slack min $number"]
set setup_tns [reported {report_tns -max} "tns max $number"]
set hold_tns [reported {report_tns -min} "tns min $number"]
set line [format "flat %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $mode $corner $setup $setup_tns $hold $hold_tns]
puts $line
set file [open $report a]
puts $file $line
close $file
if {$setup < 0 || $hold < 0} {
  puts "FAIL $line"
  exit 1
}
puts "PASS $line"

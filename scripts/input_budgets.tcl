# Arrivals at the partitions' input pins against their mean clock arrival, one mode and corner a session
#
# BUDGET_KIND=flat reads the top with its partitions' routed netlists and parasitics
# and the top's constraints, as the flat timing does. For each partition instance
# it writes the earliest arrival at the leaf pin behind each input port, taken from
# the mean clock arrival of the instance's registers.
#
# BUDGET_KIND=partition reads one partition alone with its own constraints, every
# minimum input delay set to 0, and writes the same figure for its ports.
#
# The difference of the two is what the top gives beyond the partition's own
# constraints at that pin; scripts/input_budgets.py takes the smallest of it over
# pins, instances, corners and modes. A mean clock arrival is the mean, over the
# rising-edge registers (no macros, no clock gates), of the midpoint between each
# register's early and late clock arrival, as the constraints' port budgets count.
# The run fails on a report line it cannot read and on a port with no leaf pin.

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set corner $::env(BUDGET_CORNER)
set mode $::env(BUDGET_MODE)
set kind $::env(BUDGET_KIND)
set out $::env(BUDGET_OUT)
set ::env(SIGNOFF_MODE) $mode
set_thread_count $::env(THREADS)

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

set partitions {mcf_cache mcf_filter}
if {$kind eq "flat"} {
  foreach level [concat $partitions mcf_top] {
    read_verilog $build/$level/final.v
  }
  link_design -hier mcf_top
  set ::clock_tree_built 1
  read_sdc constraints/mcf_top.sdc
  set_propagated_clock [all_clocks]
  read_spef $build/mcf_top/final.spef
  set file [open $build/mcf_top/final.v]
  set netlist [read $file]
  close $file
  set instances {}
  foreach {match master inst} [regexp -all -inline -line {^\s*(mcf_cache|mcf_filter)\s+(\S+)\s*\(} $netlist] {
    read_spef -path $inst $build/$master/final.spef
    lappend instances $inst $master
  }
  if {[dict size $instances] != 5} {
    puts "FAIL [dict size $instances] partition instances found, 5 expected"
    exit 1
  }
} else {
  set level $::env(BUDGET_LEVEL)
  read_verilog $build/$level/final.v
  link_design $level
  set ::clock_tree_built 1
  read_sdc constraints/$level.sdc
  # Alone, every input is timed with a minimum input delay of 0, as in release 1.1's
  # constraints, so that the figure does not hold the budgets the constraints set now.
  if {![info exists ::core_edge]} {
    puts "FAIL constraints/$level.sdc sets no core_edge"
    exit 1
  }
  set_input_delay {*}$::core_edge -min 0 [all_inputs -no_clocks]
  set_propagated_clock [all_clocks]
  read_spef $build/$level/final.spef
  set instances [list "" $level]
}

# {early late} of the earliest rise or fall at a pin, launched by core_clk's rising edge
# or its falling edge; empty where nothing arrives
proc arrival {pin} {
  utl::redirectStringBegin
  report_arrival -digits 4 $pin
  set text [utl::redirectStringEnd]
  set early {}
  set late {}
  foreach line [split [string trim $text] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge re rl fe fl]} {
      puts "FAIL unread arrival line at [get_full_name $pin]: $line"
      exit 1
    }
    if {$clock ne "core_clk"} {
      continue
    }
    foreach value [list $re $fe] {
      if {$value ne "---"} {
        lappend early $value
      }
    }
    foreach value [list $rl $fl] {
      if {$value ne "---"} {
        lappend late $value
      }
    }
  }
  if {![llength $early]} {
    return {}
  }
  list [tcl::mathfunc::min {*}$early] [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] : "-"}]
}

# Midpoint of the rising edge's early and late arrival at a register's clock pin
proc clock_midpoint {pin} {
  utl::redirectStringBegin
  report_arrival -digits 4 $pin
  set text [utl::redirectStringEnd]
  if {![regexp -line {^\s*\(core_clk \^\) r (\S+):(\S+) f} $text -> early late] || $early eq "---"} {
    puts "FAIL no rising clock arrival at [get_full_name $pin]: $text"
    exit 1
  }
  expr {($early + $late) / 2.0}
}

set registers [all_registers -clock_pins -rise_clock core_clk -edge_triggered]
set file [open $out w]
puts $file "# kind mode corner instance level port pin early_ps mean_clock_ps relative_ps hold_slack_ps"
foreach {inst level} $instances {
  set prefix [expr {$inst eq "" ? "" : "$inst/"}]
  # Mean clock arrival of the instance's registers
  set sum 0.0
  set count 0
  foreach pin $registers {
    set name [get_full_name $pin]
    if {$prefix ne "" && ![string match $prefix* $name]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master] || [string match fakeregfile* $master]} {
      continue
    }
    set sum [expr {$sum + [clock_midpoint $pin]}]
    incr count
  }
  if {$count == 0} {
    puts "FAIL no registers in $level $inst"
    exit 1
  }
  set mean [expr {$sum / $count}]
  puts "$kind $mode $corner $inst $level: $count registers, mean clock arrival [format %.2f $mean] ps"

  # Input ports of the level, each to the leaf pins of its net inside the level
  if {$inst eq ""} {
    set ports [lmap port [all_inputs] { get_full_name $port }]
  } else {
    set ports [lmap pin [get_pins -of_objects [get_cells $inst]] {
      expr {[get_property $pin direction] eq "input" ? [get_property $pin lib_pin_name] : [continue]}
    }]
  }
  set measured 0
  foreach port $ports {
    if {$port eq "core_clk"} {
      continue
    }
    set net [get_nets -quiet $prefix$port]
    if {$net eq ""} {
      puts "FAIL no net $prefix$port"
      exit 1
    }
    set leaves {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]
          && [string match $prefix* [get_full_name $pin]]} {
        lappend leaves $pin
      }
    }
    if {![llength $leaves]} {
      puts "FAIL port $port of $level $inst reaches no leaf pin"
      exit 1
    }
    foreach pin $leaves {
      set times [arrival $pin]
      if {$times eq {}} {
        puts $file [format "%s %s %s %s %s %s %s - %.2f - -" $kind $mode $corner [expr {$inst eq "" ? "-" : $inst}] \
          $level $port [get_full_name $pin] $mean]
        continue
      }
      set early [lindex $times 0]
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        set slack -
      } else {
        set slack [format %.2f $slack]
      }
      puts $file [format "%s %s %s %s %s %s %s %.2f %.2f %.2f %s" $kind $mode $corner [expr {$inst eq "" ? "-" : $inst}] \
        $level $port [get_full_name $pin] $early $mean [expr {$early - $mean}] $slack]
      incr measured
    }
  }
  puts "$kind $mode $corner $inst $level: [llength $ports] ports, $measured leaf pins with an arrival"
}
close $file
puts "PASS arrivals written to $out"

# Clock arrival at the registers behind the ports of one level, at one corner
# Environment: CHECK_LEVEL, CHECK_CORNER, CHECK_DB or CHECK_DEF with CHECK_LEFS, CHECK_LIBS,
# CHECK_SDC, CHECK_RC, CHECK_PERIOD, CHECK_CLOCK, CHECK_OUT, and optionally CHECK_SPEF
# and CHECK_PARTITIONS (the masters of the hardened blocks at a top level)

set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set clock_name $::env(CHECK_CLOCK)
set partitions [expr {[info exists ::env(CHECK_PARTITIONS)] ? $::env(CHECK_PARTITIONS) : {}}]
set skipped_ports {scan_*}

# Layout
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set source $::env(CHECK_DB)
  read_db $source
} else {
  set source $::env(CHECK_DEF)
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $source
}
foreach file $::env(CHECK_LIBS) {
  read_liberty $file
}

# Functional mode at the given period
set ::env(SIGNOFF_MODE) func
set ::env(CORE_PERIOD) $::env(CHECK_PERIOD)
read_sdc $::env(CHECK_SDC)
source $::env(CHECK_RC)

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set wires "extracted, $::env(CHECK_SPEF)"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}

# A clock port that still drives register clock pins has no tree yet. Propagating
# that one net would give arrivals of tens of nanoseconds, so its clock stays ideal.
set clock_port [get_ports $clock_name]
set clock_pins [dict create]
foreach pin [all_registers -clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {[get_property $inst ref_name] ni $partitions} {
    dict set clock_pins [get_full_name $inst] $pin
  }
}
set direct 0
foreach pin [get_pins -of_objects [get_nets -of_objects $clock_port]] {
  if {[dict exists $clock_pins [get_full_name [get_cells -of_objects $pin]]]} {
    incr direct
  }
}
if {$direct == 0} {
  set_propagated_clock [all_clocks]
  set tree yes
  set tree_text "clock tree"
} else {
  set tree no
  set tree_text "no clock tree, ideal clocks"
}

# Late arrival of the clock's rising edge at a pin, from the report, because the
# pin property arrival_max_rise also counts data arriving at clock pins
proc arrival {pin} {
  global clock_name
  utl::redirectStringBegin
  report_arrival $pin
  set report [utl::redirectStringEnd]
  if {![regexp -line "^\\($clock_name \\^\\) r \[-0-9.]+:(\[-0-9.]+)" $report -> late]} {
    error "no arrival of $clock_name at [get_full_name $pin]"
  }
  return $late
}
set origin [arrival $clock_port]

proc from_port {pin} {
  global origin
  return [format %.2f [expr {[arrival $pin] - $origin}]]
}

proc port_pin {pin} {
  global skipped_ports
  set name [get_property $pin lib_pin_name]
  foreach pattern $skipped_ports {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Registers among the start and end points of a set of pins
proc registers_of {pins} {
  global clock_pins
  set found [dict create]
  foreach pin $pins {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clock_pins $name]} {
      dict set found $name [dict get $clock_pins $name]
    }
  }
  return $found
}

set out [open $::env(CHECK_OUT) w]
puts $out "level\t$level\t$corner\t$source\t$wires"
puts $out "tree\t$tree\t$direct register clock pins on the net of $clock_name"

if {[llength $partitions] == 0} {
  # Own registers behind the ports, scan ports aside. Scan paths are timed in
  # shift at 100 MHz, where this skew does not matter.
  set inputs [lmap port [all_inputs -no_clocks] { expr {[string match scan_* [get_full_name $port]] ? [continue] : $port} }]
  set outputs [lmap port [all_outputs] { expr {[string match scan_* [get_full_name $port]] ? [continue] : $port} }]
  set registers [registers_of [get_fanout -from $inputs -endpoints_only -flat]]
  set registers [dict merge $registers [registers_of [get_fanin -to $outputs -startpoints_only -flat]]]
  dict for {name pin} $registers {
    puts $out "register\t-\t$name\t[from_port $pin]"
  }
  puts "$level $corner: $tree_text, [dict size $registers] port registers"
} else {
  # Top registers on the paths through each partition's pins
  set count 0
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] ni $partitions} {
      continue
    }
    set name [get_full_name $inst]
    set inputs [list]
    set outputs [list]
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin is_clock]} {
        puts $out "clock_pin\t$name\t[get_property $inst ref_name]\t[from_port $pin]"
      } elseif {[port_pin $pin]} {
        if {[get_property $pin direction] eq "input"} {
          lappend inputs $pin
        } else {
          lappend outputs $pin
        }
      }
    }
    set registers [registers_of [get_fanin -to $inputs -startpoints_only -flat]]
    set registers [dict merge $registers [registers_of [get_fanout -from $outputs -endpoints_only -flat]]]
    dict for {register pin} $registers {
      puts $out "register\t$name\t$register\t[from_port $pin]"
    }
    incr count [dict size $registers]
  }
  puts "$level $corner: $tree_text, $count top registers at the partitions' pins"
}
close $out

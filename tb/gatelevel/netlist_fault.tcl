# Copy of a netlist with one fault of a test case, for the checks that must fail
#
# tclsh netlist_fault.tcl CASE NETLIST CHAINS OUTPUT

lassign $argv case_file netlist_file chains_file output_file
source $case_file

set input [open $netlist_file]
set text [read $input]
close $input

# Instances
# A statement ends at a semicolon, and a cell is one statement of the form
# "MASTER NAME (.PIN(NET), ...)". Instance names lose the backslash of an escaped
# name, as in the chain list, and nets keep theirs.
set statements [split $text ";"]
set instance_index [dict create]
set pins [dict create]
set drivers [dict create]
set loads [dict create]
set output_pins {Y QN Q GCLK CON SN}
set index 0
foreach statement $statements {
  if {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> master name body]
      && $master ni {module input output inout wire assign}} {
    set name [string trimleft $name \\]
    dict set instance_index $name $index
    dict set pins $name master $master
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
      dict set pins $name pin $pin $net
      if {$net eq {}} {
        continue
      }
      if {$pin in $output_pins} {
        dict set drivers $net [list $name $pin]
      } else {
        dict lappend loads $net [list $name $pin]
      }
    }
  }
  incr index
}
puts "[dict size $instance_index] instances read from $netlist_file"

proc pin_net {name pin} {
  global pins
  if {![dict exists $pins $name pin $pin]} {
    error "$name has no pin $pin"
  }
  return [dict get $pins $name pin $pin]
}

# One pin of one instance onto another net, or onto none
proc reconnect {name pin net} {
  global statements instance_index
  set index [dict get $instance_index $name]
  set statement [lindex $statements $index]
  if {[string index $net 0] eq "\\"} {
    append net " "
  }
  set replacement [string map {\\ \\\\ & \\&} ".$pin\($net\)"]
  if {[regsub "\\.$pin\\(\[^()\]*\\)" $statement $replacement statement] != 1} {
    error "pin $pin of $name not found"
  }
  lset statements $index $statement
}

switch $fault {
  link {
    # Flop at position of the chain taken out: the next flop's SI moves onto its SI net
    set members [list]
    set chain_input [open $chains_file]
    foreach line [split [read $chain_input] \n] {
      if {[llength $line] == 2 && [lindex $line 0] == $chain} {
        lappend members [lindex $line 1]
      }
    }
    close $chain_input
    if {$position + 1 >= [llength $members]} {
      error "chain $chain has [llength $members] flops, none after position $position"
    }
    set removed [lindex $members $position]
    set next [lindex $members [expr {$position + 1}]]
    set bypass [pin_net $removed SI]
    reconnect $next SI $bypass
    puts "chain $chain: $removed taken out, SI of $next now on $bypass, [expr {[llength $members] - 1}] flops left"
  }
  reset {
    # Reset tree: the reset port and every net behind buffers and inverters on it
    set tree [dict create $reset 1]
    set pending [list $reset]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach load [expr {[dict exists $loads $net] ? [dict get $loads $net] : {}}] {
        set name [lindex $load 0]
        if {[regexp {^(BUF|INV|HB)} [dict get $pins $name master]]} {
          set output [pin_net $name Y]
          if {![dict exists $tree $output]} {
            dict set tree $output 1
            lappend pending $output
          }
        }
      }
    }

    # Nearest reset pin in the fan-in of the register's D, back to the other registers
    set matches [lsearch -all -inline -glob [dict keys $instance_index] $register]
    if {[llength $matches] != 1} {
      error "register $register matches [llength $matches] instances"
    }
    set pending [list [pin_net [lindex $matches 0] D]]
    set seen [dict create]
    set cut {}
    while {[llength $pending] && $cut eq {}} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen $net] || ![dict exists $drivers $net]} {
        continue
      }
      dict set seen $net 1
      set name [lindex [dict get $drivers $net] 0]
      if {[dict exists $pins $name pin CLK]} {
        continue
      }
      dict for {pin input} [dict get $pins $name pin] {
        if {$pin in $output_pins} {
          continue
        }
        if {[dict exists $tree $input]} {
          set cut [list $name $pin $input]
          break
        }
        lappend pending $input
      }
    }
    if {$cut eq {}} {
      error "no pin of the $reset tree found in the fan-in of $register"
    }
    lassign $cut name pin net
    reconnect $name $pin {}
    puts "[lindex $matches 0]: pin $pin of $name taken off $net"
  }
  default {
    error "unknown fault $fault"
  }
}

set output [open $output_file w]
puts -nonewline $output [join $statements ";"]
close $output
puts "written $output_file"

# Chain lengths as plusargs of the scan testbench, from the chain lists of the flow
#
# tclsh chain_lengths.tcl FIRST_PORT CHAIN_LIST [FIRST_PORT CHAIN_LIST ...]

set plusargs [list]
foreach {first file} $argv {
  set counts [dict create]
  set input [open $file]
  foreach line [split [read $input] \n] {
    if {[llength $line] == 2} {
      dict incr counts [lindex $line 0]
    }
  }
  close $input

  # Chains are numbered from 0 without a gap
  set chains [lsort -integer [dict keys $counts]]
  if {[llength $chains] == 0 || [lindex $chains end] != [llength $chains] - 1} {
    error "$file: chains [join $chains {, }] are not numbered from 0"
  }
  foreach chain $chains {
    lappend plusargs "+length[expr {$first + $chain}]=[dict get $counts $chain]"
  }
}
puts [join $plusargs]

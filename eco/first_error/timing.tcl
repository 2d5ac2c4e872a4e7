# Timing of the changed registers' paths, on one database at one corner

source [file join [file dirname [info script]] .. .. flow setup.tcl]

set ::clock_tree_built 1
read_db $::env(TIMING_DB)
set report [open $::env(TIMING_REPORT) w]
puts $report "database $::env(TIMING_DB), corner $corner"

# The start database may keep the router's sign-off aim, which the ECO database,
# read from DEF, does not have. Both are timed by the plain tables, as sign-off times them.
foreach period [list $base_period $fast_period] {
  read_constraints $period func
  signoff_aim_off
  read_spef $::env(TIMING_SPEF)
  set data_pins [get_pins u_registers.error_latest*/D]
  if {[llength $data_pins] != 6} {
    error "[llength $data_pins] data pins of u_registers.error_latest, not 6"
  }
  foreach {delay name} {max setup min hold} {
    utl::redirectStringBegin
    report_checks -path_delay $delay -to $data_pins -group_path_count 6 -endpoint_path_count 1 -format end
    set ends [utl::redirectStringEnd]
    utl::redirectStringBegin
    report_checks -path_delay $delay -to $data_pins -format full_clock_expanded -fields {slew capacitance fanout}
    set worst [utl::redirectStringEnd]
    puts $report "\n=== period $period ps, $name, corner $corner"
    puts $report $ends
    puts $report $worst
  }
}
close $report

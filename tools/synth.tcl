# Synthesis of one level at the slow corner, run as: gatesyn tools/synth.tcl

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# Libraries
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(SYNTH_WIRE_RC)
set_thread_count $::env(THREADS)

# Sources
set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)

# Registers keep their names and polarity, so the RTL check and eqcheck can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
set ::env(CORE_PERIOD) $::env(SYNTH_PERIOD)
read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, as in sign-off.
# A zero latency stops gatesyn from adding the estimated tree depth to inputs and
# taking it from outputs.
set_clock_latency 0 [all_clocks]

# Build
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_netlist $out/synth.v

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

set counts [dict create total 0 flops 0 macros 0 RVT 0 LVT 0 SLVT 0]
set flops {}
foreach cell [all_registers -cells -edge_triggered] {
    dict set flops [get_full_name $cell] 1
}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master]} {
        dict incr counts macros
        continue
    }
    dict incr counts total
    switch -glob $master {
        *_ASAP7_75t_R { dict incr counts RVT }
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_SL { dict incr counts SLVT }
    }
    if {[dict exists $flops [get_full_name $cell]]} {
        dict incr counts flops
    }
}
set report [open $out/cells.txt w]
puts $report "level $top"
dict for {name value} $counts {
    puts $report "$name $value"
}
close $report

# Slack of the report, with ideal clocks and wide nets unbuffered, at both clocks
set summary [open $out/timing.txt w]
puts $summary "report_wns_ps [format %.1f [worst_slack -max]] tns_ps [format %.1f [total_negative_slack -max]] period_ps $::env(SYNTH_PERIOD)"
set ::env(CORE_PERIOD) $::env(SYNTH_FAST_PERIOD)
read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SYNTH_SDC)
puts $summary "report_wns_ps [format %.1f [worst_slack -max]] tns_ps [format %.1f [total_negative_slack -max]] period_ps $::env(SYNTH_FAST_PERIOD)"
close $summary

# Equivalence of one level's netlist with its RTL: tclsh tools/equiv.tcl key value ...

array set option {stages {} blackboxes {} ignored {} threads 4 budget 3600}
array set option $argv
set top $option(top)

# The checker refuses paths through links and inputs in its own folder, so it runs in
# the real work folder with every input one folder below.
file delete -force $option(work)
file mkdir $option(work)/in
set work [file dirname [file normalize $option(work)/in]]
set inputs $work/in

# Reference without the scan outputs
set command [list gatesyn ref --top $top --threads $option(threads) --remove-port scan_out \
    --findings $inputs/ref.findings -o $inputs/ref.v]
foreach lib $option(libs) {
    lappend command --lib $lib
}
foreach module $option(blackboxes) {
    lappend command --blackbox $module
}
exec {*}$command {*}$option(files) >@ stdout 2>@ stderr

# Netlist copy whose top has no scan outputs
set source [open $option(netlist)]
set text [read $source]
close $source
set start [string first "module $top\(" $text]
set header_end [string first ";" $text $start]
set header [string range $text $start $header_end]
regsub -all {,\s*scan_out\M} $header {} header
set text [string replace $text $start $header_end $header]
regsub {\n(\s*)output(\s+\[[^\]]*\])?\s+scan_out;} $text "\n\\1wire\\2 scan_out;" text
set copy [open $inputs/net.v w]
puts -nonewline $copy $text
close $copy

# Stages of the synthesis run guide the search
set hints {}
if {$option(stages) ne ""} {
    file copy $option(stages) $inputs/stages
    set hints "\nhints: \['in/stages'\]"
}

# An x of the reference may take any value only where the reference itself has one.
set golden_x free
set findings [open $inputs/ref.findings]
foreach line [split [read $findings] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $findings

# Job
set quoted [lmap name $option(libs) { string cat ' $name ' }]
set clocks [lmap name $option(clocks) { string cat ' $name ' }]
set job [open $work/job.yaml w]
puts $job "input_paths:
  - \['in/ref.v', 'in/ref.v.boxes'\]
  - \['in/net.v', 'in/ref.v.boxes'\]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: \[[join $quoted {, }]\]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: \[[join $clocks {, }]\]
constants: {scan_en: 0}
report_json: report.json
log_file: equiv.log
threads: $option(threads)
budget_wall_s: $option(budget)$hints"
if {[llength $option(clocks)] > 1} {
    puts $job "control_rule: off"
}
if {[llength $option(ignored)]} {
    puts $job "ignored_cells: \[[join [lmap name $option(ignored) { string cat ' $name ' }] {, }]\]"
}
close $job

# Only exit 0 is a proof.
cd $work
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} result options]
if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    puts stderr "equivalence of $top not proved (exit $code)"
    exit 1
}

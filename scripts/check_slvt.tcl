# Share of SLVT cells among the standard cells of one level
# Environment: CHECK_LEVEL, CHECK_DB or CHECK_DEF with CHECK_LEFS

set level $::env(CHECK_LEVEL)
set max_share 25.0
set layout_only_cells {TAPCELL* FILLER* DECAP*}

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

# Macros, partitions, taps, fill and decap stay out of the count
set cells 0
set slvt 0
set layout_only 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![string match *_ASAP7_75t_* $name]} {
    continue
  }
  set physical [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER}}]
  foreach pattern $layout_only_cells {
    if {[string match $pattern $name]} {
      set physical 1
    }
  }
  if {$physical} {
    incr layout_only
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}

set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
set message [format "%s: SLVT %d of %d standard cells, %.2f%% (at most %.0f%%), %d taps, fill and decap left out, from %s" \
  $level $slvt $cells $share $max_share $layout_only $source]
if {$cells > 0 && $share <= $max_share} {
  puts "PASS $message"
  exit 0
}
puts "FAIL $message"
exit 1

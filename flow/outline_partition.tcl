# Partition outline from the netlist's area at the target utilization

set db [ord::get_db]
set block [ord::get_db_block]

# Areas of the netlist
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne {}} {
    set twin_master [$db findMaster [lindex $twin 0]]
    set twin_area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

# Core at the target: a fixed height and the width in whole sites, or a width that
# gives every pin its tracks and the height in whole rows
foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_width [microns [$found getWidth]]
    set row_height [microns [$found getHeight]]
  }
}
set placed_area [expr {($cell_area + $scan_growth) * (1 + $placement_growth) + $macro_area}]
if {[info exists pin_tracks]} {
  set track_pitch [microns [[[ord::get_db_tech] findLayer [lindex $pin_layers 0]] getPitch]]
  set pins [llength [$block getBTerms]]
  set core_width [expr {ceil($pins * $pin_tracks * $track_pitch / $site_width) * $site_width}]
  set core_height [expr {ceil($placed_area / $target_utilization / $core_width / $row_height) * $row_height}]
} else {
  set core_width [expr {ceil($placed_area / $target_utilization / $core_height / $site_width) * $site_width}]
}
if {$core_height > $partition_height + 0.001} {
  error [format "core of %.3f um is taller than the partitions' row" $core_height]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2, scan twins +%.1f, growth %.0f%%, macros %.1f, at %.0f%%: core %.3f x %.3f um" \
  $cell_area $scan_growth [expr {100 * $placement_growth}] $macro_area [expr {100 * $target_utilization}] \
  $core_width $core_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

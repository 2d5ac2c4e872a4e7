# Top outline from the partitions' abstracts, the channels between them and the band

set db [ord::get_db]

set row_width 0.0
set row_height 0.0
foreach entry $partition_row {
  set master [$db findMaster [lindex $entry 0]]
  set row_width [expr {$row_width + [microns [$master getWidth]]}]
  set row_height [expr {max($row_height, [microns [$master getHeight]])}]
}
set row_width [expr {$row_width + ($channel_width + $partition_grid) * ([llength $partition_row] - 1)}]
set row_top [expr {$core_margin + $row_height}]

set die_width [expr {$row_width + 2 * $core_margin}]
set die_height [expr {$row_top + $band_height + $core_margin}]
puts [format "outline: partitions %.3f x %.3f um with %.2f um channels, band %.2f um: die %.3f x %.3f um (%.2f:1)" \
  $row_width $row_height $channel_width $band_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# The core is the band alone: the partitions hang from its south edge, and neither
# they nor the channels between them keep rows.
set block [ord::get_db_block]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < [dbu $row_top]} {
    odb::dbRow_destroy $row
  }
}
set band [odb::Rect]
$band init [dbu $core_margin] [dbu $row_top] [dbu [expr {$die_width - $core_margin}]] [dbu [expr {$die_height - $core_margin}]]
$block setCoreArea $band

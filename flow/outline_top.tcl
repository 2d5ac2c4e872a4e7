# Top outline from the partitions' abstracts, the channels between them and the band

set db [ord::get_db]

set row_width 0.0
set row_height 0.0
foreach entry $partition_row {
  set master [$db findMaster [lindex $entry 0]]
  set row_width [expr {$row_width + [microns [$master getWidth]]}]
  set row_height [expr {max($row_height, [microns [$master getHeight]])}]
}
set row_width [expr {$row_width + $channel_width * ([llength $partition_row] - 1)}]

set core_width $row_width
set core_height [expr {$row_height + $band_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: partitions %.3f x %.3f um with %.2f um channels, band %.2f um: die %.3f x %.3f um (%.2f:1)" \
  $row_width $row_height $channel_width $band_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

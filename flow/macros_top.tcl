# Top macros: the partitions in one row below the band, the base-address SRAM in it

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_top [microns [$core yMax]]

# Partitions west to east, pins north, each hanging from the row's top edge
# The core holds the band alone, so the partitions are placed in the database, not
# by the macro command, each on the grid that puts its pins on the top's tracks.
set row_insts [list]
set x $core_left
foreach entry $partition_row {
  lassign $entry master_name index
  set found [list]
  foreach inst [insts_of $master_name] {
    set number 0
    regexp {[0-9]+} [plain_name $inst] number
    if {$number == $index} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name numbered $index, found [llength $found]"
  }
  set inst [lindex $found 0]
  set x [expr {ceil($x / $partition_grid - 0.001) * $partition_grid}]
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu [expr {$row_top - [microns [[$inst getMaster] getHeight]]}]]
  $inst setPlacementStatus FIRM
  puts [format "%s at x %.3f" [plain_name $inst] $x]
  lappend row_insts $inst
  set x [expr {$x + [microns [[$inst getMaster] getWidth]] + $channel_width}]
}

# Base-address SRAM against the north edge of the core, a track below it so that
# snapping its pins to the tracks keeps it inside
foreach inst [insts_of $base_ram_master] {
  set height [microns [[$inst getMaster] getHeight]]
  place_fixed $inst [expr {$core_left + $base_ram_offset}] [expr {$core_top - $height - 0.048}] MY
}

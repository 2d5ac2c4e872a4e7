# Top macros: the partitions in one row on the south edge, the base-address SRAM in the band

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# Partitions west to east, pins north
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
  place_fixed $inst $x $core_bottom R0
  puts [format "%s at x %.3f" [plain_name $inst] $x]
  lappend row_insts $inst
  set x [expr {$x + [microns [[$inst getMaster] getWidth]] + $channel_width}]
}

# Base-address SRAM against the north edge of the core
foreach inst [insts_of $base_ram_master] {
  set height [microns [[$inst getMaster] getHeight]]
  place_fixed $inst [expr {$core_left + $base_ram_offset}] [expr {$core_top - $height}] MY
}

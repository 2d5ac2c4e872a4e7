# Cache macros: line memory in columns along the south edge, tags and queue on the west edge

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# Line memory by bank group
set groups [dict create]
foreach inst [insts_of $line_memory_master] {
  if {![regexp $line_memory_group_pattern [plain_name $inst] -> group]} {
    error "no bank group in the name of [plain_name $inst]"
  }
  dict lappend groups $group $inst
}
foreach group $line_memory_columns {
  if {![dict exists $groups $group] || [llength [dict get $groups $group]] != 2} {
    error "bank group $group does not have two $line_memory_master macros"
  }
}

# Columns, west to east: the outer ones on the core edges and the inner two back to
# back, so that each pair faces one channel of read and write logic. The macros'
# pins are all on their west side, so the columns whose channel lies east are
# mirrored.
set master [[lindex [dict values $groups] 0 0] getMaster]
set macro_width [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]
set channel [expr {($core_right - $core_left - 4 * $macro_width) / 2}]
if {$channel < $min_row_width + 2 * $macro_row_halo} {
  error [format "line-memory channels of %.2f um leave rows too short for taps" $channel]
}
set column_x [list $core_left [expr {$core_left + $macro_width + $channel}] \
  [expr {$core_left + 2 * $macro_width + $channel}] [expr {$core_right - $macro_width}]]
set column_orientation {MY R0 MY R0}

# The upper macro's lowest pins lie 48 nm above its edge, so abutted macros leave
# no legal way into them past the lower one's obstruction. Two rows part them.
set stack_gap 0.54
foreach group $line_memory_columns x $column_x orientation $column_orientation {
  set y $core_bottom
  foreach inst [dict get $groups $group] {
    place_fixed $inst $x $y $orientation
    set y [expr {$y + $macro_height + $stack_gap}]
  }
  puts [format "bank group %s: column at x %.2f, %s" $group $x $orientation]
}
puts [format "line-memory channels: %.2f um" $channel]

# Tags and queue, stacked down the west edge from below the descriptor pins, pins east
set stack [concat [insts_of $tag_master] [insts_of $queue_master]]
set y [expr {$core_top - $lookup_stack_offset}]
foreach inst $stack {
  set y [expr {$y - [microns [[$inst getMaster] getHeight]]}]
  place_fixed $inst $core_left $y MY
  set y [expr {$y - $macro_row_halo}]
}

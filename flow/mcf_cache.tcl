# Stream-cache partition

# Floorplan
# The width follows from the netlist: cells, their scan twins and the expected
# repair buffers and taps, plus macros, at the target utilization.
set target_utilization 0.52
set placement_growth 0.04
set core_height $partition_height
set outline_script outline_partition.tcl
set macro_script macros_cache.tcl

# Line memory: four bank groups, each a column of two macros, west to east
set line_memory_master fakeram_256x64
set line_memory_group_pattern {group[^0-9]*([0-9]+)}
set line_memory_columns {0 1 2 3}

# Tags and queue, stacked on the west edge below the descriptor pins
set tag_master fakeram7_64x28
set queue_master fakeregfile_32x46
set lookup_stack_offset 12.0

# Pins, west to east along the north edge as fractions of its length
set pin_layers {M5 M3}
set pin_groups {
  {top edge 0.02 0.14 {desc_valid desc_ready desc_data*}}
  {top edge 0.15 0.22 {miss_valid miss_ready miss_line* miss_entry*}}
  {top edge 0.23 0.47 {fill_valid fill_ready fill_entry* fill_last fill_data*}}
  {top edge 0.48 0.53 {core_clk core_rst_n scan_en scan_in* scan_out*}}
  {top edge 0.54 0.86 {slice_ready slice_grant slice_valid slice_first slice_info* slice_data*}}
  {top edge 0.87 0.93 {inv_valid inv_stream* inv_picture* inv_done}}
}

# Power grid
set grid_pin_layer M6
set grid_upper_layers {}

# Scan
set scan_chains {{core_clk 0} {core_clk 1}}

# The inputs carry minimum input budgets, so their hold is repaired on extracted wires
set port_hold_at_extraction 1

# Placement
set place_density 0.60
set route_layers M2-M6

# Filter-array partition

# Floorplan
# The filter has 308 pins and little area, so its width gives each pin three
# tracks of the first pin layer, and its height follows from the area. It hangs
# from the top of the partitions' row, so that its pins meet the band.
# Timing repair adds about 7% to the filter's cell area, twice the caches' share.
set target_utilization 0.58
set placement_growth 0.08
set pin_tracks 3
set outline_script outline_partition.tcl
set macro_script {}

# Pins: slices in from the crossbar above, predictions out to the egress
set pin_layers {M5 M3}
set pin_groups {
  {top edge 0.03 0.66 {slice_valid slice_first slice_info* slice_data*}}
  {top edge 0.67 0.76 {core_clk core_rst_n scan_en scan_in* scan_out*}}
  {top edge 0.77 0.97 {pred_valid pred_data* pred_tag* pred_last}}
}

# Power grid
set grid_pin_layer M6
set grid_upper_layers {}

# Scan
set scan_chains {{core_clk 0} {core_clk 1}}

# The inputs carry minimum input budgets, so their hold is repaired on extracted wires
set port_hold_at_extraction 1

# Placement
set place_density 0.65
set route_layers M2-M6

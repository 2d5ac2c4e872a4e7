# Global placement, timing driven

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_scan
read_constraints $base_period
check_endpoints
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layers

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_wns
report_tns

save_stage 4_global_place

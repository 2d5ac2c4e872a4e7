# Global placement, timing driven

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_scan
read_constraints $base_period
check_endpoints
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layers

# Placement weighs the functional paths. With scan_en free, its paths to every
# scan mux and reset gate would be timed at the core period and crowd them out.
read_constraints $base_period func

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_wns
report_tns

save_stage 4_global_place

# Detailed route

source [file join [file dirname [info script]] setup.tcl]

# Behind the tree, port budgets count from its mean arrival and clocks are propagated
set ::clock_tree_built 1
load_stage 8_global_route
set_level_routing_layers
read_constraints $base_period func

file mkdir $build/reports
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
puts "router markers left: [finish_route]"
save_stage 9_route

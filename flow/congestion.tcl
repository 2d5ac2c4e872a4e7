# Global route of a placed level, to judge its congestion before the clock tree

source [file join [file dirname [info script]] setup.tcl]
load_stage 6_detail_place
set_routing_layers -signal $route_layers -clock M4-[lindex [split $route_layers -] 1]

file mkdir $build/reports
global_route -verbose -allow_congestion -congestion_report_file $build/reports/congestion.rpt

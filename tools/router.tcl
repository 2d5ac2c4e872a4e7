# Router commands that OpenROAD lacks, behind procedures that the layout scripts call

# Timing, repairs and reports aimed at sign-off
# A factor on late data, and crosstalk priced (2) or left out (1)
proc signoff_aim {late_data_factor crosstalk} {
  set_signoff_aim -coupling [expr {$crosstalk ? 2 : 1}] -share $late_data_factor
}

# Timing by the plain tables, as sign-off times a partition on its own
proc signoff_aim_off {} {
  set_signoff_aim -off
}

# Repair on extracted wires, with routing and extraction again after each round
proc repair_extracted {rules setup_margin hold_margin hold_buffer_percent drc_report} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args [list -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count] \
    -route_args [list -output_drc $drc_report]
}

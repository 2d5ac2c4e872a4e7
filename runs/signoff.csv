name,figure,value
mcf_cache,bench_cycles,36912
mcf_cache,bench_samples_per_kcycle,3328
mcf_cache,cell_area_um2,5801.13
mcf_cache,core_area_um2,22495.3
mcf_cache,die_area_um2,23155.6
mcf_cache,excepted_endpoints,0
mcf_cache,exceptions,2
mcf_cache,hold_slack_ns,0.009237
mcf_cache,period_ns,1.0417
mcf_cache,power_mw,66.4021
mcf_cache,setup_slack_ns,0.087325
mcf_cache,synth_cells,31584
mcf_cache,timed_endpoints,35322
mcf_cache,wire_length_um,279878
mcf_cache_eco,bench_cycles,36912
mcf_cache_eco,bench_samples_per_kcycle,3328
mcf_cache_eco,cell_area_um2,5801.13
mcf_cache_eco,core_area_um2,22495.3
mcf_cache_eco,die_area_um2,23155.6
mcf_cache_eco,excepted_endpoints,0
mcf_cache_eco,exceptions,2
mcf_cache_eco,hold_slack_ns,0.009237
mcf_cache_eco,period_ns,1
mcf_cache_eco,power_mw,68.3209
mcf_cache_eco,setup_slack_ns,0.074815
mcf_cache_eco,synth_cells,31584
mcf_cache_eco,timed_endpoints,35322
mcf_cache_eco,wire_length_um,279878
mcf_filter,bench_cycles,36912
mcf_filter,bench_samples_per_kcycle,3328
mcf_filter,cell_area_um2,2453.65
mcf_filter,core_area_um2,4110.77
mcf_filter,die_area_um2,4411.35
mcf_filter,excepted_endpoints,0
mcf_filter,exceptions,2
mcf_filter,hold_slack_ns,0.010388
mcf_filter,period_ns,1.0417
mcf_filter,power_mw,5.56674
mcf_filter,setup_slack_ns,0.061769
mcf_filter,synth_cells,14139
mcf_filter,timed_endpoints,7630
mcf_filter,wire_length_um,88153
mcf_filter_eco,bench_cycles,36912
mcf_filter_eco,bench_samples_per_kcycle,3328
mcf_filter_eco,cell_area_um2,2453.65
mcf_filter_eco,core_area_um2,4110.77
mcf_filter_eco,die_area_um2,4411.35
mcf_filter_eco,excepted_endpoints,0
mcf_filter_eco,exceptions,2
mcf_filter_eco,hold_slack_ns,0.010388
mcf_filter_eco,period_ns,1
mcf_filter_eco,power_mw,5.8187
mcf_filter_eco,setup_slack_ns,0.039114
mcf_filter_eco,synth_cells,14139
mcf_filter_eco,timed_endpoints,7630
mcf_filter_eco,wire_length_um,88153
mcf_top,bench_cycles,36912
mcf_top,bench_samples_per_kcycle,3328
mcf_top,cell_area_um2,3469.17
mcf_top,core_area_um2,31238.7
mcf_top,die_area_um2,138314
mcf_top,excepted_endpoints,2048
mcf_top,exceptions,12
mcf_top,hold_slack_ns,0.009416
mcf_top,max_delays_ns,11.0417
mcf_top,period_ns,1.0417
mcf_top,power_mw,282.305
mcf_top,setup_slack_ns,0.053155
mcf_top,synth_cells,12829
mcf_top,timed_endpoints,24647
mcf_top,wire_length_um,509662
mcf_top_eco,bench_cycles,36912
mcf_top_eco,bench_samples_per_kcycle,3328
mcf_top_eco,cell_area_um2,3469.17
mcf_top_eco,core_area_um2,31238.7
mcf_top_eco,die_area_um2,138314
mcf_top_eco,excepted_endpoints,2048
mcf_top_eco,exceptions,12
mcf_top_eco,hold_slack_ns,0.009416
mcf_top_eco,max_delays_ns,11
mcf_top_eco,period_ns,1
mcf_top_eco,power_mw,290.647
mcf_top_eco,setup_slack_ns,0.032305
mcf_top_eco,synth_cells,12829
mcf_top_eco,timed_endpoints,24647
mcf_top_eco,wire_length_um,509662
mcf_top_eco_first_error,bench_cycles,36856
mcf_top_eco_first_error,bench_samples_per_kcycle,3334
mcf_top_eco_first_error,cell_area_um2,3469.17
mcf_top_eco_first_error,core_area_um2,31238.7
mcf_top_eco_first_error,die_area_um2,138314
mcf_top_eco_first_error,excepted_endpoints,2048
mcf_top_eco_first_error,exceptions,12
mcf_top_eco_first_error,hold_slack_ns,0.009231
mcf_top_eco_first_error,max_delays_ns,11
mcf_top_eco_first_error,period_ns,1
mcf_top_eco_first_error,power_mw,290.648
mcf_top_eco_first_error,setup_slack_ns,0.031555
mcf_top_eco_first_error,synth_cells,12886
mcf_top_eco_first_error,timed_endpoints,24647
mcf_top_eco_first_error,wire_length_um,509886
mcf_top_first_error,bench_cycles,36856
mcf_top_first_error,bench_samples_per_kcycle,3334
mcf_top_first_error,cell_area_um2,3469.17
mcf_top_first_error,core_area_um2,31238.7
mcf_top_first_error,die_area_um2,138314
mcf_top_first_error,excepted_endpoints,2048
mcf_top_first_error,exceptions,12
mcf_top_first_error,hold_slack_ns,0.009231
mcf_top_first_error,max_delays_ns,11.0417
mcf_top_first_error,period_ns,1.0417
mcf_top_first_error,power_mw,282.305
mcf_top_first_error,setup_slack_ns,0.052405
mcf_top_first_error,synth_cells,12886
mcf_top_first_error,timed_endpoints,24647
mcf_top_first_error,wire_length_um,509886

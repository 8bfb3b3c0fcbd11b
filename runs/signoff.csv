name,figure,value
rainstorm_bsc,bench_active_end_ns,20994
rainstorm_bsc,bench_active_start_ns,487
rainstorm_bsc,bench_cycles,35423
rainstorm_bsc,bench_idle_end_ns,28994
rainstorm_bsc,bench_idle_start_ns,24994
rainstorm_bsc,bench_input_pixels_per_cycle,2
rainstorm_bsc,cell_area_um2,11354.6
rainstorm_bsc,core_area_um2,49127.8
rainstorm_bsc,die_area_um2,51116.8
rainstorm_bsc,excepted_endpoints,300
rainstorm_bsc,exceptions,13
rainstorm_bsc,hold_slack_ns,0.010028
rainstorm_bsc,max_delays_ns,1
rainstorm_bsc,period_ns,1
rainstorm_bsc,power_mw,77.0285
rainstorm_bsc,setup_slack_ns,0.011888
rainstorm_bsc,synth_cells,71842
rainstorm_bsc,timed_endpoints,53990
rainstorm_bsc,wire_length_um,431549
rainstorm_bsc_eco1,bench_active_end_ns,20994
rainstorm_bsc_eco1,bench_active_start_ns,487
rainstorm_bsc_eco1,bench_cycles,35423
rainstorm_bsc_eco1,bench_idle_end_ns,28994
rainstorm_bsc_eco1,bench_idle_start_ns,24994
rainstorm_bsc_eco1,bench_input_pixels_per_cycle,2
rainstorm_bsc_eco1,cell_area_um2,11357.4
rainstorm_bsc_eco1,core_area_um2,49127.8
rainstorm_bsc_eco1,die_area_um2,51116.8
rainstorm_bsc_eco1,excepted_endpoints,300
rainstorm_bsc_eco1,exceptions,13
rainstorm_bsc_eco1,hold_slack_ns,0.009429
rainstorm_bsc_eco1,max_delays_ns,1
rainstorm_bsc_eco1,period_ns,1
rainstorm_bsc_eco1,power_mw,77.0287
rainstorm_bsc_eco1,setup_slack_ns,0.011888
rainstorm_bsc_eco1,synth_cells,71813
rainstorm_bsc_eco1,timed_endpoints,53990
rainstorm_bsc_eco1,wire_length_um,431612
rainstorm_bsc_eco2,bench_active_end_ns,20994
rainstorm_bsc_eco2,bench_active_start_ns,487
rainstorm_bsc_eco2,bench_cycles,35423
rainstorm_bsc_eco2,bench_idle_end_ns,28994
rainstorm_bsc_eco2,bench_idle_start_ns,24994
rainstorm_bsc_eco2,bench_input_pixels_per_cycle,2
rainstorm_bsc_eco2,cell_area_um2,11357.4
rainstorm_bsc_eco2,core_area_um2,49127.8
rainstorm_bsc_eco2,die_area_um2,51116.8
rainstorm_bsc_eco2,excepted_endpoints,300
rainstorm_bsc_eco2,exceptions,13
rainstorm_bsc_eco2,hold_slack_ns,0.00987
rainstorm_bsc_eco2,max_delays_ns,1
rainstorm_bsc_eco2,period_ns,1
rainstorm_bsc_eco2,power_mw,76.3525
rainstorm_bsc_eco2,setup_slack_ns,0.010053
rainstorm_bsc_eco2,standard_cell_leakage_ratio,0.446375
rainstorm_bsc_eco2,synth_cells,71813
rainstorm_bsc_eco2,timed_endpoints,53990
rainstorm_bsc_eco2,wire_length_um,431612

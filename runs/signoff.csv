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

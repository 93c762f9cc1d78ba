name,figure,value
ule_slice,bench_first_store_cycles,8.75
ule_slice,bench_repeat_store_cycles,2
ule_slice,bench_repeat_store_latency_cycles,8
ule_slice,bench_scoreboard_entries,16
ule_slice,cell_area_um2,7518.19
ule_slice,core_area_um2,20881.4
ule_slice,die_area_um2,22148.5
ule_slice,excepted_endpoints,8
ule_slice,exceptions,3
ule_slice,first_store_cycles_scaled,5.83333
ule_slice,hold_slack_ns,0.012109
ule_slice,period_ns,1
ule_slice,power_mw,35.9442
ule_slice,setup_slack_ns,0.050004
ule_slice,synth_cells,36825
ule_slice,timed_endpoints,50898
ule_slice,wire_length_um,435512
ule_top,bench_first_store_cycles,8.75
ule_top,bench_parked_read_repeat_store_cycles,2
ule_top,bench_read_lines_per_kcycle_per_slice,26.3
ule_top,bench_repeat_store_cycles,2
ule_top,bench_repeat_store_latency_cycles,8
ule_top,bench_scoreboard_entries,16
ule_top,cell_area_um2,5908.73
ule_top,core_area_um2,125053
ule_top,die_area_um2,125053
ule_top,excepted_endpoints,1880
ule_top,exceptions,10
ule_top,first_store_cycles_scaled,5.83333
ule_top,hold_slack_ns,0.009106
ule_top,max_delays_ns,1
ule_top,period_ns,1
ule_top,power_mw,160.904
ule_top,setup_slack_ns,0.041866
ule_top,synth_cells,21427
ule_top,timed_endpoints,53438
ule_top,wire_length_um,795379

name,figure,value
array_top,bench_cycles,4070
array_top,bench_hop_latency_cycles,4
array_top,bench_link_words_per_kcycle,1000
array_top,bench_power_from_ns,36414
array_top,bench_power_to_ns,37664
array_top,bench_refill_overhead_cycles,8
array_top,cell_area_um2,7897.53
array_top,core_area_um2,132388
array_top,die_area_um2,132388
array_top,excepted_endpoints,534
array_top,exceptions,27
array_top,hold_slack_ns,0.007853
array_top,max_delays_ns,1.25
array_top,period_ns,1.25
array_top,power_mw,121.078
array_top,setup_slack_ns,0.126192
array_top,synth_cells,39516
array_top,timed_endpoints,79109
array_top,wire_length_um,521036
tile,bench_cycles,4070
tile,bench_hop_latency_cycles,4
tile,bench_link_words_per_kcycle,1000
tile,bench_power_from_ns,36414
tile,bench_power_to_ns,37664
tile,bench_refill_overhead_cycles,8
tile,cell_area_um2,4564.81
tile,core_area_um2,6653.09
tile,die_area_um2,6697.29
tile,excepted_endpoints,0
tile,exceptions,4
tile,hold_slack_ns,0.012204
tile,period_ns,1.25
tile,power_mw,5.45821
tile,setup_slack_ns,0.06118
tile,synth_cells,25084
tile,timed_endpoints,26478
tile,wire_length_um,188595

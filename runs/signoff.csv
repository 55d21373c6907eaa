name,figure,value
erc_slice,bench_alternating_resp_per_kcycle,500
erc_slice,bench_cycles,12365
erc_slice,bench_hit_latency_cycles,6
erc_slice,bench_hit_lookups_per_kcycle,1000
erc_slice,bench_hot_key_lookups_per_kcycle,602
erc_slice,bench_miss_lookups_per_kcycle,36
erc_slice,bench_recovered_hit_lookups_per_kcycle,1000
erc_slice,bench_trace_crc,4.17279e+09
erc_slice,cell_area_um2,10623
erc_slice,core_area_um2,67096.9
erc_slice,die_area_um2,69557.6
erc_slice,excepted_endpoints,276
erc_slice,exceptions,20
erc_slice,hold_slack_ns,0.011756
erc_slice,max_delays_ns,11.25
erc_slice,period_ns,1.25
erc_slice,power_mw,221.473
erc_slice,setup_slack_ns,0.016027
erc_slice,synth_cells,53536
erc_slice,timed_endpoints,61756
erc_slice,wire_length_um,750378
erc_slice_eco,bench_alternating_resp_per_kcycle,500
erc_slice_eco,bench_cycles,12365
erc_slice_eco,bench_hit_latency_cycles,6
erc_slice_eco,bench_hit_lookups_per_kcycle,1000
erc_slice_eco,bench_hot_key_lookups_per_kcycle,602
erc_slice_eco,bench_miss_lookups_per_kcycle,36
erc_slice_eco,bench_recovered_hit_lookups_per_kcycle,1000
erc_slice_eco,bench_trace_crc,4.17279e+09
erc_slice_eco,cell_area_um2,10623
erc_slice_eco,core_area_um2,67096.9
erc_slice_eco,die_area_um2,69557.6
erc_slice_eco,excepted_endpoints,276
erc_slice_eco,exceptions,20
erc_slice_eco,hold_slack_ns,0.01051
erc_slice_eco,max_delays_ns,11.25
erc_slice_eco,period_ns,1.25
erc_slice_eco,power_mw,221.488
erc_slice_eco,setup_slack_ns,0.015983
erc_slice_eco,synth_cells,53520
erc_slice_eco,timed_endpoints,61772
erc_slice_eco,wire_length_um,753218

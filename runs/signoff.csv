name,figure,value
ibc_search,bench_lanes,4
ibc_search,bench_pv_latency_cycles,12
ibc_search,bench_sb_candidates,30208
ibc_search,bench_sb_cycles,7818
ibc_search,candidates_per_lane,7552
ibc_search,cell_area_um2,13459.6
ibc_search,core_area_um2,74071.1
ibc_search,die_area_um2,78848.6
ibc_search,excepted_endpoints,272
ibc_search,exceptions,13
ibc_search,hold_slack_ns,0.005753
ibc_search,max_delays_ns,11
ibc_search,period_ns,1
ibc_search,power_mw,131.662
ibc_search,setup_slack_ns,0.120997
ibc_search,synth_cells,65281
ibc_search,timed_endpoints,82190
ibc_search,wire_length_um,1.22128e+06

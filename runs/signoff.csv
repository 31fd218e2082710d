name,figure,value
ibc_search,bench_budget_118_sb_cycles,7808
ibc_search,bench_budget_119_sb_cycles,7872
ibc_search,bench_budget_120_sb_cycles,7936
ibc_search,bench_budget_127_sb_cycles,7936
ibc_search,bench_lanes,3
ibc_search,bench_pv_latency_cycles,12
ibc_search,bench_sb_candidates,22656
ibc_search,bench_sb_cycles,7818
ibc_search,candidates_per_lane,7552
ibc_search,cell_area_um2,12586.3
ibc_search,core_area_um2,74071.1
ibc_search,die_area_um2,78848.6
ibc_search,excepted_endpoints,276
ibc_search,exceptions,13
ibc_search,hold_slack_ns,0.002971
ibc_search,max_delays_ns,11
ibc_search,period_ns,1
ibc_search,power_mw,126.817
ibc_search,setup_slack_ns,0.129237
ibc_search,synth_cells,61203
ibc_search,timed_endpoints,79324
ibc_search,wire_length_um,1.1585e+06
ibc_search_compact,bench_budget_118_sb_cycles,7808
ibc_search_compact,bench_budget_119_sb_cycles,7872
ibc_search_compact,bench_budget_120_sb_cycles,7936
ibc_search_compact,bench_budget_127_sb_cycles,7936
ibc_search_compact,bench_lanes,3
ibc_search_compact,bench_pv_latency_cycles,12
ibc_search_compact,bench_sb_candidates,22656
ibc_search_compact,bench_sb_cycles,7818
ibc_search_compact,candidates_per_lane,7552
ibc_search_compact,cell_area_um2,13264.4
ibc_search_compact,core_area_um2,60634.1
ibc_search_compact,die_area_um2,64963.8
ibc_search_compact,excepted_endpoints,276
ibc_search_compact,exceptions,13
ibc_search_compact,hold_slack_ns,0.007105
ibc_search_compact,max_delays_ns,11
ibc_search_compact,period_ns,1
ibc_search_compact,power_mw,129.544
ibc_search_compact,setup_slack_ns,0.093287
ibc_search_compact,synth_cells,62700
ibc_search_compact,timed_endpoints,79324
ibc_search_compact,wire_length_um,1.13055e+06
ibc_search_compact_meco,bench_budget_118_sb_cycles,7808
ibc_search_compact_meco,bench_budget_119_sb_cycles,7808
ibc_search_compact_meco,bench_budget_120_sb_cycles,7808
ibc_search_compact_meco,bench_budget_127_sb_cycles,7808
ibc_search_compact_meco,bench_lanes,3
ibc_search_compact_meco,bench_pv_latency_cycles,12
ibc_search_compact_meco,bench_sb_candidates,22656
ibc_search_compact_meco,bench_sb_cycles,7818
ibc_search_compact_meco,candidates_per_lane,7552
ibc_search_compact_meco,cell_area_um2,13264.4
ibc_search_compact_meco,core_area_um2,60634.1
ibc_search_compact_meco,die_area_um2,64963.8
ibc_search_compact_meco,excepted_endpoints,276
ibc_search_compact_meco,exceptions,13
ibc_search_compact_meco,hold_slack_ns,0.007105
ibc_search_compact_meco,max_delays_ns,11
ibc_search_compact_meco,period_ns,1
ibc_search_compact_meco,power_mw,129.545
ibc_search_compact_meco,setup_slack_ns,0.093287
ibc_search_compact_meco,synth_cells,62670
ibc_search_compact_meco,timed_endpoints,79324
ibc_search_compact_meco,wire_length_um,1.13108e+06
ibc_search_eco,bench_budget_118_sb_cycles,7808
ibc_search_eco,bench_budget_119_sb_cycles,7872
ibc_search_eco,bench_budget_120_sb_cycles,7936
ibc_search_eco,bench_budget_127_sb_cycles,7936
ibc_search_eco,bench_lanes,3
ibc_search_eco,bench_pv_latency_cycles,12
ibc_search_eco,bench_sb_candidates,22656
ibc_search_eco,bench_sb_cycles,7818
ibc_search_eco,candidates_per_lane,7552
ibc_search_eco,cell_area_um2,13066.4
ibc_search_eco,core_area_um2,74071.1
ibc_search_eco,die_area_um2,78848.6
ibc_search_eco,excepted_endpoints,276
ibc_search_eco,exceptions,13
ibc_search_eco,hold_slack_ns,0.00298
ibc_search_eco,max_delays_ns,11
ibc_search_eco,period_ns,1
ibc_search_eco,power_mw,127.952
ibc_search_eco,setup_slack_ns,0.092448
ibc_search_eco,synth_cells,61203
ibc_search_eco,timed_endpoints,79324
ibc_search_eco,wire_length_um,1.16583e+06
ibc_search_fast,bench_budget_118_sb_cycles,7808
ibc_search_fast,bench_budget_119_sb_cycles,7872
ibc_search_fast,bench_budget_120_sb_cycles,7936
ibc_search_fast,bench_budget_127_sb_cycles,7936
ibc_search_fast,bench_lanes,3
ibc_search_fast,bench_pv_latency_cycles,12
ibc_search_fast,bench_sb_candidates,22656
ibc_search_fast,bench_sb_cycles,7818
ibc_search_fast,candidates_per_lane,7552
ibc_search_fast,cell_area_um2,12904.1
ibc_search_fast,core_area_um2,60634.1
ibc_search_fast,die_area_um2,64963.8
ibc_search_fast,excepted_endpoints,276
ibc_search_fast,exceptions,13
ibc_search_fast,hold_slack_ns,0.004898
ibc_search_fast,max_delays_ns,10.833
ibc_search_fast,period_ns,0.833
ibc_search_fast,power_mw,155.256
ibc_search_fast,setup_slack_ns,0.069687
ibc_search_fast,synth_cells,63341
ibc_search_fast,timed_endpoints,79324
ibc_search_fast,wire_length_um,1.14581e+06
ibc_search_fast_meco,bench_budget_118_sb_cycles,7808
ibc_search_fast_meco,bench_budget_119_sb_cycles,7808
ibc_search_fast_meco,bench_budget_120_sb_cycles,7808
ibc_search_fast_meco,bench_budget_127_sb_cycles,7808
ibc_search_fast_meco,bench_lanes,3
ibc_search_fast_meco,bench_pv_latency_cycles,12
ibc_search_fast_meco,bench_sb_candidates,22656
ibc_search_fast_meco,bench_sb_cycles,7818
ibc_search_fast_meco,candidates_per_lane,7552
ibc_search_fast_meco,cell_area_um2,12904.1
ibc_search_fast_meco,core_area_um2,60634.1
ibc_search_fast_meco,die_area_um2,64963.8
ibc_search_fast_meco,excepted_endpoints,276
ibc_search_fast_meco,exceptions,13
ibc_search_fast_meco,hold_slack_ns,0.004892
ibc_search_fast_meco,max_delays_ns,10.833
ibc_search_fast_meco,period_ns,0.833
ibc_search_fast_meco,power_mw,155.257
ibc_search_fast_meco,setup_slack_ns,0.05229
ibc_search_fast_meco,synth_cells,63301
ibc_search_fast_meco,timed_endpoints,79324
ibc_search_fast_meco,wire_length_um,1.14637e+06
ibc_search_lp,bench_budget_118_sb_cycles,7808
ibc_search_lp,bench_budget_119_sb_cycles,7808
ibc_search_lp,bench_budget_120_sb_cycles,7808
ibc_search_lp,bench_budget_127_sb_cycles,7808
ibc_search_lp,bench_lanes,3
ibc_search_lp,bench_pv_latency_cycles,12
ibc_search_lp,bench_sb_candidates,22656
ibc_search_lp,bench_sb_cycles,7818
ibc_search_lp,candidates_per_lane,7552
ibc_search_lp,cell_area_um2,13068.3
ibc_search_lp,core_area_um2,60634.1
ibc_search_lp,die_area_um2,64963.8
ibc_search_lp,excepted_endpoints,276
ibc_search_lp,exceptions,13
ibc_search_lp,hold_slack_ns,0.006789
ibc_search_lp,max_delays_ns,11
ibc_search_lp,period_ns,1
ibc_search_lp,power_mw,110.094
ibc_search_lp,setup_slack_ns,0.084791
ibc_search_lp,standard_cell_power_mw,35.9451
ibc_search_lp,synth_cells,60488
ibc_search_lp,timed_endpoints,79278
ibc_search_lp,wire_length_um,1.15983e+06
ibc_search_lp4,bench_budget_118_sb_cycles,7808
ibc_search_lp4,bench_budget_119_sb_cycles,7808
ibc_search_lp4,bench_budget_120_sb_cycles,7808
ibc_search_lp4,bench_budget_127_sb_cycles,7808
ibc_search_lp4,bench_lanes,4
ibc_search_lp4,bench_pv_latency_cycles,12
ibc_search_lp4,bench_sb_candidates,30208
ibc_search_lp4,bench_sb_cycles,7818
ibc_search_lp4,candidates_per_lane,7552
ibc_search_lp4,cell_area_um2,13566.7
ibc_search_lp4,core_area_um2,60634.1
ibc_search_lp4,die_area_um2,64963.8
ibc_search_lp4,excepted_endpoints,276
ibc_search_lp4,exceptions,13
ibc_search_lp4,hold_slack_ns,0.001746
ibc_search_lp4,max_delays_ns,11
ibc_search_lp4,period_ns,1
ibc_search_lp4,power_mw,114.265
ibc_search_lp4,setup_slack_ns,0.062123
ibc_search_lp4,standard_cell_power_mw,40.0219
ibc_search_lp4,synth_cells,64270
ibc_search_lp4,timed_endpoints,82264
ibc_search_lp4,wire_length_um,1.17629e+06

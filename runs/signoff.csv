name,figure,value
dalby_svd,bench_group_cycles,4267
dalby_svd,bench_idle_end_ns,54481.5
dalby_svd,bench_idle_start_ns,51481.5
dalby_svd,bench_merge_cycles,436
dalby_svd,bench_workload_end_ns,51481.5
dalby_svd,bench_workload_start_ns,190
dalby_svd,cell_area_um2,13893.6
dalby_svd,core_area_um2,52175.4
dalby_svd,die_area_um2,54167.6
dalby_svd,excepted_endpoints,188
dalby_svd,exceptions,16
dalby_svd,hold_slack_ns,0.014774
dalby_svd,max_delays_ns,11
dalby_svd,period_ns,1
dalby_svd,power_mw,61.8282
dalby_svd,setup_slack_ns,0.034458
dalby_svd,synth_cells,79367
dalby_svd,timed_endpoints,62564
dalby_svd,wire_length_um,817952
dalby_svd_eco1,bench_group_cycles,4267
dalby_svd_eco1,bench_idle_end_ns,54481.5
dalby_svd_eco1,bench_idle_start_ns,51481.5
dalby_svd_eco1,bench_merge_cycles,436
dalby_svd_eco1,bench_workload_end_ns,51481.5
dalby_svd_eco1,bench_workload_start_ns,190
dalby_svd_eco1,cell_area_um2,13898.7
dalby_svd_eco1,core_area_um2,52175.4
dalby_svd_eco1,die_area_um2,54167.6
dalby_svd_eco1,excepted_endpoints,188
dalby_svd_eco1,exceptions,16
dalby_svd_eco1,hold_slack_ns,0.013626
dalby_svd_eco1,max_delays_ns,11
dalby_svd_eco1,period_ns,1
dalby_svd_eco1,power_mw,61.4216
dalby_svd_eco1,setup_slack_ns,0.046258
dalby_svd_eco1,synth_cells,83030
dalby_svd_eco1,timed_endpoints,62236
dalby_svd_eco1,wire_length_um,840980

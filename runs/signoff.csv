name,figure,value
tcu,bench_dense_end_ns,9797.3
tcu,bench_dense_start_ns,3116.6
tcu,bench_merge_cycles,2.08
tcu,bench_pair_cycles,8
tcu,bench_tile_pair_cycles,8.19
tcu,cell_area_um2,7177.4
tcu,core_area_um2,321057
tcu,die_area_um2,323938
tcu,excepted_endpoints,1492
tcu,exceptions,29
tcu,hold_slack_ns,-0.00236
tcu,max_delays_ns,5.943
tcu,period_ns,0.943
tcu,power_mw,147.096
tcu,setup_slack_ns,-0.02147
tcu,synth_cells,41285
tcu,timed_endpoints,28064
tcu,wire_length_um,954777
tcu_slice,bench_dense_end_ns,9797.3
tcu_slice,bench_dense_start_ns,3116.6
tcu_slice,bench_merge_cycles,2.08
tcu_slice,bench_pair_cycles,8
tcu_slice,bench_tile_pair_cycles,8.19
tcu_slice,cell_area_um2,6740.17
tcu_slice,core_area_um2,25999.3
tcu_slice,die_area_um2,27580.4
tcu_slice,excepted_endpoints,0
tcu_slice,exceptions,3
tcu_slice,hold_slack_ns,0.009985
tcu_slice,period_ns,0.943
tcu_slice,power_mw,15.7581
tcu_slice,setup_slack_ns,0.010863
tcu_slice,synth_cells,38351
tcu_slice,timed_endpoints,30802
tcu_slice,wire_length_um,273564

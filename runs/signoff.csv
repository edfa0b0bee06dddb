name,figure,value
tcu,bench_block_mac_cycles,6912
tcu,bench_block_pair_cycles_fewest,10.41
tcu,bench_block_pair_cycles_most,10.41
tcu,bench_block_tile_cycles,8992
tcu,bench_dense_end_ns,10007.8
tcu,bench_dense_start_ns,3325.2
tcu,bench_dropped_beats,7159
tcu,bench_dropped_cycles,7159
tcu,bench_early_end_beat_to_row,24
tcu,bench_empty_tile_cycles,47
tcu,bench_line_tile_cycles,11192
tcu,bench_lines_mac_cycles,4608
tcu,bench_lines_pair_cycles_fewest,14.62
tcu,bench_lines_pair_cycles_most,14.62
tcu,bench_lines_tile_cycles,8422
tcu,bench_mac_bound_cycles,3122
tcu,bench_mac_bound_limit,3127
tcu,bench_merge_bound_cycles,1203
tcu,bench_merge_bound_limit,1203
tcu,bench_merge_cycles,2.08
tcu,bench_pair_cycles,8
tcu,bench_tile_pair_cycles,8.19
tcu,bench_walk_parent_cycles,200
tcu,cell_area_um2,8326.73
tcu,core_area_um2,305634
tcu,die_area_um2,308451
tcu,excepted_endpoints,1492
tcu,exceptions,29
tcu,hold_slack_ns,0.008324
tcu,max_delays_ns,5.943
tcu,period_ns,0.943
tcu,power_mw,149.875
tcu,setup_slack_ns,0.007015
tcu,synth_cells,43194
tcu,timed_endpoints,33532
tcu,wire_length_um,973749
tcu_eco,bench_block_mac_cycles,6912
tcu_eco,bench_block_pair_cycles_fewest,10.41
tcu_eco,bench_block_pair_cycles_most,10.41
tcu_eco,bench_block_tile_cycles,8992
tcu_eco,bench_dense_end_ns,10007.8
tcu_eco,bench_dense_start_ns,3325.2
tcu_eco,bench_dropped_beats,7159
tcu_eco,bench_dropped_cycles,7159
tcu_eco,bench_early_end_beat_to_row,24
tcu_eco,bench_empty_tile_cycles,47
tcu_eco,bench_line_tile_cycles,11192
tcu_eco,bench_lines_mac_cycles,4608
tcu_eco,bench_lines_pair_cycles_fewest,14.62
tcu_eco,bench_lines_pair_cycles_most,14.62
tcu_eco,bench_lines_tile_cycles,8422
tcu_eco,bench_mac_bound_cycles,3122
tcu_eco,bench_mac_bound_limit,3127
tcu_eco,bench_merge_bound_cycles,1203
tcu_eco,bench_merge_bound_limit,1203
tcu_eco,bench_merge_cycles,2.08
tcu_eco,bench_pair_cycles,8
tcu_eco,bench_tile_pair_cycles,8.19
tcu_eco,bench_walk_parent_cycles,200
tcu_eco,cell_area_um2,8366.44
tcu_eco,core_area_um2,305634
tcu_eco,die_area_um2,308451
tcu_eco,excepted_endpoints,1492
tcu_eco,exceptions,29
tcu_eco,hold_slack_ns,0.002497
tcu_eco,max_delays_ns,5.943
tcu_eco,period_ns,0.943
tcu_eco,power_mw,150.02
tcu_eco,setup_slack_ns,0.004971
tcu_eco,synth_cells,43194
tcu_eco,timed_endpoints,33532
tcu_eco,wire_length_um,983472
tcu_slice,bench_block_mac_cycles,6912
tcu_slice,bench_block_pair_cycles_fewest,10.41
tcu_slice,bench_block_pair_cycles_most,10.41
tcu_slice,bench_block_tile_cycles,8992
tcu_slice,bench_dense_end_ns,10007.8
tcu_slice,bench_dense_start_ns,3325.2
tcu_slice,bench_dropped_beats,7159
tcu_slice,bench_dropped_cycles,7159
tcu_slice,bench_early_end_beat_to_row,24
tcu_slice,bench_empty_tile_cycles,47
tcu_slice,bench_line_tile_cycles,11192
tcu_slice,bench_lines_mac_cycles,4608
tcu_slice,bench_lines_pair_cycles_fewest,14.62
tcu_slice,bench_lines_pair_cycles_most,14.62
tcu_slice,bench_lines_tile_cycles,8422
tcu_slice,bench_mac_bound_cycles,3122
tcu_slice,bench_mac_bound_limit,3127
tcu_slice,bench_merge_bound_cycles,1203
tcu_slice,bench_merge_bound_limit,1203
tcu_slice,bench_merge_cycles,2.08
tcu_slice,bench_pair_cycles,8
tcu_slice,bench_tile_pair_cycles,8.19
tcu_slice,bench_walk_parent_cycles,200
tcu_slice,cell_area_um2,6273.02
tcu_slice,core_area_um2,28162.7
tcu_slice,die_area_um2,29786.3
tcu_slice,excepted_endpoints,0
tcu_slice,exceptions,3
tcu_slice,hold_slack_ns,0.003309
tcu_slice,period_ns,0.943
tcu_slice,power_mw,15.8948
tcu_slice,setup_slack_ns,0.017954
tcu_slice,synth_cells,38822
tcu_slice,timed_endpoints,30798
tcu_slice,wire_length_um,282810

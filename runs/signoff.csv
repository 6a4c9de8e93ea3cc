name,figure,value
wmr_engine,bench_contexts,40
wmr_engine,bench_min_tile_steps_per_cycle,4.932
wmr_engine,bench_window_end_ns,9146.7
wmr_engine,bench_window_start_ns,7346.7
wmr_engine,cell_area_um2,8283.55
wmr_engine,core_area_um2,25291.3
wmr_engine,die_area_um2,211527
wmr_engine,excepted_endpoints,1759
wmr_engine,exceptions,20
wmr_engine,hold_slack_ns,0.010576
wmr_engine,max_delays_ns,38.0883
wmr_engine,period_ns,0.9009
wmr_engine,power_mw,597.143
wmr_engine,setup_slack_ns,0.033638
wmr_engine,synth_cells,40746
wmr_engine,tile_step_share,0.7398
wmr_engine,timed_endpoints,78546
wmr_engine,wire_length_um,486328
wmr_engine-eco,bench_contexts,40
wmr_engine-eco,bench_min_tile_steps_per_cycle,4.932
wmr_engine-eco,bench_window_end_ns,9146.7
wmr_engine-eco,bench_window_start_ns,7346.7
wmr_engine-eco,cell_area_um2,8304.08
wmr_engine-eco,core_area_um2,25291.3
wmr_engine-eco,die_area_um2,211527
wmr_engine-eco,eco_cells_added_or_moved,192
wmr_engine-eco,eco_cells_removed,3
wmr_engine-eco,eco_cells_resized,25
wmr_engine-eco,excepted_endpoints,1783
wmr_engine-eco,exceptions,20
wmr_engine-eco,hold_slack_ns,0.010633
wmr_engine-eco,max_delays_ns,38.0948
wmr_engine-eco,period_ns,0.9009
wmr_engine-eco,power_mw,597.219
wmr_engine-eco,setup_slack_ns,0.034039
wmr_engine-eco,synth_cells,38409
wmr_engine-eco,tile_step_share,0.7398
wmr_engine-eco,timed_endpoints,78606
wmr_engine-eco,wire_length_um,491178
wmr_engine-fence,bench_contexts,40
wmr_engine-fence,bench_min_tile_steps_per_cycle,4.932
wmr_engine-fence,bench_window_end_ns,9146.7
wmr_engine-fence,bench_window_start_ns,7346.7
wmr_engine-fence,cell_area_um2,8304.08
wmr_engine-fence,core_area_um2,25291.3
wmr_engine-fence,die_area_um2,211527
wmr_engine-fence,excepted_endpoints,1807
wmr_engine-fence,exceptions,20
wmr_engine-fence,fence_cells_added,0
wmr_engine-fence,fence_cells_moved,0
wmr_engine-fence,fence_cells_removed,0
wmr_engine-fence,fence_cells_resized,0
wmr_engine-fence,fence_nets_rerouted,316
wmr_engine-fence,hold_slack_ns,0.010809
wmr_engine-fence,max_delays_ns,38.1033
wmr_engine-fence,period_ns,0.9009
wmr_engine-fence,power_mw,597.236
wmr_engine-fence,setup_slack_ns,0.02462
wmr_engine-fence,synth_cells,39755
wmr_engine-fence,tile_step_share,0.7398
wmr_engine-fence,timed_endpoints,78672
wmr_engine-fence,wire_length_um,497141
wmr_tile,bench_contexts,40
wmr_tile,bench_min_tile_steps_per_cycle,4.932
wmr_tile,bench_window_end_ns,9146.7
wmr_tile,bench_window_start_ns,7346.7
wmr_tile,cell_area_um2,8128.67
wmr_tile,core_area_um2,29118
wmr_tile,die_area_um2,29859.8
wmr_tile,excepted_endpoints,0
wmr_tile,exceptions,2
wmr_tile,hold_slack_ns,0.010175
wmr_tile,period_ns,0.9009
wmr_tile,power_mw,94.2212
wmr_tile,setup_slack_ns,0.037693
wmr_tile,synth_cells,45627
wmr_tile,timed_endpoints,62274
wmr_tile,wire_length_um,422893

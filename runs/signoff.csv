name,figure,value
wmr_tile,bench_contexts,40
wmr_tile,bench_min_tile_steps_per_cycle,4.932
wmr_tile,bench_window_end_ns,9146.7
wmr_tile,bench_window_start_ns,7346.7
wmr_tile,cell_area_um2,7970.49
wmr_tile,core_area_um2,29118
wmr_tile,die_area_um2,29859.8
wmr_tile,excepted_endpoints,0
wmr_tile,exceptions,2
wmr_tile,hold_slack_ns,0.00934
wmr_tile,period_ns,0.9009
wmr_tile,power_mw,94.0279
wmr_tile,setup_slack_ns,0.034133
wmr_tile,synth_cells,45627
wmr_tile,timed_endpoints,62118
wmr_tile,wire_length_um,419289

name,figure,value
bikaner_idx,bench_backpressure_in_flight,116
bikaner_idx,bench_commit_held_seen,2755
bikaner_idx,bench_cycles,19842
bikaner_idx,bench_dropped_bursts,56
bikaner_idx,bench_dropped_queries,456
bikaner_idx,bench_fetch_error_results,257
bikaner_idx,bench_fetch_id_bound_per_kcycle_rt150,1005
bikaner_idx,bench_fetch_ids_busy_mean,4.82
bikaner_idx,bench_fetch_ids_busy_mean_rt150,5.14
bikaner_idx,bench_flood_fetch_bursts,563
bikaner_idx,bench_flood_lookups_per_kcycle,66.1
bikaner_idx,bench_full_loop_commit_cycles,16
bikaner_idx,bench_fullkey_visits_per_kvisit,17.58
bikaner_idx,bench_in_flight_max,257
bikaner_idx,bench_latency_cycles,25
bikaner_idx,bench_loaded_latency_max_cycles,380
bikaner_idx,bench_loaded_latency_median_cycles,255
bikaner_idx,bench_loaded_latency_p99_cycles,376
bikaner_idx,bench_lookups_per_kcycle,911.4
bikaner_idx,bench_lookups_per_kcycle_rt150,708.5
bikaner_idx,bench_protocol_restarts,50
bikaner_idx,bench_restarts,310
bikaner_idx,bench_seven_latency_cycles,36
bikaner_idx,bench_seven_latency_max_cycles,36
bikaner_idx,bench_steady_from_ns,15684
bikaner_idx,bench_steady_to_ns,19194
bikaner_idx,cell_area_um2,6198.54
bikaner_idx,core_area_um2,108505
bikaner_idx,die_area_um2,109973
bikaner_idx,excepted_endpoints,34
bikaner_idx,exceptions,6
bikaner_idx,hold_slack_ns,0.003906
bikaner_idx,max_delays_ns,1.1
bikaner_idx,period_ns,1
bikaner_idx,power_mw,131.643
bikaner_idx,setup_slack_ns,0.054016
bikaner_idx,synth_cells,29523
bikaner_idx,timed_endpoints,35702
bikaner_idx,wire_length_um,591479
bikaner_idx-eco,bench_backpressure_in_flight,116
bikaner_idx-eco,bench_commit_held_seen,2755
bikaner_idx-eco,bench_cycles,19842
bikaner_idx-eco,bench_dropped_bursts,56
bikaner_idx-eco,bench_dropped_queries,456
bikaner_idx-eco,bench_fetch_error_results,257
bikaner_idx-eco,bench_fetch_id_bound_per_kcycle_rt150,1005
bikaner_idx-eco,bench_fetch_ids_busy_mean,4.82
bikaner_idx-eco,bench_fetch_ids_busy_mean_rt150,5.14
bikaner_idx-eco,bench_flood_fetch_bursts,563
bikaner_idx-eco,bench_flood_lookups_per_kcycle,66.1
bikaner_idx-eco,bench_full_loop_commit_cycles,16
bikaner_idx-eco,bench_fullkey_visits_per_kvisit,17.58
bikaner_idx-eco,bench_in_flight_max,257
bikaner_idx-eco,bench_latency_cycles,25
bikaner_idx-eco,bench_loaded_latency_max_cycles,380
bikaner_idx-eco,bench_loaded_latency_median_cycles,255
bikaner_idx-eco,bench_loaded_latency_p99_cycles,376
bikaner_idx-eco,bench_lookups_per_kcycle,911.4
bikaner_idx-eco,bench_lookups_per_kcycle_rt150,708.5
bikaner_idx-eco,bench_protocol_restarts,50
bikaner_idx-eco,bench_restarts,310
bikaner_idx-eco,bench_seven_latency_cycles,36
bikaner_idx-eco,bench_seven_latency_max_cycles,36
bikaner_idx-eco,bench_steady_from_ns,15684
bikaner_idx-eco,bench_steady_to_ns,19194
bikaner_idx-eco,cell_area_um2,6200.52
bikaner_idx-eco,core_area_um2,108505
bikaner_idx-eco,die_area_um2,109973
bikaner_idx-eco,eco_cells_changed,834
bikaner_idx-eco,excepted_endpoints,34
bikaner_idx-eco,exceptions,6
bikaner_idx-eco,hold_slack_ns,0.003982
bikaner_idx-eco,max_delays_ns,1.1
bikaner_idx-eco,period_ns,1
bikaner_idx-eco,power_mw,131.657
bikaner_idx-eco,setup_slack_ns,0.054535
bikaner_idx-eco,synth_cells,29523
bikaner_idx-eco,timed_endpoints,35702
bikaner_idx-eco,wire_length_um,604407
idx_lane,bench_backpressure_in_flight,116
idx_lane,bench_commit_held_seen,2755
idx_lane,bench_cycles,19842
idx_lane,bench_dropped_bursts,56
idx_lane,bench_dropped_queries,456
idx_lane,bench_fetch_error_results,257
idx_lane,bench_fetch_id_bound_per_kcycle_rt150,1005
idx_lane,bench_fetch_ids_busy_mean,4.82
idx_lane,bench_fetch_ids_busy_mean_rt150,5.14
idx_lane,bench_flood_fetch_bursts,563
idx_lane,bench_flood_lookups_per_kcycle,66.1
idx_lane,bench_full_loop_commit_cycles,16
idx_lane,bench_fullkey_visits_per_kvisit,17.58
idx_lane,bench_in_flight_max,257
idx_lane,bench_latency_cycles,25
idx_lane,bench_loaded_latency_max_cycles,380
idx_lane,bench_loaded_latency_median_cycles,255
idx_lane,bench_loaded_latency_p99_cycles,376
idx_lane,bench_lookups_per_kcycle,911.4
idx_lane,bench_lookups_per_kcycle_rt150,708.5
idx_lane,bench_protocol_restarts,50
idx_lane,bench_restarts,310
idx_lane,bench_seven_latency_cycles,36
idx_lane,bench_seven_latency_max_cycles,36
idx_lane,bench_steady_from_ns,15684
idx_lane,bench_steady_to_ns,19194
idx_lane,cell_area_um2,4087.88
idx_lane,core_area_um2,15515.5
idx_lane,die_area_um2,16074.9
idx_lane,excepted_endpoints,0
idx_lane,exceptions,2
idx_lane,hold_slack_ns,0.010104
idx_lane,period_ns,1
idx_lane,power_mw,25.3134
idx_lane,setup_slack_ns,0.081292
idx_lane,synth_cells,21098
idx_lane,timed_endpoints,25582
idx_lane,wire_length_um,230595

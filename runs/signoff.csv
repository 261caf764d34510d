name,figure,value
bikaner_idx,bench_admitted_per_kcycle,995.8
bikaner_idx,bench_admitted_per_kcycle_rt150,938.4
bikaner_idx,bench_backpressure_in_flight,116
bikaner_idx,bench_cold_lookups_per_kcycle,959.5
bikaner_idx,bench_commit_held_seen,2248
bikaner_idx,bench_core_reset_first_result_cycles,209
bikaner_idx,bench_cycles,55792
bikaner_idx,bench_dropped_bursts,53
bikaner_idx,bench_dropped_queries,463
bikaner_idx,bench_fetch_error_results,268
bikaner_idx,bench_fetch_id_bound_per_kcycle_rt150,1005
bikaner_idx,bench_fetch_ids_busy_mean,5.07
bikaner_idx,bench_fetch_ids_busy_mean_rt150,6.33
bikaner_idx,bench_flood_fetch_bursts,563
bikaner_idx,bench_flood_lookups_per_kcycle,58.2
bikaner_idx,bench_full_loop_commit_cycles,16
bikaner_idx,bench_fullkey_visits_per_kvisit,16.94
bikaner_idx,bench_grant_order_cases,29
bikaner_idx,bench_hashed_admitted_per_kcycle,999
bikaner_idx,bench_hashed_latency_max_cycles,49
bikaner_idx,bench_hashed_latency_median_cycles,48
bikaner_idx,bench_hashed_latency_p99_cycles,49
bikaner_idx,bench_hashed_results_over_26,2988
bikaner_idx,bench_held_refetch_cases,8
bikaner_idx,bench_in_flight_max,385
bikaner_idx,bench_in_flight_max_rt150,385
bikaner_idx,bench_latency_cycles,25
bikaner_idx,bench_loaded_latency_max_cycles,414
bikaner_idx,bench_loaded_latency_max_cycles_rt150,528
bikaner_idx,bench_loaded_latency_median_cycles,378
bikaner_idx,bench_loaded_latency_median_cycles_rt150,403
bikaner_idx,bench_loaded_latency_p99_cycles,408
bikaner_idx,bench_loaded_latency_p99_cycles_rt150,528
bikaner_idx,bench_lookups_per_kcycle,995.6
bikaner_idx,bench_lookups_per_kcycle_rt150,881.5
bikaner_idx,bench_park_full_stall_cycles,400
bikaner_idx,bench_park_full_taken,65
bikaner_idx,bench_protocol_restarts,50
bikaner_idx,bench_restarts,723
bikaner_idx,bench_seven_latency_cycles,36
bikaner_idx,bench_seven_latency_max_cycles,36
bikaner_idx,bench_steady_from_ns,19419
bikaner_idx,bench_steady_to_ns,51560
bikaner_idx,bench_window_in_flight_max,385
bikaner_idx,bench_window_wraps_full,5
bikaner_idx,cell_area_um2,6595.39
bikaner_idx,core_area_um2,108505
bikaner_idx,die_area_um2,109973
bikaner_idx,excepted_endpoints,22
bikaner_idx,exceptions,7
bikaner_idx,hold_slack_ns,0.007284
bikaner_idx,max_delays_ns,1.1
bikaner_idx,period_ns,1
bikaner_idx,power_mw,148.244
bikaner_idx,setup_slack_ns,0.046147
bikaner_idx,synth_cells,34044
bikaner_idx,timed_endpoints,40360
bikaner_idx,wire_length_um,610334
bikaner_idx-eco,bench_admitted_per_kcycle,995.8
bikaner_idx-eco,bench_admitted_per_kcycle_rt150,938.4
bikaner_idx-eco,bench_backpressure_in_flight,116
bikaner_idx-eco,bench_cold_lookups_per_kcycle,959.5
bikaner_idx-eco,bench_commit_held_seen,2248
bikaner_idx-eco,bench_core_reset_first_result_cycles,209
bikaner_idx-eco,bench_cycles,55792
bikaner_idx-eco,bench_dropped_bursts,53
bikaner_idx-eco,bench_dropped_queries,463
bikaner_idx-eco,bench_fetch_error_results,268
bikaner_idx-eco,bench_fetch_id_bound_per_kcycle_rt150,1005
bikaner_idx-eco,bench_fetch_ids_busy_mean,5.07
bikaner_idx-eco,bench_fetch_ids_busy_mean_rt150,6.33
bikaner_idx-eco,bench_flood_fetch_bursts,563
bikaner_idx-eco,bench_flood_lookups_per_kcycle,58.2
bikaner_idx-eco,bench_full_loop_commit_cycles,16
bikaner_idx-eco,bench_fullkey_visits_per_kvisit,16.94
bikaner_idx-eco,bench_grant_order_cases,29
bikaner_idx-eco,bench_hashed_admitted_per_kcycle,999
bikaner_idx-eco,bench_hashed_latency_max_cycles,49
bikaner_idx-eco,bench_hashed_latency_median_cycles,48
bikaner_idx-eco,bench_hashed_latency_p99_cycles,49
bikaner_idx-eco,bench_hashed_results_over_26,2988
bikaner_idx-eco,bench_held_refetch_cases,8
bikaner_idx-eco,bench_in_flight_max,385
bikaner_idx-eco,bench_in_flight_max_rt150,385
bikaner_idx-eco,bench_latency_cycles,25
bikaner_idx-eco,bench_loaded_latency_max_cycles,414
bikaner_idx-eco,bench_loaded_latency_max_cycles_rt150,528
bikaner_idx-eco,bench_loaded_latency_median_cycles,378
bikaner_idx-eco,bench_loaded_latency_median_cycles_rt150,403
bikaner_idx-eco,bench_loaded_latency_p99_cycles,408
bikaner_idx-eco,bench_loaded_latency_p99_cycles_rt150,528
bikaner_idx-eco,bench_lookups_per_kcycle,995.6
bikaner_idx-eco,bench_lookups_per_kcycle_rt150,881.5
bikaner_idx-eco,bench_park_full_stall_cycles,400
bikaner_idx-eco,bench_park_full_taken,65
bikaner_idx-eco,bench_protocol_restarts,50
bikaner_idx-eco,bench_restarts,723
bikaner_idx-eco,bench_seven_latency_cycles,36
bikaner_idx-eco,bench_seven_latency_max_cycles,36
bikaner_idx-eco,bench_steady_from_ns,19419
bikaner_idx-eco,bench_steady_to_ns,51560
bikaner_idx-eco,bench_window_in_flight_max,385
bikaner_idx-eco,bench_window_wraps_full,5
bikaner_idx-eco,cell_area_um2,6584.52
bikaner_idx-eco,core_area_um2,108505
bikaner_idx-eco,die_area_um2,109973
bikaner_idx-eco,eco_cells_changed,559
bikaner_idx-eco,excepted_endpoints,22
bikaner_idx-eco,exceptions,7
bikaner_idx-eco,hold_slack_ns,0.010797
bikaner_idx-eco,max_delays_ns,1.1
bikaner_idx-eco,period_ns,1
bikaner_idx-eco,power_mw,148.261
bikaner_idx-eco,setup_slack_ns,0.045905
bikaner_idx-eco,synth_cells,34044
bikaner_idx-eco,timed_endpoints,40360
bikaner_idx-eco,wire_length_um,617400
idx_lane,bench_admitted_per_kcycle,995.8
idx_lane,bench_admitted_per_kcycle_rt150,938.4
idx_lane,bench_backpressure_in_flight,116
idx_lane,bench_cold_lookups_per_kcycle,959.5
idx_lane,bench_commit_held_seen,2248
idx_lane,bench_core_reset_first_result_cycles,209
idx_lane,bench_cycles,55792
idx_lane,bench_dropped_bursts,53
idx_lane,bench_dropped_queries,463
idx_lane,bench_fetch_error_results,268
idx_lane,bench_fetch_id_bound_per_kcycle_rt150,1005
idx_lane,bench_fetch_ids_busy_mean,5.07
idx_lane,bench_fetch_ids_busy_mean_rt150,6.33
idx_lane,bench_flood_fetch_bursts,563
idx_lane,bench_flood_lookups_per_kcycle,58.2
idx_lane,bench_full_loop_commit_cycles,16
idx_lane,bench_fullkey_visits_per_kvisit,16.94
idx_lane,bench_in_flight_max,385
idx_lane,bench_in_flight_max_rt150,385
idx_lane,bench_latency_cycles,25
idx_lane,bench_loaded_latency_max_cycles,414
idx_lane,bench_loaded_latency_max_cycles_rt150,528
idx_lane,bench_loaded_latency_median_cycles,378
idx_lane,bench_loaded_latency_median_cycles_rt150,403
idx_lane,bench_loaded_latency_p99_cycles,408
idx_lane,bench_loaded_latency_p99_cycles_rt150,528
idx_lane,bench_lookups_per_kcycle,995.6
idx_lane,bench_lookups_per_kcycle_rt150,881.5
idx_lane,bench_protocol_restarts,50
idx_lane,bench_restarts,723
idx_lane,bench_seven_latency_cycles,36
idx_lane,bench_seven_latency_max_cycles,36
idx_lane,bench_steady_from_ns,19419
idx_lane,bench_steady_to_ns,51560
idx_lane,cell_area_um2,4013.42
idx_lane,core_area_um2,15515.5
idx_lane,die_area_um2,16074.9
idx_lane,excepted_endpoints,0
idx_lane,exceptions,2
idx_lane,hold_slack_ns,0.014957
idx_lane,period_ns,1
idx_lane,power_mw,28.0001
idx_lane,setup_slack_ns,0.065147
idx_lane,synth_cells,21080
idx_lane,timed_endpoints,25652
idx_lane,wire_length_um,230591

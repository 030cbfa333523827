name,figure,value
chapala_tm,bench_cycles,15957
chapala_tm,bench_decisions_per_cycle,1
chapala_tm,bench_decisions_per_cycle_burst,0.876
chapala_tm,bench_decisions_per_cycle_enqueue,0.706
chapala_tm,bench_decisions_per_cycle_enqueue_lower_class_4,0.592
chapala_tm,bench_decisions_per_cycle_enqueue_lower_class_6,0.664
chapala_tm,bench_decisions_per_cycle_enqueue_lower_class_8,0.7
chapala_tm,bench_decisions_per_cycle_enqueue_other_tcont,0.723
chapala_tm,bench_decisions_per_cycle_enqueue_other_tcont_gpon,0.723
chapala_tm,bench_decisions_per_cycle_enqueue_same_queue,0.747
chapala_tm,bench_decisions_per_cycle_one_bank,0.513
chapala_tm,bench_decisions_per_cycle_one_bank_gpon,0.513
chapala_tm,bench_decisions_per_cycle_plain,1
chapala_tm,bench_enqueue_cycles_eight_queues,5
chapala_tm,bench_enqueue_cycles_eight_queues_gpon,5
chapala_tm,bench_enqueue_cycles_eight_queues_loaded,3.997
chapala_tm,bench_enqueue_cycles_one_queue,5
chapala_tm,bench_enqueue_cycles_one_queue_loaded,4
chapala_tm,bench_load_spacing_burst_gpon_within_bound_from_cycles,130
chapala_tm,bench_load_spacing_burst_gpon_worst_cycles,9
chapala_tm,bench_load_spacing_burst_within_bound_from_cycles,130
chapala_tm,bench_load_spacing_burst_worst_cycles,9
chapala_tm,bench_load_spacing_close_gpon_within_bound_from_cycles,35
chapala_tm,bench_load_spacing_close_gpon_worst_cycles,6
chapala_tm,bench_load_spacing_close_within_bound_from_cycles,36
chapala_tm,bench_load_spacing_close_worst_cycles,6
chapala_tm,bench_load_spacing_gpon_within_bound_from_cycles,56
chapala_tm,bench_load_spacing_gpon_worst_cycles,6
chapala_tm,bench_load_spacing_stream_gpon_within_bound_from_cycles,56
chapala_tm,bench_load_spacing_stream_gpon_worst_cycles,6
chapala_tm,bench_load_spacing_stream_within_bound_from_cycles,56
chapala_tm,bench_load_spacing_stream_worst_cycles,6
chapala_tm,bench_load_spacing_within_bound_from_cycles,56
chapala_tm,bench_load_spacing_worst_cycles,7
chapala_tm,bench_output_ahead_decisions,6
chapala_tm,bench_output_ahead_decisions_gpon,6
chapala_tm,bench_output_ahead_successor_2,4
chapala_tm,bench_output_ahead_successor_2_gpon,4
chapala_tm,bench_output_ahead_successor_3,3
chapala_tm,bench_output_ahead_successor_3_gpon,3
chapala_tm,bench_output_ahead_successor_4,2
chapala_tm,bench_output_ahead_successor_4_gpon,2
chapala_tm,bench_output_ahead_successor_5,0
chapala_tm,bench_output_ahead_successor_5_gpon,0
chapala_tm,bench_reg_after_core_reset_first_cycle,4
chapala_tm,bench_reg_after_core_reset_first_cycle_gpon,4
chapala_tm,bench_start_latency_carried_10_cycles,14
chapala_tm,bench_start_latency_carried_11_cycles,13
chapala_tm,bench_start_latency_carried_12_cycles,12
chapala_tm,bench_start_latency_carried_13_cycles,10
chapala_tm,bench_start_latency_carried_14_cycles,10
chapala_tm,bench_start_latency_carried_15_cycles,9
chapala_tm,bench_start_latency_carried_16_cycles,8
chapala_tm,bench_start_latency_carried_17_cycles,7
chapala_tm,bench_start_latency_carried_18_cycles,7
chapala_tm,bench_start_latency_carried_19_cycles,7
chapala_tm,bench_start_latency_carried_1_cycles,21
chapala_tm,bench_start_latency_carried_20_cycles,7
chapala_tm,bench_start_latency_carried_21_cycles,7
chapala_tm,bench_start_latency_carried_22_cycles,7
chapala_tm,bench_start_latency_carried_23_cycles,7
chapala_tm,bench_start_latency_carried_24_cycles,7
chapala_tm,bench_start_latency_carried_2_cycles,21
chapala_tm,bench_start_latency_carried_3_cycles,21
chapala_tm,bench_start_latency_carried_4_cycles,20
chapala_tm,bench_start_latency_carried_5_cycles,19
chapala_tm,bench_start_latency_carried_6_cycles,18
chapala_tm,bench_start_latency_carried_7_cycles,17
chapala_tm,bench_start_latency_carried_8_cycles,15
chapala_tm,bench_start_latency_carried_9_cycles,15
chapala_tm,bench_start_latency_carried_cycles,7
chapala_tm,bench_start_latency_chase_load_0_cycles,7
chapala_tm,bench_start_latency_chase_load_1_cycles,6
chapala_tm,bench_start_latency_chase_load_2_cycles,6
chapala_tm,bench_start_latency_chase_load_3_cycles,7
chapala_tm,bench_start_latency_chase_load_4_cycles,7
chapala_tm,bench_start_latency_chase_load_5_cycles,6
chapala_tm,bench_start_latency_cycles,7
chapala_tm,bench_start_latency_late_copy_26_cycles,13
chapala_tm,bench_start_latency_late_copy_27_cycles,11
chapala_tm,bench_start_latency_late_copy_28_cycles,11
chapala_tm,bench_start_latency_late_copy_29_cycles,10
chapala_tm,bench_start_latency_late_copy_30_cycles,9
chapala_tm,bench_start_latency_late_copy_31_cycles,7
chapala_tm,bench_start_latency_late_copy_32_cycles,7
chapala_tm,bench_start_latency_late_copy_33_cycles,7
chapala_tm,bench_start_latency_late_copy_cycles,0
chapala_tm,bench_start_latency_successor_15_cycles,6
chapala_tm,bench_start_latency_successor_16_cycles,6
chapala_tm,bench_start_latency_successor_1_cycles,19
chapala_tm,bench_start_latency_successor_2_cycles,18
chapala_tm,bench_start_latency_successor_3_cycles,17
chapala_tm,bench_start_latency_successor_4_cycles,16
chapala_tm,bench_start_latency_successor_cycles,6
chapala_tm,bench_upstream_mbps,57573.2
chapala_tm,bench_upstream_mbps_one_bank_64_bytes,36404.6
chapala_tm,bench_upstream_mbps_one_bank_64_bytes_held,36558.8
chapala_tm,bench_upstream_mbps_one_bank_min_frames,9896.64
chapala_tm,bench_upstream_mbps_one_bank_min_frames_held,9937.82
chapala_tm,cell_area_um2,2.96556e+06
chapala_tm,core_area_um2,6.44159e+06
chapala_tm,die_area_um2,6.76e+06
chapala_tm,excepted_endpoints,83576
chapala_tm,exceptions,16
chapala_tm,hold_slack_ns,0.106441
chapala_tm,max_delays_ns,6.43
chapala_tm,period_ns,6.43
chapala_tm,power_mw,203.088
chapala_tm,setup_slack_ns,0.084599
chapala_tm,synth_cells,133553
chapala_tm,timed_endpoints,251788
chapala_tm,wire_length_um,1.09933e+07

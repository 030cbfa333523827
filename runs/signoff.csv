name,figure,value
chapala_tm,bench_cycles,14307
chapala_tm,bench_decisions_per_cycle,1
chapala_tm,bench_decisions_per_cycle_burst,0.876
chapala_tm,bench_decisions_per_cycle_enqueue,0.697
chapala_tm,bench_decisions_per_cycle_plain,1
chapala_tm,bench_start_latency_carried_10_cycles,13
chapala_tm,bench_start_latency_carried_11_cycles,12
chapala_tm,bench_start_latency_carried_12_cycles,11
chapala_tm,bench_start_latency_carried_13_cycles,11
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
chapala_tm,bench_start_latency_carried_3_cycles,20
chapala_tm,bench_start_latency_carried_4_cycles,19
chapala_tm,bench_start_latency_carried_5_cycles,18
chapala_tm,bench_start_latency_carried_6_cycles,17
chapala_tm,bench_start_latency_carried_7_cycles,16
chapala_tm,bench_start_latency_carried_8_cycles,15
chapala_tm,bench_start_latency_carried_9_cycles,14
chapala_tm,bench_start_latency_carried_cycles,7
chapala_tm,bench_start_latency_chase_load_0_cycles,7
chapala_tm,bench_start_latency_chase_load_1_cycles,7
chapala_tm,bench_start_latency_chase_load_2_cycles,7
chapala_tm,bench_start_latency_chase_load_3_cycles,6
chapala_tm,bench_start_latency_chase_load_4_cycles,6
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
chapala_tm,bench_upstream_mbps,56776.8
chapala_tm,cell_area_um2,2.94428e+06
chapala_tm,core_area_um2,6.44159e+06
chapala_tm,die_area_um2,6.76e+06
chapala_tm,excepted_endpoints,83600
chapala_tm,exceptions,16
chapala_tm,hold_slack_ns,0.107847
chapala_tm,max_delays_ns,6.43
chapala_tm,period_ns,6.43
chapala_tm,power_mw,202.421
chapala_tm,setup_slack_ns,0.057027
chapala_tm,synth_cells,133694
chapala_tm,timed_endpoints,251860
chapala_tm,wire_length_um,1.14711e+07

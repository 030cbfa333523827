name,figure,value
chapala_tm,bench_cycles,14307
chapala_tm,bench_decisions_per_cycle,1
chapala_tm,bench_start_latency_cycles,7
chapala_tm,bench_upstream_mbps,56776.8
chapala_tm,cell_area_um2,2.76318e+06
chapala_tm,core_area_um2,6.44159e+06
chapala_tm,die_area_um2,6.76e+06
chapala_tm,excepted_endpoints,42112
chapala_tm,exceptions,14
chapala_tm,hold_slack_ns,0.019608
chapala_tm,max_delays_ns,6.43
chapala_tm,period_ns,6.43
chapala_tm,power_mw,170.719
chapala_tm,setup_slack_ns,0.254026
chapala_tm,synth_cells,133297
chapala_tm,timed_endpoints,188791
chapala_tm,wire_length_um,1.11962e+07

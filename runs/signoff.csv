name,figure,value
lre,bench_capture_lines_per_cycle,1
lre,bench_tx_lines_per_10_cycles,4
lre,bench_workload_window_end_ns,11226.5
lre,bench_workload_window_start_ns,4212.1
lre,cell_area_um2,9251.75
lre,core_area_um2,29945.4
lre,die_area_um2,33078.4
lre,excepted_endpoints,2492
lre,exceptions,57
lre,hold_slack_ns,0.007632
lre,max_delays_ns,25.0578
lre,period_ns,0.888889
lre,power_mw,60.3652
lre,setup_slack_ns,0.074309
lre,synth_cells,39862
lre,timed_endpoints,92517
lre,wire_length_um,493907
lre_1200,bench_capture_lines_per_cycle,1
lre_1200,bench_capture_lines_per_cycle_ack1000,1
lre_1200,bench_tx_lines_per_10_cycles,4
lre_1200,bench_tx_lines_per_10_cycles_ack1000,2.971
lre_1200,bench_workload_window_end_ns,11192
lre_1200,bench_workload_window_start_ns,4190.4
lre_1200,cell_area_um2,9251.75
lre_1200,core_area_um2,29945.4
lre_1200,die_area_um2,33078.4
lre_1200,excepted_endpoints,2492
lre_1200,exceptions,57
lre_1200,hold_slack_ns,0.007632
lre_1200,max_delays_ns,24.9467
lre_1200,period_ns,0.833333
lre_1200,power_mw,62.5432
lre_1200,setup_slack_ns,0.018753
lre_1200,synth_cells,39862
lre_1200,timed_endpoints,92517
lre_1200,wire_length_um,493907
lre_eco1,bench_capture_lines_per_cycle,1
lre_eco1,bench_tx_lines_per_10_cycles,4
lre_eco1,bench_workload_window_end_ns,11226.5
lre_eco1,bench_workload_window_start_ns,4212.1
lre_eco1,cell_area_um2,10024.2
lre_eco1,core_area_um2,29945.4
lre_eco1,die_area_um2,33078.4
lre_eco1,excepted_endpoints,2496
lre_eco1,exceptions,57
lre_eco1,hold_slack_ns,0.004282
lre_eco1,max_delays_ns,25.0578
lre_eco1,period_ns,0.888889
lre_eco1,power_mw,71.5299
lre_eco1,setup_slack_ns,0.025758
lre_eco1,synth_cells,44332
lre_eco1,timed_endpoints,90144
lre_eco1,wire_length_um,536970
lre_eco2,bench_capture_lines_per_cycle,1
lre_eco2,bench_tx_lines_per_10_cycles,4
lre_eco2,bench_workload_window_end_ns,11226.5
lre_eco2,bench_workload_window_start_ns,4212.1
lre_eco2,cell_area_um2,9014.55
lre_eco2,core_area_um2,29945.4
lre_eco2,die_area_um2,33078.4
lre_eco2,excepted_endpoints,2496
lre_eco2,exceptions,57
lre_eco2,hold_slack_ns,0.002884
lre_eco2,max_delays_ns,25.0578
lre_eco2,period_ns,0.888889
lre_eco2,power_mw,59.4222
lre_eco2,setup_slack_ns,0.079382
lre_eco2,synth_cells,39102
lre_eco2,timed_endpoints,90777
lre_eco2,wire_length_um,473757
lre_eco2_1200,bench_capture_lines_per_cycle,1
lre_eco2_1200,bench_capture_lines_per_cycle_ack1000,1
lre_eco2_1200,bench_tx_lines_per_10_cycles,4
lre_eco2_1200,bench_tx_lines_per_10_cycles_ack1000,2.971
lre_eco2_1200,bench_workload_window_end_ns,11192
lre_eco2_1200,bench_workload_window_start_ns,4190.4
lre_eco2_1200,cell_area_um2,9014.55
lre_eco2_1200,core_area_um2,29945.4
lre_eco2_1200,die_area_um2,33078.4
lre_eco2_1200,excepted_endpoints,2496
lre_eco2_1200,exceptions,57
lre_eco2_1200,hold_slack_ns,0.002884
lre_eco2_1200,max_delays_ns,24.9467
lre_eco2_1200,period_ns,0.833333
lre_eco2_1200,power_mw,61.537
lre_eco2_1200,setup_slack_ns,0.023826
lre_eco2_1200,synth_cells,39102
lre_eco2_1200,timed_endpoints,90777
lre_eco2_1200,wire_length_um,473757

name,figure,value
lre,bench_capture_lines_per_cycle,1
lre,bench_capture_lines_per_cycle_ack1000,1
lre,bench_tx_lines_per_10_cycles,4
lre,bench_tx_lines_per_10_cycles_ack1000,2.959
lre,bench_workload_window_end_ns,11226.5
lre,bench_workload_window_start_ns,4212.1
lre,cell_area_um2,9971.7
lre,core_area_um2,29945.4
lre,die_area_um2,33078.4
lre,excepted_endpoints,2492
lre,exceptions,57
lre,hold_slack_ns,0.004225
lre,max_delays_ns,25.0578
lre,period_ns,0.888889
lre,power_mw,71.5113
lre,setup_slack_ns,0.026837
lre,synth_cells,44627
lre,timed_endpoints,89931
lre,wire_length_um,525236

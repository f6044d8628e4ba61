name,figure,value
gsob_slice,bench_count_to_row_cycles,12
gsob_slice,bench_count_to_row_waves,17
gsob_slice,bench_cycles,19623
gsob_slice,bench_full_end_ns,13388
gsob_slice,bench_full_start_ns,2301
gsob_slice,bench_idle_end_ns,19613
gsob_slice,bench_idle_start_ns,17413
gsob_slice,bench_stream_idle_cycles,0
gsob_slice,cell_area_um2,3485.76
gsob_slice,core_area_um2,27784.2
gsob_slice,die_area_um2,28847.4
gsob_slice,excepted_endpoints,0
gsob_slice,exceptions,2
gsob_slice,hold_slack_ns,0.007189
gsob_slice,period_ns,1
gsob_slice,power_mw,52.7142
gsob_slice,setup_slack_ns,0.01334
gsob_slice,synth_cells,11233
gsob_slice,timed_endpoints,19435
gsob_slice,wire_length_um,256569
gsob_top,bench_count_to_row_cycles,12
gsob_top,bench_count_to_row_waves,17
gsob_top,bench_cycles,19623
gsob_top,bench_full_end_ns,13388
gsob_top,bench_full_start_ns,2301
gsob_top,bench_idle_end_ns,19613
gsob_top,bench_idle_start_ns,17413
gsob_top,bench_stream_idle_cycles,0
gsob_top,cell_area_um2,5429.74
gsob_top,core_area_um2,294638
gsob_top,die_area_um2,295886
gsob_top,excepted_endpoints,72
gsob_top,exceptions,8
gsob_top,hold_slack_ns,0.01018
gsob_top,max_delays_ns,3.5
gsob_top,period_ns,1
gsob_top,power_mw,431.101
gsob_top,setup_slack_ns,0.002398
gsob_top,synth_cells,19061
gsob_top,timed_endpoints,23360
gsob_top,wire_length_um,437715

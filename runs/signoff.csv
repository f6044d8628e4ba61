name,figure,value
gsob_slice,bench_count_to_row_cycles,12
gsob_slice,bench_count_to_row_waves,17
gsob_slice,bench_cycles,19623
gsob_slice,bench_full_end_ns,13388
gsob_slice,bench_full_start_ns,2301
gsob_slice,bench_idle_end_ns,19613
gsob_slice,bench_idle_start_ns,17413
gsob_slice,bench_stream_idle_cycles,0
gsob_slice,cell_area_um2,3365.76
gsob_slice,core_area_um2,27784.2
gsob_slice,die_area_um2,28847.4
gsob_slice,excepted_endpoints,0
gsob_slice,exceptions,2
gsob_slice,hold_slack_ns,0.007722
gsob_slice,period_ns,1
gsob_slice,power_mw,52.8484
gsob_slice,setup_slack_ns,0.011286
gsob_slice,synth_cells,11242
gsob_slice,timed_endpoints,19433
gsob_slice,wire_length_um,247703

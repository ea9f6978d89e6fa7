name,figure,value
docdec,bench_array_items_per_cycle,1
docdec,bench_bytes_per_cycle,63.96
docdec,bench_dense_bytes_per_cycle,37.36
docdec,bench_key_delay_byte,14
docdec,bench_key_delay_head,5
docdec,bench_lane1_item17_bytes_per_cycle,16.01
docdec,bench_lane2_item17_bytes_per_cycle,16.01
docdec,bench_window_end_ns,14910
docdec,bench_window_start_ns,4910
docdec,cell_area_um2,19686
docdec,core_area_um2,49431.1
docdec,die_area_um2,51426.1
docdec,excepted_endpoints,1572
docdec,exceptions,20
docdec,hold_slack_ns,0.005302
docdec,max_delays_ns,1
docdec,period_ns,1.25
docdec,power_mw,153.315
docdec,setup_slack_ns,0.020841
docdec,synth_cells,114595
docdec,timed_endpoints,93734
docdec,wire_length_um,905631

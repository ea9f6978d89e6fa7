name,figure,value
docdec,bench_array_items_per_cycle,1
docdec,bench_bytes_per_cycle,63.96
docdec,bench_dense_bytes_per_cycle,37.36
docdec,bench_key_delay_byte,14
docdec,bench_key_delay_head,5
docdec,bench_lane1_item17_bytes_per_cycle,16.01
docdec,bench_lane2_item17_bytes_per_cycle,16.01
docdec,bench_one_item_documents_per_cycle,1
docdec,bench_two_item_cycles_per_document,2
docdec,bench_window_end_ns,14910
docdec,bench_window_start_ns,4910
docdec,cell_area_um2,20539.9
docdec,core_area_um2,49431.1
docdec,die_area_um2,51426.1
docdec,excepted_endpoints,1596
docdec,exceptions,20
docdec,hold_slack_ns,0.005017
docdec,max_delays_ns,1
docdec,period_ns,1.25
docdec,power_mw,153.968
docdec,setup_slack_ns,0.015827
docdec,synth_cells,120751
docdec,timed_endpoints,96902
docdec,wire_length_um,955144

name,figure,value
isq_slice,bench_issue_latency,7
isq_slice,bench_ops_per_cycle,6.0019
isq_slice,bench_window_end_ns,2571.32
isq_slice,bench_window_start_ns,101.725
isq_slice,cell_area_um2,4838.3
isq_slice,core_area_um2,8673.35
isq_slice,die_area_um2,9092.32
isq_slice,excepted_endpoints,0
isq_slice,exceptions,4
isq_slice,hold_slack_ns,0.00895
isq_slice,period_ns,1.176
isq_slice,power_mw,13.916
isq_slice,setup_slack_ns,0.002822
isq_slice,slice_aspect,1.6092
isq_slice,synth_cells,27220
isq_slice,timed_endpoints,11564
isq_slice,wire_length_um,273891
isq_top,bench_issue_latency,7
isq_top,bench_ops_per_cycle,6.0019
isq_top,bench_window_end_ns,2571.32
isq_top,bench_window_start_ns,101.725
isq_top,cell_area_um2,4213.04
isq_top,core_area_um2,93626.7
isq_top,die_area_um2,94329.3
isq_top,excepted_endpoints,1270
isq_top,exceptions,21
isq_top,hold_slack_ns,0.00549
isq_top,max_delays_ns,11.176
isq_top,period_ns,1.176
isq_top,power_mw,133.649
isq_top,setup_slack_ns,0.010133
isq_top,synth_cells,21697
isq_top,timed_endpoints,16793
isq_top,wire_length_um,529947

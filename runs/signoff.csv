name,figure,value
gcr_lane,bench_lane_bytes_per_cycle,0.2536
gcr_lane,bench_stored_lane_bytes_per_cycle,0.2854
gcr_lane,cell_area_um2,5738.34
gcr_lane,core_area_um2,22384.8
gcr_lane,die_area_um2,23097.2
gcr_lane,excepted_endpoints,17462
gcr_lane,exceptions,19
gcr_lane,hold_slack_ns,0.013581
gcr_lane,max_delays_ns,8.54
gcr_lane,period_ns,0.7407
gcr_lane,power_mw,133.136
gcr_lane,setup_slack_ns,0.024277
gcr_lane,synth_cells,28869
gcr_lane,timed_endpoints,28745
gcr_lane,wire_length_um,326423
gcr_top,bench_input_bytes_per_cycle,1.0128
gcr_top,bench_lane_bytes_per_cycle,0.252
gcr_top,cell_area_um2,11339.3
gcr_top,core_area_um2,198990
gcr_top,die_area_um2,209066
gcr_top,excepted_endpoints,29612
gcr_top,exceptions,24
gcr_top,hold_slack_ns,0.013708
gcr_top,max_delays_ns,5.74
gcr_top,period_ns,0.7407
gcr_top,power_mw,651.385
gcr_top,setup_slack_ns,0
gcr_top,synth_cells,50309
gcr_top,timed_endpoints,47381
gcr_top,wire_length_um,1.18268e+06
gcr_top-eco1,bench_input_bytes_per_cycle,1.0128
gcr_top-eco1,bench_lane_bytes_per_cycle,0.252
gcr_top-eco1,cell_area_um2,11364.8
gcr_top-eco1,core_area_um2,198990
gcr_top-eco1,die_area_um2,209066
gcr_top-eco1,excepted_endpoints,46407
gcr_top-eco1,exceptions,24
gcr_top-eco1,hold_slack_ns,0.010832
gcr_top-eco1,max_delays_ns,5.74
gcr_top-eco1,period_ns,0.7407
gcr_top-eco1,power_mw,651.928
gcr_top-eco1,setup_slack_ns,0
gcr_top-eco1,synth_cells,50284
gcr_top-eco1,timed_endpoints,46590
gcr_top-eco1,wire_length_um,1.19007e+06

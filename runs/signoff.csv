name,figure,value
gcr_lane,bench_lane_bytes_per_cycle,0.2536
gcr_lane,bench_stored_lane_bytes_per_cycle,0.2854
gcr_lane,cell_area_um2,5847.66
gcr_lane,core_area_um2,23956.1
gcr_lane,die_area_um2,24679.2
gcr_lane,excepted_endpoints,28869
gcr_lane,exceptions,14
gcr_lane,hold_slack_ns,0.014465
gcr_lane,max_delays_ns,8.54
gcr_lane,period_ns,0.7407
gcr_lane,power_mw,132.98
gcr_lane,setup_slack_ns,0.021789
gcr_lane,synth_cells,28201
gcr_lane,timed_endpoints,37087
gcr_lane,wire_length_um,322139
gcr_top,bench_input_bytes_per_cycle,1.0128
gcr_top,bench_lane_bytes_per_cycle,0.252
gcr_top,cell_area_um2,11687.9
gcr_top,core_area_um2,198990
gcr_top,die_area_um2,209066
gcr_top,excepted_endpoints,14668
gcr_top,exceptions,19
gcr_top,hold_slack_ns,0.009515
gcr_top,max_delays_ns,5.74
gcr_top,period_ns,0.7407
gcr_top,power_mw,650.618
gcr_top,setup_slack_ns,-0.004185
gcr_top,synth_cells,47108
gcr_top,timed_endpoints,59898
gcr_top,wire_length_um,1.15986e+06

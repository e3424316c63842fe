name,figure,value
swf,bench_camera_cycles_per_window,543.21
swf,bench_camera_round_trip_cycles,275
swf,bench_cycles_per_window,320
swf,bench_lookahead_occupancy,3
swf,cell_area_um2,11345.6
swf,core_area_um2,39579.9
swf,die_area_um2,41358.9
swf,die_aspect,1.5
swf,excepted_endpoints,10470
swf,exceptions,8
swf,hold_slack_ns,0.008211
swf,max_delays_ns,10.909
swf,period_ns,0.909
swf,power_mw,119.162
swf,setup_slack_ns,0.038425
swf,synth_cells,44084
swf,timed_endpoints,83194
swf,wire_length_um,575619
swf_eco,bench_camera_cycles_per_window,453.23
swf_eco,bench_camera_round_trip_cycles,275
swf_eco,bench_cycles_per_window,320
swf_eco,bench_lookahead_occupancy,6
swf_eco,cell_area_um2,11606.3
swf_eco,core_area_um2,39579.9
swf_eco,die_area_um2,41358.9
swf_eco,die_aspect,1.5
swf_eco,excepted_endpoints,10512
swf_eco,exceptions,8
swf_eco,hold_slack_ns,0.007914
swf_eco,max_delays_ns,10.909
swf_eco,period_ns,0.909
swf_eco,power_mw,119.344
swf_eco,setup_slack_ns,0.034425
swf_eco,synth_cells,45313
swf_eco,timed_endpoints,84562
swf_eco,wire_length_um,595450
swf_metal,bench_camera_cycles_per_window,453.23
swf_metal,bench_camera_round_trip_cycles,275
swf_metal,bench_cycles_per_window,320
swf_metal,bench_lookahead_occupancy,6
swf_metal,cell_area_um2,11606.3
swf_metal,core_area_um2,39579.9
swf_metal,die_area_um2,41358.9
swf_metal,die_aspect,1.5
swf_metal,excepted_endpoints,10512
swf_metal,exceptions,8
swf_metal,hold_slack_ns,0.007914
swf_metal,max_delays_ns,10.909
swf_metal,period_ns,0.909
swf_metal,power_mw,119.343
swf_metal,setup_slack_ns,0.03442
swf_metal,synth_cells,45304
swf_metal,timed_endpoints,84562
swf_metal,wire_length_um,595663

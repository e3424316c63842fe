name,figure,value
swf,bench_camera_cycles_per_window,512.81
swf,bench_camera_round_trip_cycles,275
swf,bench_cycles_per_window,320
swf,bench_lookahead_occupancy,3
swf,cell_area_um2,11425.3
swf,core_area_um2,39579.9
swf,die_area_um2,41358.9
swf,die_aspect,1.5
swf,excepted_endpoints,10626
swf,exceptions,8
swf,hold_slack_ns,0.004111
swf,max_delays_ns,10.909
swf,period_ns,0.909
swf,power_mw,119.73
swf,setup_slack_ns,0.036678
swf,synth_cells,45074
swf,timed_endpoints,84142
swf,wire_length_um,592236
swf_eco,bench_camera_cycles_per_window,512.87
swf_eco,bench_camera_round_trip_cycles,275
swf_eco,bench_cycles_per_window,320
swf_eco,bench_lookahead_occupancy,6
swf_eco,cell_area_um2,11681.7
swf_eco,core_area_um2,39579.9
swf_eco,die_area_um2,41358.9
swf_eco,die_aspect,1.5
swf_eco,excepted_endpoints,10668
swf_eco,exceptions,8
swf_eco,hold_slack_ns,0.004113
swf_eco,max_delays_ns,10.909
swf_eco,period_ns,0.909
swf_eco,power_mw,119.907
swf_eco,setup_slack_ns,0.036438
swf_eco,synth_cells,46365
swf_eco,timed_endpoints,85510
swf_eco,wire_length_um,611429
swf_metal,bench_camera_cycles_per_window,512.87
swf_metal,bench_camera_round_trip_cycles,275
swf_metal,bench_cycles_per_window,320
swf_metal,bench_lookahead_occupancy,6
swf_metal,cell_area_um2,11681.7
swf_metal,core_area_um2,39579.9
swf_metal,die_area_um2,41358.9
swf_metal,die_aspect,1.5
swf_metal,excepted_endpoints,10668
swf_metal,exceptions,8
swf_metal,hold_slack_ns,0.004132
swf_metal,max_delays_ns,10.909
swf_metal,period_ns,0.909
swf_metal,power_mw,119.907
swf_metal,setup_slack_ns,0.036438
swf_metal,synth_cells,46378
swf_metal,timed_endpoints,85510
swf_metal,wire_length_um,611679

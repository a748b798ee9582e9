name,figure,value
rast_lane,bench_latency_cycles,47
rast_lane,cell_area_um2,4667.38
rast_lane,core_area_um2,7399.64
rast_lane,die_area_um2,7877.4
rast_lane,excepted_endpoints,0
rast_lane,exceptions,2
rast_lane,hold_slack_ns,0.005066
rast_lane,period_ns,0.943
rast_lane,power_mw,15.3693
rast_lane,setup_slack_ns,0.016802
rast_lane,synth_cells,24812
rast_lane,timed_endpoints,25644
rast_lane,wire_length_um,186788

name,figure,value
fanon_rast,bench_results_per_cycle,1.959
fanon_rast,cell_area_um2,6022.02
fanon_rast,core_area_um2,147358
fanon_rast,die_area_um2,152215
fanon_rast,excepted_endpoints,531
fanon_rast,exceptions,16
fanon_rast,hold_slack_ns,0.015
fanon_rast,max_delays_ns,10.022
fanon_rast,period_ns,0.943
fanon_rast,power_mw,288.439
fanon_rast,setup_slack_ns,0.024635
fanon_rast,synth_cells,29113
fanon_rast,timed_endpoints,39147
fanon_rast,wire_length_um,354420
fanon_rast_1200,bench_results_per_cycle,1.959
fanon_rast_1200,cell_area_um2,6186.75
fanon_rast_1200,core_area_um2,153704
fanon_rast_1200,die_area_um2,158639
fanon_rast_1200,excepted_endpoints,533
fanon_rast_1200,exceptions,16
fanon_rast_1200,hold_slack_ns,0.01578
fanon_rast_1200,max_delays_ns,9.582
fanon_rast_1200,period_ns,0.833
fanon_rast_1200,power_mw,329.832
fanon_rast_1200,setup_slack_ns,0.021704
fanon_rast_1200,synth_cells,30133
fanon_rast_1200,timed_endpoints,39151
fanon_rast_1200,wire_length_um,366901
rast_lane,bench_latency_cycles,47
rast_lane,cell_area_um2,4606.99
rast_lane,core_area_um2,7399.64
rast_lane,die_area_um2,7877.4
rast_lane,excepted_endpoints,0
rast_lane,exceptions,2
rast_lane,hold_slack_ns,0.007029
rast_lane,period_ns,0.943
rast_lane,power_mw,13.5842
rast_lane,setup_slack_ns,0.025103
rast_lane,synth_cells,24637
rast_lane,timed_endpoints,25660
rast_lane,wire_length_um,168115
rast_lane_1200,bench_latency_cycles,47
rast_lane_1200,cell_area_um2,4711.1
rast_lane_1200,core_area_um2,7752.36
rast_lane_1200,die_area_um2,8241.32
rast_lane_1200,excepted_endpoints,0
rast_lane_1200,exceptions,2
rast_lane_1200,hold_slack_ns,0.006399
rast_lane_1200,period_ns,0.833
rast_lane_1200,power_mw,15.6782
rast_lane_1200,setup_slack_ns,0.017414
rast_lane_1200,synth_cells,25695
rast_lane_1200,timed_endpoints,25660
rast_lane_1200,wire_length_um,173341

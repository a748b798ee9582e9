name,figure,value
fanon_rast,bench_results_per_cycle,1.959
fanon_rast,cell_area_um2,6042.04
fanon_rast,core_area_um2,147095
fanon_rast,die_area_um2,151945
fanon_rast,excepted_endpoints,572
fanon_rast,exceptions,16
fanon_rast,hold_slack_ns,0.01448
fanon_rast,max_delays_ns,10.022
fanon_rast,period_ns,0.943
fanon_rast,power_mw,300.24
fanon_rast,setup_slack_ns,0.018238
fanon_rast,synth_cells,29299
fanon_rast,timed_endpoints,39033
fanon_rast,wire_length_um,358690
rast_lane,bench_latency_cycles,47
rast_lane,cell_area_um2,4587.1
rast_lane,core_area_um2,7399.64
rast_lane,die_area_um2,7877.4
rast_lane,excepted_endpoints,0
rast_lane,exceptions,2
rast_lane,hold_slack_ns,0.005565
rast_lane,period_ns,0.943
rast_lane,power_mw,14.3377
rast_lane,setup_slack_ns,0.016828
rast_lane,synth_cells,24812
rast_lane,timed_endpoints,25644
rast_lane,wire_length_um,168440

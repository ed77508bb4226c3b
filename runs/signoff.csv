name,figure,value
jam_lane,bench_latency_cycles,50
jam_lane,bench_line_bits_per_cycle,20
jam_lane,cell_area_um2,10732.4
jam_lane,core_area_um2,70164.9
jam_lane,die_area_um2,72519.4
jam_lane,excepted_endpoints,5615
jam_lane,exceptions,20
jam_lane,hold_slack_ns,0.008035
jam_lane,max_delays_ns,0.888888
jam_lane,multicycles,3
jam_lane,period_ns,0.888888
jam_lane,power_mw,130.857
jam_lane,setup_slack_ns,0.063051
jam_lane,synth_cells,42531
jam_lane,timed_endpoints,73643
jam_lane,wire_length_um,821330
jam_lane_eco,bench_latency_cycles,50
jam_lane_eco,bench_line_bits_per_cycle,20
jam_lane_eco,cell_area_um2,10733.2
jam_lane_eco,core_area_um2,70164.9
jam_lane_eco,die_area_um2,72519.4
jam_lane_eco,excepted_endpoints,5615
jam_lane_eco,exceptions,20
jam_lane_eco,hold_slack_ns,0.004035
jam_lane_eco,max_delays_ns,0.888888
jam_lane_eco,multicycles,3
jam_lane_eco,period_ns,0.888888
jam_lane_eco,power_mw,130.857
jam_lane_eco,setup_slack_ns,0.068605
jam_lane_eco,synth_cells,42531
jam_lane_eco,timed_endpoints,73643
jam_lane_eco,wire_length_um,821285

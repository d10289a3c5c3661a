name,figure,value
chest,bench_lane_cycles,1117
chest,bench_ndp_cycles,6087
chest,cell_area_um2,16542.1
chest,core_area_um2,34574
chest,die_area_um2,36245.9
chest,excepted_endpoints,1866
chest,exceptions,11
chest,hold_slack_ns,0.008879
chest,max_delays_ns,0.709
chest,period_ns,0.709
chest,power_mw,58.1274
chest,setup_slack_ns,0.054526
chest,synth_cells,97065
chest,timed_endpoints,76990
chest,wire_length_um,666785
chest-eco,bench_lane_cycles,1117
chest-eco,bench_ndp_cycles,6087
chest-eco,cell_area_um2,15975.5
chest-eco,core_area_um2,34574
chest-eco,die_area_um2,36245.9
chest-eco,excepted_endpoints,1866
chest-eco,exceptions,11
chest-eco,hold_slack_ns,0.009931
chest-eco,max_delays_ns,0.709
chest-eco,period_ns,0.709
chest-eco,power_mw,80.0082
chest-eco,setup_slack_ns,0.007185
chest-eco,synth_cells,92469
chest-eco,timed_endpoints,72658
chest-eco,wire_length_um,631942
chest_1500,bench_lane_cycles,1117
chest_1500,bench_ndp_cycles,6087
chest_1500,cell_area_um2,16542.1
chest_1500,core_area_um2,34574
chest_1500,die_area_um2,36245.9
chest_1500,excepted_endpoints,1866
chest_1500,exceptions,11
chest_1500,hold_slack_ns,0.008879
chest_1500,max_delays_ns,0.666
chest_1500,period_ns,0.666
chest_1500,power_mw,60.1957
chest_1500,setup_slack_ns,0.011526
chest_1500,synth_cells,97065
chest_1500,timed_endpoints,76990
chest_1500,wire_length_um,666785

name,figure,value
chest,bench_lane_cycles,1117
chest,bench_ndp_cycles,6087
chest,cell_area_um2,15925.5
chest,core_area_um2,34574
chest,die_area_um2,36245.9
chest,excepted_endpoints,1864
chest,exceptions,11
chest,hold_slack_ns,0.009931
chest,max_delays_ns,0.709
chest,period_ns,0.709
chest,power_mw,79.9896
chest,setup_slack_ns,0.007185
chest,synth_cells,92373
chest,timed_endpoints,72630
chest,wire_length_um,624977

name,figure,value
chest,bench_lane_cycles,1117
chest,bench_ndp_cycles,6087
chest,cell_area_um2,18243.9
chest,core_area_um2,38626.6
chest,die_area_um2,40392.8
chest,excepted_endpoints,1864
chest,exceptions,11
chest,hold_slack_ns,0.009636
chest,max_delays_ns,0.709
chest,period_ns,0.709
chest,power_mw,78.0443
chest,setup_slack_ns,0.018135
chest,synth_cells,111247
chest,timed_endpoints,80794
chest,wire_length_um,724564

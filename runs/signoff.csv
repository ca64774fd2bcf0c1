name,figure,value
orust_lane,bench_cycles_per_flit,8
orust_lane,cell_area_um2,2086.88
orust_lane,core_area_um2,3462.28
orust_lane,die_area_um2,3736.5
orust_lane,excepted_endpoints,722
orust_lane,exceptions,48
orust_lane,hold_slack_ns,0.009936
orust_lane,max_delays_ns,0.6
orust_lane,period_ns,0.941
orust_lane,power_mw,5.41132
orust_lane,setup_slack_ns,0.017755
orust_lane,synth_cells,13026
orust_lane,timed_endpoints,10604
orust_lane,wire_length_um,70579.7

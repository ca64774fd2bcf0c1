name,figure,value
orust_lane,bench_cycles_per_flit,8
orust_lane,cell_area_um2,2206.36
orust_lane,core_area_um2,3589.25
orust_lane,die_area_um2,3868.48
orust_lane,excepted_endpoints,400
orust_lane,exceptions,48
orust_lane,hold_slack_ns,0.009494
orust_lane,max_delays_ns,0.6
orust_lane,period_ns,0.941
orust_lane,power_mw,5.76817
orust_lane,setup_slack_ns,0.022721
orust_lane,synth_cells,13372
orust_lane,timed_endpoints,11236
orust_lane,wire_length_um,71165.1
orust_pcs,bench_cycles_per_flit,8
orust_pcs,cell_area_um2,6674.05
orust_pcs,core_area_um2,37089.5
orust_pcs,die_area_um2,37927
orust_pcs,excepted_endpoints,324
orust_pcs,exceptions,24
orust_pcs,hold_slack_ns,0.007686
orust_pcs,max_delays_ns,0.6
orust_pcs,period_ns,0.941
orust_pcs,power_mw,69.0628
orust_pcs,setup_slack_ns,0.024395
orust_pcs,synth_cells,38118
orust_pcs,timed_endpoints,37664
orust_pcs,wire_length_um,387935

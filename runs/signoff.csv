name,figure,value
prudhoe_map,bench_core_blocks_per_kcycle,999
prudhoe_map,cell_area_um2,11905.8
prudhoe_map,core_area_um2,48540.9
prudhoe_map,die_area_um2,50939
prudhoe_map,excepted_endpoints,4366
prudhoe_map,exceptions,18
prudhoe_map,hold_slack_ns,0.004582
prudhoe_map,max_delays_ns,22.5162
prudhoe_map,period_ns,0.941176
prudhoe_map,power_mw,83.4052
prudhoe_map,setup_slack_ns,0.001156
prudhoe_map,synth_cells,72468
prudhoe_map,timed_endpoints,79673
prudhoe_map,wire_length_um,1.14834e+06

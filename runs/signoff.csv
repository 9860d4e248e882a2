name,figure,value
numazu_fse,bench_keys_per_kcycle,1000
numazu_fse,bench_latency_cycles,19
numazu_fse,bench_tree_levels,5
numazu_fse,cell_area_um2,6824.56
numazu_fse,core_area_um2,30934.8
numazu_fse,die_area_um2,32517.4
numazu_fse,excepted_endpoints,1070
numazu_fse,exceptions,14
numazu_fse,hold_slack_ns,0.009407
numazu_fse,latency_over_tree,9
numazu_fse,lookups_per_us,1060.45
numazu_fse,max_delays_ns,14.943
numazu_fse,outline_aspect,1.6
numazu_fse,period_ns,0.943
numazu_fse,power_mw,71.252
numazu_fse,setup_slack_ns,0.010857
numazu_fse,synth_cells,36792
numazu_fse,timed_endpoints,36568
numazu_fse,wire_length_um,604497

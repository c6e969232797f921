name,figure,value
fbd,bench_lanes,12
fbd,bench_latency_cycles,29
fbd,bench_tile_cycles,22.6667
fbd,cell_area_um2,12235
fbd,core_area_um2,28226.3
fbd,die_area_um2,29002
fbd,excepted_endpoints,43
fbd,exceptions,13
fbd,hold_slack_ns,0.000936
fbd,max_delays_ns,2.6664
fbd,period_ns,0.8888
fbd,power_mw,153.109
fbd,setup_slack_ns,0.018238
fbd,synth_cells,82072
fbd,tile_cycles_over_target,1
fbd,timed_endpoints,63510
fbd,wire_length_um,464444

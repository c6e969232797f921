name,figure,value
fbd,bench_lanes,12
fbd,bench_latency_cycles,30
fbd,bench_tile_cycles,22.6667
fbd,cell_area_um2,12218.6
fbd,core_area_um2,28226.3
fbd,die_area_um2,29002
fbd,excepted_endpoints,42
fbd,exceptions,12
fbd,hold_slack_ns,-0.105194
fbd,max_delays_ns,0.8888
fbd,period_ns,0.8888
fbd,power_mw,152.536
fbd,setup_slack_ns,-0.002048
fbd,synth_cells,82725
fbd,tile_cycles_over_target,1
fbd,timed_endpoints,63460
fbd,wire_length_um,463343

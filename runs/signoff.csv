name,figure,value
fbd,bench_lanes,12
fbd,bench_latency_cycles,29
fbd,bench_tile_cycles,22.6667
fbd,cell_area_um2,12057.2
fbd,core_area_um2,28226.3
fbd,die_area_um2,29002
fbd,excepted_endpoints,52
fbd,exceptions,16
fbd,hold_slack_ns,0.002364
fbd,max_delays_ns,3.4664
fbd,period_ns,0.8888
fbd,power_mw,152.283
fbd,setup_slack_ns,0.026555
fbd,synth_cells,82167
fbd,tile_cycles_over_target,1
fbd,timed_endpoints,63550
fbd,wire_length_um,454582
fbd-eco1,bench_lanes,12
fbd-eco1,bench_latency_cycles,29
fbd-eco1,bench_tile_cycles,22.6667
fbd-eco1,cell_area_um2,12198.6
fbd-eco1,core_area_um2,28226.3
fbd-eco1,die_area_um2,29002
fbd-eco1,eco_instances,1072
fbd-eco1,excepted_endpoints,52
fbd-eco1,exceptions,16
fbd-eco1,hold_slack_ns,0.00092
fbd-eco1,max_delays_ns,3.4664
fbd-eco1,period_ns,0.8888
fbd-eco1,power_mw,152.673
fbd-eco1,setup_slack_ns,0.012392
fbd-eco1,synth_cells,82847
fbd-eco1,tile_cycles_over_target,1
fbd-eco1,timed_endpoints,63750
fbd-eco1,wire_length_um,472354
fbd-eco2,bench_lanes,12
fbd-eco2,bench_latency_cycles,29
fbd-eco2,bench_tile_cycles,22.6667
fbd-eco2,cell_area_um2,12247.8
fbd-eco2,core_area_um2,28226.3
fbd-eco2,die_area_um2,29002
fbd-eco2,eco_instances,265
fbd-eco2,excepted_endpoints,56
fbd-eco2,exceptions,16
fbd-eco2,hold_slack_ns,0.00092
fbd-eco2,max_delays_ns,3.4664
fbd-eco2,period_ns,0.8888
fbd-eco2,power_mw,152.797
fbd-eco2,setup_slack_ns,0.011128
fbd-eco2,synth_cells,82098
fbd-eco2,tile_cycles_over_target,1
fbd-eco2,timed_endpoints,63805
fbd-eco2,wire_length_um,477400
fbd1200,bench_lanes,12
fbd1200,bench_latency_cycles,29
fbd1200,bench_tile_cycles,22.6667
fbd1200,cell_area_um2,12214.6
fbd1200,core_area_um2,28226.3
fbd1200,die_area_um2,29002
fbd1200,excepted_endpoints,47
fbd1200,exceptions,13
fbd1200,hold_slack_ns,0.002944
fbd1200,max_delays_ns,2.4999
fbd1200,period_ns,0.8333
fbd1200,power_mw,161.155
fbd1200,setup_slack_ns,0.011212
fbd1200,synth_cells,81739
fbd1200,tile_cycles_over_target,1
fbd1200,timed_endpoints,64383
fbd1200,wire_length_um,454286

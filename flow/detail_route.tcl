# the tree is built, so port budgets follow it
set ::clock_tree_built 1
source flow/load.tcl
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list \
  -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
detailed_route -output_drc $reports/5_2_route_drc.rpt {*}$route_args

# antenna repair, each round followed by a route of the changed nets
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -output_drc $reports/5_2_route_drc.rpt {*}$route_args
}
check_antennas -report_file $reports/5_2_route_antennas.txt
write_db $::env(OUTPUT)

# the tree is built, so port budgets follow it
set ::clock_tree_built 1
source flow/load.tcl
source flow/regions.tcl
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair against routed estimates, then route the changes again
# the margins cover the step from these estimates to extracted parasitics
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
join_regions
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
global_route -start_incremental
join_regions
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_antennas.rpt
check_placement -verbose
write_db $::env(OUTPUT)

estimate_parasitics -global_routing
source flow/reports.tcl
report_stage $reports 5_1_grt

# the tree is built, so port budgets follow it
set ::clock_tree_built 1
source flow/load.tcl
source flow/regions.tcl
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# shift mode, where the register domain runs from clk through the test clock mux
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# scan_en is held low in the functional constraints, so its tree is built here
repair_design
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
join_regions
detailed_placement
check_placement -verbose
write_db $::env(OUTPUT)

estimate_parasitics -placement
source flow/reports.tcl
report_stage $reports 4_2_shift

# Detailed route of an ECO on the routed database of the revision before it, then timing on the new
# extraction, for the record.
#
# ECO 1's first route kept the wires of the nets that the ECO left alone and routed the rest; it stopped in
# its second iteration with DRT-1231 on a base flop's scan enable pin that had lost its access point, with
# 804 violations left. Here every signal net is routed again along its guides, as the flow's route repair
# does; the guides of untouched nets are those of the revision before, so their wires follow the same paths.

# the tree is built, so port budgets follow it
set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco route: wires of $destroyed signal nets are routed again along their guides"

set route_args [list -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
detailed_route -output_drc $reports/6_3_route_drc.rpt {*}$route_args
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -output_drc $reports/6_3_route_drc.rpt {*}$route_args
}
check_antennas -report_file $reports/6_3_route_antennas.txt
check_placement -verbose
write_db $::env(OUTPUT)

# timing on the routed wires, extracted with the rules that sign-off uses
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/6_3_routed.spef
foreach corner $corner_names {
  read_spef -corner $corner $reports/6_3_routed.spef
}
source flow/reports.tcl
report_stage $reports 6_3_route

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

source eco/route_common.tcl
eco_route $reports
write_db $::env(OUTPUT)
eco_route_timing $reports

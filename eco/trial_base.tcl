# the tree is built, so port budgets follow it
set ::clock_tree_built 1
source flow/load.tcl
set folder $::env(OUTPUT)

# parasitics estimated from the global route, at both corners, in place of the sign-off extraction
file mkdir $folder/parasitics
estimate_parasitics -global_routing -spef_file $folder/parasitics/estimate.spef
foreach {corner kit_corner} {slow SS fast FF} {
  file rename -force $folder/parasitics/estimate_$corner.spef $folder/parasitics/$kit_corner.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# netlist without taps and fill, which have no signal pins, as the final stage writes it
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $folder/6_final.v

# The detailed route of an ECO stage and its timing on the new extraction, shared by eco/route.tcl (every
# signal net routed again) and eco/route_keep.py (the wires of untouched nets kept). The reports keep the
# names of the flow's first ECO route, 6_3_route.

# detailed route, then antenna repair and another route while check_antennas finds a violation, at most
# ANTENNA_ROUNDS times; an error of the router (DRT-1231 among them) reaches the caller
proc eco_route {reports} {
  set route_args [list -output_drc $reports/6_3_route_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
  detailed_route {*}$route_args
  for {set round 1} {$round <= $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route {*}$route_args
  }
  check_antennas -report_file $reports/6_3_route_antennas.txt
  check_placement -verbose
}

# timing on the routed wires, extracted with the rules that sign-off uses
proc eco_route_timing {reports} {
  define_process_corner -ext_model_index 0 rules
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $reports/6_3_routed.spef
  foreach corner $::corner_names {
    read_spef -corner $corner $reports/6_3_routed.spef
  }
  uplevel #0 source flow/reports.tcl
  report_stage $reports 6_3_route
}

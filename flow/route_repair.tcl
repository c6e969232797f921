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
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# parasitics extracted from the routed wires, with the rules that sign-off uses
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/5_3_routed.spef
foreach corner $corner_names {
  read_spef -corner $corner $reports/5_3_routed.spef
}
source flow/reports.tcl
report_stage $reports 5_3_extracted

# nothing to repair: the routed database goes on as it is
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [string trim [utl::teeStringEnd]]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "extracted: setup %.1f ps, hold %.1f ps" $setup $hold]
# extract_parasitics rewrites the wires of the database it runs on in fewer, shorter segments, which
# leaves spacing misses and wires that the GDS loses, so the routed database goes on as it was read
if {$setup >= 0 && $hold >= 0 && $electrical eq ""} {
  puts "route repair: nothing to repair"
  file copy -force $::env(INPUT) $::env(OUTPUT)
  # the copy keeps its input's time, which would leave the stage older than its stamp
  file mtime $::env(OUTPUT) [clock seconds]
  exit
}

# every cell's place and size before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# repair on the extracted parasitics; buffers stay, so shift hold keeps what it has
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -skip_buffer_removal -verbose
repair_timing -hold -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose

# only new and changed cells move in legalization
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 2] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
join_regions
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# the wires of every net on a new, moved or resized cell are routed again
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $rerouted [$net getName]]} {
      dict set rerouted [$net getName] 1
    }
  }
}
puts [format "route repair: %d cells new or resized, %d nets on them" [llength $changed] [dict size $rerouted]]
global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt

# In a session of its own the detailed router reads the kept wires of other nets as violations, more
# than a million of them, so every signal net is routed again along its guides.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set route_args [list -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
detailed_route -output_drc $reports/5_3_route_drc.rpt {*}$route_args
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -output_drc $reports/5_3_route_drc.rpt {*}$route_args
}
check_antennas -report_file $reports/5_3_route_antennas.txt
check_placement -verbose
write_db $::env(OUTPUT)

# timing on the new extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/5_3_repaired.spef
foreach corner $corner_names {
  read_spef -corner $corner $reports/5_3_repaired.spef
}
report_stage $reports 5_3_repair

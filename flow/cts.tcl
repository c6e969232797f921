source flow/load.tcl
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# macro clock pins
# The tree builder puts the SRAMs on a tree of their own and clocks them well ahead of the flops, so
# their clock pins leave the net here and join the nearest leaf of the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $::env(MACRO_CLOCK_PINS)} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets

# the net a tree net hangs from, up through the tree's own buffers
proc tree_root {net} {
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match $::env(CTS_BUFFER_NAMES) [$driver getName]]} {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
}

# leaf nets of the register tree: nets of tree buffers that reach flop clock pins, with their root
set leaves {}
foreach inst [$block getInsts] {
  if {![string match $::env(CTS_BUFFER_NAMES) [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach sink [$net getITerms] {
      if {[[[$sink getInst] getMaster] isSequential]} {
        lappend leaves [list $net [tree_root $net] {*}[$inst getLocation]]
        break
      }
    }
  }
}
foreach entry $macro_clocks {
  lassign $entry iterm root_net
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance {}
  # only leaves of the macro's own clock, never of a gated branch
  foreach leaf $leaves {
    lassign $leaf net root leaf_x leaf_y
    if {$root ne $root_net} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "no register tree leaf for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "macro clock %s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

utl::redirectFileBegin $reports/4_1_cts_tree.txt
report_clock_skew
report_clock_properties
utl::redirectFileEnd

source flow/regions.tcl
join_regions
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
join_regions
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(OUTPUT)

estimate_parasitics -placement
source flow/reports.tcl
report_stage $reports 4_1_cts
foreach corner $corner_names {
  report_checks -path_delay min_max -scenes $corner -format summary -digits 1 > $reports/4_1_cts_summary_$corner.txt
}

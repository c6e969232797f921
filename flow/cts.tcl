source flow/load.tcl
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# macro clock pins
# The tree builder puts the SRAMs on a tree of their own and clocks them well ahead of the flops, so
# their clock pins leave the net here. Each macro then gets a buffer of its own beside the nearest
# leaf buffer of the register tree, fed from that leaf's input, because its two clock pins load a
# leaf with about 50 fF and push the slew at the leaf's flops past the limit.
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
        lappend leaves [list $inst [tree_root $net] {*}[$inst getLocation]]
        break
      }
    }
  }
}
# macro clock pins grouped by macro
set macro_pins {}
foreach entry $macro_clocks {
  lassign $entry iterm root_net
  dict lappend macro_pins [[$iterm getInst] getName] $entry
}

set macro_buffer [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
dict for {macro entries} $macro_pins {
  lassign [lindex $entries 0] iterm root_net
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance {}
  # only leaves of the macro's own clock, never of a gated branch
  foreach leaf $leaves {
    lassign $leaf buffer root leaf_x leaf_y
    if {$root ne $root_net} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
      set best_x $leaf_x
      set best_y $leaf_y
    }
  }
  if {$best eq {}} {
    error "no register tree leaf for $macro"
  }

  set input_net NULL
  foreach pin [$best getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      set input_net [$pin getNet]
    }
  }
  set name [string map {\\ "" . _ [ _ ] _} $macro]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  $buffer setLocation $best_x $best_y
  $buffer setPlacementStatus PLACED
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $input_net
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  puts [format "macro clock %s on %s beside %s, %.1f um away" $macro [$buffer getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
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
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
# hold buffers keep the setup margin, or they take it back from the paths just repaired
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) -verbose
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

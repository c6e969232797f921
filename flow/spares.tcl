# Hook of global placement (HOOK_GLOBAL_PLACE): after the stage's script, named in STAGE_TCL, spare
# cells for changes in metal only. The core is cut into square bins of SPARE_BIN_UM; each bin that
# holds at least SPARE_MIN_CELLS placed cells gets one group at the centre of those cells, so that
# groups follow the logic: the front end in the west, the lane regions and the bank write path in the
# east. A group is one cell of each kind in SPARE_KINDS and a tie cell (SPARE_TIE) that holds every
# data input low. Gates and tie cells are dont_touch, so no repair takes or removes them. The spare
# flops are the block's scan flop with D tied low and SE on the scan enable, clocked from the core
# clock port: the tree builder clocks them and the scan stage puts them in a chain, so an ECO uses one
# by joining its D and QN in metal, and the flush tests it. A dont_touch flop stops the tree builder,
# so flops stay free.
source $::env(STAGE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round($::env(SPARE_BIN_UM) * $dbu)}]
set core [$block getCoreArea]
set scan_flop $::env(SCAN_FLOP)
set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
  error "spares: no net on the clock or the scan enable port"
}
set tie_master [$db findMaster [lindex $::env(SPARE_TIE) 0]]
if {$tie_master eq "NULL"} {
  error "spares: no tie cell [lindex $::env(SPARE_TIE) 0]"
}
if {[llength $::env(SPARE_KINDS)] == 0} {
  error "spares: SPARE_KINDS is empty"
}

# placed cells by bin, with the sums of their places
set bins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP} || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
  if {![dict exists $bins $key]} {
    dict set bins $key [list 0 0 0 {}]
  }
  lassign [dict get $bins $key] count sum_x sum_y units
  set unit [regsub -all {\[[0-9]+\]} [lindex [split [string map {\\ ""} [$inst getName]] "."] 0] ""]
  dict incr units $unit
  dict set bins $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}] $units]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group 0
set created 0
file mkdir $::env(BUILD_DIR)/reports
set listing [open $::env(BUILD_DIR)/reports/3_1_spares.txt w]
puts $listing "each group: [join $::env(SPARE_KINDS) { }] and [lindex $::env(SPARE_TIE) 0]"
puts $listing [format "%-9s %9s %9s %7s %s" group x_um y_um cells unit]
set groups {}
foreach key [lsort -dictionary [dict keys $bins]] {
  lassign [dict get $bins $key] count sum_x sum_y units
  if {$count < $::env(SPARE_MIN_CELLS)} {
    continue
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
  set prefix spare_[format %03d $group]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  set members [list $tie]
  set index 0
  foreach kind $::env(SPARE_KINDS) {
    set master [$db findMaster $kind]
    if {$master eq "NULL"} {
      error "spares: no cell $kind"
    }
    set short [string tolower [regsub {_ASAP7_75t_[A-Z]+$} $kind ""]]
    set inst [odb::dbInst_create $block $master ${prefix}_${index}_$short]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$kind eq $scan_flop && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$kind eq $scan_flop && $pin eq "SE"} {
        $iterm connect $enable_net
      } elseif {$kind eq $scan_flop && $pin eq "SI"} {
        # the scan stage stitches it
      } else {
        $iterm connect $tie_net
      }
    }
    lappend members $inst
    incr index
  }
  # a small block of cells at the centre, which legalization then spreads to free sites
  set slot 0
  foreach inst $members {
    set slot_x [expr {$x + ($slot % 4) * 4 * $site_width}]
    set slot_y [expr {$y + ($slot / 4) * $row_height}]
    $inst setLocation $slot_x $slot_y
    $inst setPlacementStatus PLACED
    incr slot
  }
  lappend groups [list $tie_net {*}$members]
  puts $listing [format "%-9s %9.2f %9.2f %7d %s" $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $count $unit]
  incr created [llength $members]
  incr group
}
close $listing
if {$group == 0} {
  error "spares: no bin holds $::env(SPARE_MIN_CELLS) cells"
}
# supplies first: global_connect skips a dont_touch cell
global_connect
foreach entry $groups {
  set members [lassign $entry tie_net]
  foreach inst $members {
    if {[[$inst getMaster] getName] ne $scan_flop} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
}
puts "spares: $group groups, $created cells"
write_db $::env(OUTPUT)

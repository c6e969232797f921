source flow/load.tcl

# scan flops
# every functional flop becomes its scan twin under the same name, with SE on scan_en; SI takes the
# flop's own output until the chains are stitched, so that it is a timed endpoint with a chain's load
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(FUNCTIONAL_FLOP)} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan flops: $swapped"

# outline
set dbu [$block getDbUnitsPerMicron]
set margin $::env(CORE_MARGIN)
if {$::env(DIE_AREA) eq ""} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set aspect $::env(ASPECT_RATIO)
  set core_area [expr {$area / ($::env(CORE_UTILIZATION) / 100.0)}]
  # die height h from (aspect * h - 2 * margin) * (h - 2 * margin) = core area, on whole rows
  set b [expr {-2.0 * $margin * ($aspect + 1)}]
  set c [expr {4.0 * $margin * $margin - $core_area}]
  set height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
  set row 0.27
  set height [expr {round($height / $row) * $row}]
  set die [list 0 0 [expr {$aspect * $height}] $height]
  puts [format "outline: cells and macros %.1f um2, die %.3f x %.3f um" $area [lindex $die 2] $height]
} else {
  set die $::env(DIE_AREA)
}
lassign $die x0 y0 x1 y1
initialize_floorplan -die_area $die \
  -core_area [list [expr {$x0 + $margin}] [expr {$y0 + $margin}] [expr {$x1 - $margin}] [expr {$y1 - $margin}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_db $::env(OUTPUT)

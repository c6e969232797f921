source flow/load.tcl
set block [ord::get_db_block]

# macros inside the core, on the manufacturing and routing grids, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    error "macro $name is not fixed"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        set tracks [$block findTrackGrid $layer]
        set pin_box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
          set positions [$tracks getGridY]
        } else {
          set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
          set positions [$tracks getGridX]
        }
        if {[lsearch -exact -integer -sorted $positions $centre] < 0} {
          error "macro $name pin [[$iterm getMTerm] getName] is off the [$layer getName] tracks"
        }
      }
    }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro $name overlaps [$other getName]"
    }
  }
}

# scan flops may be sized here, so only functional and falling-edge flops stay barred
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# synthesis buffers go, so that timing-driven placement sizes the nets afresh
remove_buffers
buffer_ports
# each timing-driven pass rebuffers every net, which takes about ten minutes at this size
set timing_driven {}
if {$::env(PLACE_TIMING_DRIVEN)} {
  set timing_driven [list -timing_driven -timing_driven_net_reweight_overflow $::env(PLACE_TIMING_DRIVEN_OVERFLOWS) \
    -keep_resize_below_overflow $::env(PLACE_KEEP_RESIZE_BELOW_OVERFLOW)]
}
global_placement -density $::env(PLACE_DENSITY) {*}$timing_driven

# every supply pin on its net and every net on the grid
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(OUTPUT)

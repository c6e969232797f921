# Hook of a stage with hold repair (HOOK_CTS, HOOK_SHIFT_HOLD, HOOK_GLOBAL_ROUTE, HOOK_ROUTE_REPAIR):
# the stage's script, named in STAGE_TCL, runs with the kit's hold cells (HOLD_CELLS) free for its
# hold repairs only. The dont-use list (*xp*) bars them, so that setup and design repairs never take a
# delay cell, and a repair of hold alone selects the buffer of the most hold delay per area.
if {$::env(HOLD_CELLS) eq ""} {
  error "hold cells: HOLD_CELLS is empty"
}
rename repair_timing hold_cells_repair_timing
proc repair_timing {args} {
  if {"-hold" ni $args || "-setup" in $args} {
    return [uplevel 1 [list hold_cells_repair_timing {*}$args]]
  }
  unset_dont_use $::env(HOLD_CELLS)
  set status [catch {uplevel 1 [list hold_cells_repair_timing {*}$args]} result options]
  set_dont_use $::env(HOLD_CELLS)
  return -options $options $result
}
source $::env(STAGE_TCL)

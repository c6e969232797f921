# Worst setup slack of each path class of a database (INPUT) under the functional constraints
# (SDC_FILE): paths are grouped by the unit they start in and the unit they end in, with macros,
# ports and the lanes' own loop as units of their own. Written to OUTPUT, one line a class:
# start > end, endpoints under SLACK_MAX_PS, worst slack and the worst path's endpoint.
#   CLOCK_TREE_BUILT=1 reads the clocks as propagated (after the tree is built)
#   PARASITICS=placement|global_route
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
source flow/load.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::clock_tree_built} {
  # as the flow's stages after the tree
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
}
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "global_route"} {
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set slack_max $::env(SLACK_MAX_PS)

proc unit_of {pin} {
  set name [string map {\\ ""} [get_full_name $pin]]
  if {[get_property $pin is_port]} {
    return "port [regsub {\[[0-9]+\]$} $name ""]"
  }
  set inst [get_cells -of_objects $pin]
  if {[string match fakeregfile* [get_property [get_lib_cells -of_objects $inst] name]]} {
    return "macro [regsub -all {\[[0-9]+\]} [get_full_name $inst] {[*]}]"
  }
  set parts [split $name "./"]
  set unit [regsub -all {\[[0-9]+\]} [lindex $parts 0] ""]
  if {$unit eq "lanes" || $unit eq "segment_aligner" || $unit eq "burst_buffer" || $unit eq "bank_write"} {
    append unit ".[regsub -all {\[[0-9]+\]} [regsub {\$.*$} [lindex $parts 1] ""] {}]"
  }
  return $unit
}

set classes {}
foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $slack_max] {
  set slack [get_property $path slack]
  set key "[unit_of [get_property $path startpoint]] > [unit_of [get_property $path endpoint]]"
  if {![dict exists $classes $key]} {
    dict set classes $key [list 0 1e9 ""]
  }
  lassign [dict get $classes $key] count worst end
  if {$slack < $worst} {
    set worst $slack
    set end [string map {\\ ""} [get_full_name [get_property $path endpoint]]]
  }
  dict set classes $key [list [incr count] $worst $end]
}
set file [open $::env(OUTPUT) w]
puts $file [format "%-64s %9s %9s  %s" "start > end" endpoints worst_ps worst_endpoint]
set rows {}
dict for {key value} $classes {
  lappend rows [list $key {*}$value]
}
foreach row [lsort -real -index 2 $rows] {
  lassign $row key count worst end
  puts $file [format "%-64s %9d %9.1f  %s" $key $count $worst $end]
}
close $file

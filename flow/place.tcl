source flow/load.tcl
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

repair_design
global_connect

source flow/regions.tcl
join_regions

if {[catch {detailed_placement} message]} {
  write_db [file rootname $::env(OUTPUT)]_failed.odb
  error $message
}

# setup repair with ideal clocks, slack before it kept for the record
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/3_place_unrepaired_wns.txt
report_tns -digits 1 > $reports/3_place_unrepaired_tns.txt
repair_timing -setup -repair_tns $::env(PLACE_REPAIR_TNS) -verbose
join_regions
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(OUTPUT)

estimate_parasitics -placement

# timing at the slow corner
report_worst_slack -max -digits 1 > $reports/3_place_wns.txt
report_tns -digits 1 > $reports/3_place_tns.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/3_place_paths.txt
report_checks -path_delay max -format end -group_path_count 2000 -slack_max 0 > $reports/3_place_endpoints.txt
report_checks -path_delay max -from [all_registers -clock_pins] -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/3_place_register_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt

# failing endpoints by the units they start and end in
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set slack [get_property $path slack]
  set ends {}
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    set name [string map {\\ ""} [get_full_name $pin]]
    lappend ends [regsub -all {\[[0-9]+\]} [lindex [split $name "./"] 0] ""]
  }
  set key [join $ends " > "]
  if {![dict exists $units $key]} {
    dict set units $key [list 0 0.0 0.0]
  }
  lassign [dict get $units $key] count worst total
  dict set units $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}
set file [open $reports/3_place_units.txt w]
puts $file [format "%-44s %8s %10s %12s" "start > end unit" failing worst_ps total_ps]
foreach key [lsort [dict keys $units]] {
  lassign [dict get $units $key] count worst total
  puts $file [format "%-44s %8d %10.1f %12.1f" $key $count $worst $total]
}
close $file

# area and threshold voltage mix
utl::redirectFileBegin $reports/3_place_area.txt
report_design_area
utl::redirectFileEnd
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set file [open $reports/3_place_vt.txt w]
puts $file [format "cells %d slvt %d slvt_pct %.1f" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $file

foreach report {wns tns area vt units} {
  puts [string trim [exec cat $reports/3_place_$report.txt]]
}


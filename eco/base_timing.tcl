# arrival and setup slack of the base at named pins and ports, on the revision's sign-off parasitics
set ::clock_tree_built 1
source flow/load.tcl
read_spef $::env(PARASITICS)/SS.spef

set input [open $::env(PINS)]
set output [open $::env(OUTPUT) w]
foreach name [split [string trim [read $input]] "\n"] {
  set objects [get_pins -quiet $name]
  if {[llength $objects] == 0} {
    # a port has no arrival property in the timer, its pin has
    set ports [get_ports -quiet $name]
    if {[llength $ports] != 1} {
      error "base timing: [llength $ports] pins or ports named $name"
    }
    set objects [sta::get_port_pin $ports]
  }
  set arrival [get_property $objects arrival_max_rise]
  set fall [get_property $objects arrival_max_fall]
  if {[string is double -strict $fall] && (![string is double -strict $arrival] || $fall > $arrival)} {
    set arrival $fall
  }
  puts $output "$name $arrival [get_property $objects slack_max]"
}
close $input
close $output

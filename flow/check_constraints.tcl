source flow/load.tcl

# every endpoint and port constrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -generated_clocks -loops
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
  puts $messages
  error "[file tail $::env(SDC_FILE)]: check_setup is not clean"
}
puts "[file tail $::env(SDC_FILE)]: check_setup is clean"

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

# macro setup and hold times derated by 10%, against the same check with the derate taken off
proc library_check {pin min_max label} {
  sta::redirect_string_begin
  report_checks -to $pin -path_delay $min_max -format full
  set report [sta::redirect_string_end]
  if {![regexp -line "^\\s*-?(\[0-9.\]+)\\s+\\S+\\s+library $label time$" $report -> value]} {
    error "no library $label time in the path to [get_full_name $pin]"
  }
  return $value
}

set macro_pins {}
foreach cell [get_cells *] {
  if {[string match fakeregfile_* [get_property $cell ref_name]]} {
    lappend macro_pins [get_pins [get_full_name $cell]/wen_in]
  }
}
if {[llength $macro_pins] == 0} {
  error "no macro write enable found"
}
set derated {}
foreach pin $macro_pins {
  lappend derated [list $pin [library_check $pin min hold] [library_check $pin max setup]]
}
set_timing_derate -cell_check -early 1.0 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_check -late 1.0 [get_lib_cells */fakeregfile_*]
foreach item $derated {
  lassign $item pin hold setup
  set hold_ratio [expr {$hold / [library_check $pin min hold]}]
  set setup_ratio [expr {$setup / [library_check $pin max setup]}]
  if {$hold_ratio < 1.0999 || $setup_ratio < 1.0999} {
    error "[get_full_name $pin]: hold time x[format %.3f $hold_ratio], setup time x[format %.3f $setup_ratio], not the 10% derate"
  }
}
puts "[file tail $::env(SDC_FILE)]: setup and hold times of [llength $macro_pins] macros derated by 10%"

# crossing bounds of CTRL and the flag clear, in the functional mode
if {[llength [get_clocks -quiet reg_clk]] > 0} {
  set bounds {
    {reg_port.ctrl_register* reg_port.ctrl_sync.first_stage* 4}
    {reg_port.clear_request$* reg_port.clear_request_sync.first_stage* 1}
    {reg_port.clear_mask* reg_port.flags\[* 4}
  }
  foreach bound $bounds {
    lassign $bound from to count
    set pins {}
    foreach end [find_timing_paths -from [get_cells $from] -to [get_cells $to] -path_delay max \
                   -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend pins [get_full_name [$end pin]]
    }
    if {[llength $pins] != $count} {
      error "$from to $to: [llength $pins] endpoints, not $count"
    }
    # each report below searches again, so the path ends above are read before it
    foreach pin $pins {
      sta::redirect_string_begin
      report_checks -from [get_cells $from] -to $pin -format full
      set report [sta::redirect_string_end]
      if {![regexp -line {^\s*([0-9.]+)\s+\S+\s+max_delay$} $report -> limit] || $limit > 800.0} {
        error "$from to $pin: not bound to 800 ps"
      }
    }
    puts "[file tail $::env(SDC_FILE)]: $from to $to, $count paths bound to 800 ps"
  }
}

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# core clock
set core_period 888.8
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test mode
# scan_mode is low in functional operation, so the clock mux passes reg_clk to the register domain
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low in functional operation, so every scan flop takes D and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have a typical view only, so their delays and their setup and hold times take a 10% derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]
# a check's early derate scales its hold time and its late derate its setup time, so both are 1.10
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeregfile_*]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]
set_load 8 [get_ports {pixel_valid pixel_data[*] pixel_last}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# burst port
set burst_inputs [get_ports {burst_valid burst_data[*] burst_last}]
set_input_delay {*}$core_outside -max 355 $burst_inputs
set_input_delay {*}$core_outside -min 0 $burst_inputs
set_output_delay {*}$core_outside -max 355 [get_ports burst_ready]
set_output_delay {*}$core_outside -min 0 [get_ports burst_ready]

# pixel port
set_input_delay {*}$core_outside -max 445 [get_ports pixel_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pixel_ready]
set pixel_outputs [get_ports {pixel_valid pixel_data[*] pixel_last}]
set_output_delay {*}$core_outside -max 445 $pixel_outputs
set_output_delay {*}$core_outside -min 0 $pixel_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_outside -max 2250 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_outside -max 2250 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# scan ports
set scan_budget [expr {0.4 * $core_period}]
set scan_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# resets
# the zero input delays only make the synchronizer inputs timed endpoints, the bound is the maximum delay below
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$register_outside 0 [get_ports reg_rst_n]
# both resets are asynchronous and enter only two-flop synchronizers in their own domain,
# so they are bound to one core period from the pin instead of a clock edge
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n reg_rst_n}]
# a reset may arrive at any time, so there is no hold relationship to check
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# crossings between clk and reg_clk
# every signal between the asynchronous domains lands on a two-flop synchronizer or is held until
# a synchronized request has arrived, so each path is bound to one core period instead of a clock edge
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks reg_clk]
# the two clocks have no phase relation, so hold between them is meaningless
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# The filter applies CTRL after two equal samples, so the four bits must reach their synchronizers
# within one sample of each other. Their paths, and the clear request and mask, are bound to 800 ps.
set_max_delay -ignore_clock_latency 800 -from [get_cells reg_port.ctrl_register*] -to [get_cells reg_port.ctrl_sync.first_stage*]
set_max_delay -ignore_clock_latency 800 -from [get_cells {reg_port.clear_request$*}] -to [get_cells reg_port.clear_request_sync.first_stage*]
set_max_delay -ignore_clock_latency 800 -from [get_cells reg_port.clear_mask*] -to [get_clocks clk]
# Chain 8 enters the register domain at scan_in[8], whose input delay already carries over 240 ps of
# reference latency. scan_en is low here, so those SI pins are ignored and the port gets a looser bound
# of two core periods. The bound of one period left no room for the hold delay that shift mode needs there.
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from [get_ports {scan_in[*]}] -to [get_clocks reg_clk]

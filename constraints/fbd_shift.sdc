if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# core clock, shifting every chain
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test mode
# scan_mode is high while shifting, so the clock mux feeds the register domain from clk
set_case_analysis 1 [get_ports scan_mode]
# the tester holds reg_clk low during shift because the register domain runs from clk
set_case_analysis 0 [get_ports reg_clk]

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
set outside [at_mean_arrival clk]

# every other port, against clk
set budget [expr {0.4 * $shift_period}]
set inputs [get_ports {burst_valid burst_data[*] burst_last pixel_ready reg_req reg_write reg_addr[*] reg_wdata[*] scan_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [all_outputs]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# resets
# the zero input delay only makes the synchronizer inputs timed endpoints, the bound is the maximum delay below
set_input_delay {*}$outside 0 [get_ports {rst_n reg_rst_n}]
# both resets are asynchronous and enter only two-flop synchronizers, so they are bound to one
# core period from the pin instead of a clock edge
set_max_delay -ignore_clock_latency 888.8 -from [get_ports {rst_n reg_rst_n}]
# a reset may arrive at any time, so there is no hold relationship to check
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

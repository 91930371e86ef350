# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clock transition
# held at every corner on every pin of both trees, sinks included; the specification, section Clock tree, derives it
set_max_transition -clock_path 0.150 [get_clocks core_clk]
set_max_transition -clock_path 0.150 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
if {$test_setting ne ""} {
  # each mode holds scan_en and test_mode still; the flow's own file leaves them free, so that shift paths get hold repair
  set_case_analysis $test_setting [get_ports {scan_en test_mode}]
}

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# raster stream
set raster_inputs [get_ports {rs_data[*] rs_valid rs_last}]
set_input_delay {*}$core_outside -max 3.5 $raster_inputs
set_input_delay {*}$core_outside -min 0.0 $raster_inputs
set_output_delay {*}$core_outside -max 3.5 [get_ports rs_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports rs_ready]

# drum tick
set_input_delay {*}$core_outside -max 3.1 [get_ports drum_tick]
set_input_delay {*}$core_outside -min 0.0 [get_ports drum_tick]

# driver bus
set driver_outputs [get_ports {drv_code[*] drv_valid drv_frame_start}]
set_output_delay {*}$core_outside -max 4.3 $driver_outputs
set_output_delay {*}$core_outside -min 0.0 $driver_outputs

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 8.0 $register_inputs
set_input_delay {*}$reg_outside -min 0.0 $register_inputs
set_output_delay {*}$reg_outside -max 8.0 $register_outputs
set_output_delay {*}$reg_outside -min 0.0 $register_outputs

# test ports
# chains 0 to 6 shift on core_clk and chain 7 on reg_clk, each port with a fifth of its clock's period outside
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_test_budget [expr {0.2 * $core_period}]
set reg_test_budget [expr {0.2 * $reg_period}]
set_input_delay {*}$core_outside -max $core_test_budget $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max $core_test_budget $core_test_outputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs
set_input_delay {*}$reg_outside -max $reg_test_budget [get_ports {scan_in[7]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_outside -max $reg_test_budget [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[7]}]

# register crossing
# request, acknowledge and the held payload cross through two-flop synchronisers with the data held in flops,
# so only the arrival before the next core or register edge is bounded and hold across the clocks is not checked
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# the acknowledge and the read data return the same way
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# resets
# each reset is asserted asynchronously and released through a two-flop synchroniser in its own domain, and in
# test mode it drives the domain's clear pins straight, so its arrival is bounded and its hold is not checked
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside 0.0 [get_ports reg_rst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Erzurum-EVD constraints of both modes of the 100 MHz speed grade (release 4.0)
# Release 1.0's constraints with the crossing bound at one period of the faster main clock

source /opt/signoff/sdc.tcl

# Main clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Drivers and loads at every port
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Crossings between the two clocks
set crossing_bound 10.0
# Bound every path between the two unrelated clocks to one clk period, measured without the trees, and drop their hold checks. The handshakes hold their data for several periods of the slower clock, so the data settle before the request is seen.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous reset inputs
# Bound the reset pins like a crossing. Each pin is sampled by its domain's reset synchronizer, and in test mode it drives the domain's clears while the tester holds the clock still.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Covariance port
set main_outside [at_mean_arrival clk]
set covariance_inputs [get_ports {cov_valid cov_data* cov_exponent* cov_first cov_last}]
set_input_delay {*}$main_outside -max 5.0 $covariance_inputs
set_input_delay {*}$main_outside -min 0.0 $covariance_inputs
set_output_delay {*}$main_outside -max 5.0 [get_ports cov_ready]
set_output_delay {*}$main_outside -min 0.0 [get_ports cov_ready]

# Result port
set result_outputs [get_ports {res_valid res_data* res_first res_last}]
set_output_delay {*}$main_outside -max 6.25 $result_outputs
set_output_delay {*}$main_outside -min 0.0 $result_outputs
set_input_delay {*}$main_outside -max 6.25 [get_ports res_ready]
set_input_delay {*}$main_outside -min 0.0 [get_ports res_ready]

# Doppler feed-through
set_input_delay {*}$main_outside -max 6.0 [get_ports feed_in*]
set_input_delay {*}$main_outside -min 0.0 [get_ports feed_in*]
set_output_delay {*}$main_outside -max 6.0 [get_ports feed_out*]
set_output_delay {*}$main_outside -min 0.0 [get_ports feed_out*]

# Register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 16.0 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max 16.0 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_valid ring_out_data*}]

# Scan chains, at 40% of their clock's period each way
set main_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$main_outside -max [expr {0.4 * $clk_period}] $main_scan
set_input_delay {*}$main_outside -min 0.0 $main_scan
set main_scan [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$main_outside -max [expr {0.4 * $clk_period}] $main_scan
set_output_delay {*}$main_outside -min 0.0 $main_scan
set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_clk_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_clk_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[8]}]

# Derates for variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set memory [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_delay $memory
set_timing_derate -late 1.10 -cell_delay $memory

# Slew limit
# Limit every net to 0.75 ns, which also binds the macros' address and mask pins. Their own 0.04 ns limit comes from a typical-only view and no cell meets it at the slow corner, so the layout reads a copy of the view without it and drives those pins from registers placed beside them.
set_max_transition 0.75 [current_design]

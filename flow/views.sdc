# Erzurum-EVD constraints of the timing views

# Clocks of the functional mode, through the built trees
# The timing model counts any port driver, port delay, uncertainty or derate
# into its arcs, and the chip applies them at the top, so none is given here.
# scan_en and test_mode are left free, so that the model holds the shift paths
# as well as the functional ones.
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# Slew limit of the block's nets
set_max_transition 0.75 [current_design]

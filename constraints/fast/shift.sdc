# Erzurum-EVD scan shift mode of the 100 MHz speed grade (release 4.0)

set clk_period 50.0
set ring_clk_period 50.0

# Shift the chains, with both resets driven from their pins
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

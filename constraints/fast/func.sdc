# Erzurum-EVD functional mode of the 100 MHz speed grade (release 4.0)

set clk_period 10.0
set ring_clk_period 40.0

# Hold the test inputs at their functional values. The layout's own constraints leave them free, so that shift paths get hold repair too.
if {![info exists scan_inputs_free]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

source [file join [file dirname [info script]] common.sdc]

# Synthesis by unit

lassign $argv files_list out_dir lanes
set kit $::env(KIT_DIR)
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set_thread_count 8

# Read the libraries, layers and cell rules as the flow's synthesis does
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef
set_dont_use [split [string trim $::env(SYNTH_DONT_USE)]]
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Optimize across module borders, then group the cells back into their modules
# This gives the flat netlist's cells, each counted in the unit that it came from.
set_keep_hierarchy -all -across

# Read the sources in the order of the list
set sources {}
set channel [open $files_list r]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line] || [string match //* $line]} continue
  lappend sources $line
}
close $channel
read_rtl -top evd -include rtl -parameter LANES=$lanes -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc
synthesize

# Record by module
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/units.txt
write_netlist $out_dir/units.v

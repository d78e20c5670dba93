# Synthesis of evd to the constraints named on its command line (release 4.0 and later)

lassign $argv files_list out_dir lanes constraints
set kit $::env(KIT_DIR)
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set_thread_count 8

# Read the slow corner, with the macro's view last
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# Read the layers and cells for wire estimates
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# Keep scan, enable and delay cells out of the logic
set_dont_use [split [string trim $::env(SYNTH_DONT_USE)]]
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Keep every register of the source under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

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

# Constrain as in functional mode
read_sdc -read_dir /opt/signoff $constraints

# Build, and keep the inner stages and register hints for the equivalence checker
synthesize -stages $out_dir/stages -removed $out_dir/removed.txt
write_hints $out_dir/hints

# Record
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/evd.v

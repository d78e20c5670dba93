# Netlist of a placed database for the equivalence check

set database $::env(NETLIST_DATABASE)
set netlist $::env(NETLIST_FILE)
read_db $database
set block [ord::get_db_block]

# Take the scan outputs off, since the RTL ties them low and the chains now drive them
set dropped 0
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr dropped
  }
}
puts "write_netlist: $dropped scan outputs taken off"

# Write the logic alone
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__diode_2} $netlist
puts "write_netlist: $netlist"

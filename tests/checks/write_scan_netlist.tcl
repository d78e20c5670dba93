# Netlist with scan ports

read_db $::env(NETLIST_DATABASE)

# List the masters without signal pins, such as taps, fill, decap and antenna diodes
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0 || [string match *__diode_* [$master getName]]} { lappend physical [$master getName] }
  }
}
puts "write_scan_netlist: [llength $physical] physical masters left out"

# Write the logic and the macros, with every port kept
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
puts "write_scan_netlist: $::env(NETLIST_FILE)"

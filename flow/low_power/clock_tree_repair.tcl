# Memory clock gates and repair after the tree of release 3.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_DIR)/flow/clock_report.tcl

# Find the leaf buffers of the clk tree that no clock gate lies above
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(CTS_BUF_LIST)} continue
  set clocks_register 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] ni $::env(CLOCK_GATE_CELLS)} { set clocks_register 1 }
  }
  if {!$clocks_register} continue
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni $::env(CTS_BUF_LIST)} { set net NULL; break }
    set net [[$driver findITerm A] getNet]
  }
  if {$net ne "NULL" && [[lindex [$net getBTerms] 0] getName] eq "clk"} { lappend leaves $inst }
}

# Put each memory clock gate on the input net of the nearest leaf buffer
# The gate stays beside its macro's clock pin and takes the place of release 1.0's macro clock buffer, so the macro
# is clocked with the registers of the tree and no leaf net grows.
foreach entry $::detached_memory_gates {
  lassign $entry name macro pin
  set gate [$block findInst $name]
  lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
  set leaf_buffer ""
  set nearest 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$leaf_buffer eq "" || $distance < $nearest} {
      set leaf_buffer $leaf
      set nearest $distance
    }
  }
  [$gate findITerm CLK] connect [[$leaf_buffer findITerm A] getNet]
  utl::info FLW 965 [format "%s/%s on %s, from the input of %s, %.0f um away" $macro $pin $name [$leaf_buffer getName] [expr {double($nearest) / $dbu}]]
}

# Buffer any long clock wire and legalize
global_connect
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Time the built tree, with port delays from the mean clock arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report 4_1_cts_tree
source $::env(PROJECT_DIR)/flow/low_power/memory_clock_report.tcl
memory_clock_report 4_1_cts_tree

# Repair setup
repair_design_helper
repair_timing_helper -setup

# Repair hold
source $::env(PROJECT_DIR)/flow/hold_repair.tcl
repair_hold_with_delay_cells

# Legalize the new cells
detailed_placement
check_placement -verbose

# Report the repaired stage
source $::env(PROJECT_DIR)/flow/stage_report.tcl
stage_report 4_cts
clock_report 4_cts
memory_clock_report 4_cts

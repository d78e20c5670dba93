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

# Put each memory clock gate beside the leaf buffer nearest its macro pin, on that buffer's input net
# The gate takes the place of release 1.0's macro clock buffer, so the macro is clocked with the registers of the tree
# and no leaf net grows. The nearest leaf whose registers are not gated can lie 1 mm from the pin: a gate left at the
# pin hung that length of wire on the leaf's input net, whose slew then reached 1.12 ns at the slow corner.
set index 0
foreach entry $::detached_memory_gates {
  lassign $entry name macro pin
  set gate [$block findInst $name]
  lassign [[[$block findInst $macro] findITerm $pin] getAvgXY] found pin_x pin_y
  set leaf_buffer ""
  set nearest 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$leaf_buffer eq "" || $distance < $nearest} {
      set leaf_buffer $leaf
      set nearest $distance
    }
  }
  lassign [$leaf_buffer getLocation] x y
  $gate setLocation $x $y
  [$gate findITerm CLK] connect [[$leaf_buffer findITerm A] getNet]

  # Drive a long wire to the pin from a clock buffer behind the gate
  # The gate's output stage is weaker than the clock buffers', so over 300 um a buffer of release 1.0's size drives it.
  set driven_by $name
  if {$nearest > 300 * $dbu} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)] clkbuf_memory_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    set pin_net [[$gate findITerm GCLK] getNet]
    [$gate findITerm GCLK] disconnect
    [$gate findITerm GCLK] connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    set driven_by "$name and [$buffer getName]"
    incr index
  }
  utl::info FLW 965 [format "%s/%s on %s, beside %s, %.0f um from the pin" $macro $pin $driven_by [$leaf_buffer getName] [expr {double($nearest) / $dbu}]]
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

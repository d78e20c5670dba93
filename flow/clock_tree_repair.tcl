# Macro clocks and repair after the tree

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

# Give each macro clock pin a clock buffer of its own, beside the nearest leaf buffer of the clk tree
# The new buffer shares the leaf buffer's input and drives the pin alone, so the macro is clocked with the registers of the tree and no leaf net grows. A leaf net hung straight onto the pin ran up to 1.5 mm and broke the slew limit.
set index 0
foreach entry $::detached_macro_clocks {
  lassign $entry name pin
  set macro [$block findInst $name]
  set iterm [$macro findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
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

  # Put the new buffer beside the leaf buffer, on the leaf buffer's input net
  lassign [$leaf_buffer getLocation] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)] clkbuf_macro_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm X] connect $net
  $iterm connect $net
  utl::info FLW 961 [format "%s/%s on %s, beside %s, %.0f um from the pin" $name $pin [$buffer getName] [$leaf_buffer getName] [expr {double($nearest) / $dbu}]]
  incr index
}

# Join the new buffers' supplies, buffer any long clock wire and legalize them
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

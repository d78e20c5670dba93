# Clock tree preparation of release 3.0

set block [ord::get_db_block]

# Keep tie cells a site clear of their neighbours
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Cluster the sinks and buffer long clock wires
if {[lsearch -exact $::env(CTS_ARGS) -sink_clustering_enable] < 0} {
  set ::env(CTS_ARGS) [concat -sink_clustering_enable -repair_clock_nets $::env(CTS_ARGS)]
}

# Take the memory clock gates off the clock net
# The tree builder would balance each gate's clock pin as a sink and clock the macro a gate's delay after the
# registers at its ports. The gates join the register tree once it is built.
set ::detached_memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk0 clk1} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { utl::error FLW 962 "[$inst getName]/$pin has no clock" }
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || [[$gate getMaster] getName] ni $::env(CLOCK_GATE_CELLS) || [llength [$net getITerms]] != 2} {
      utl::error FLW 963 "[$inst getName]/$pin is not driven by a clock gate of its own"
    }
    lappend ::detached_memory_gates [list [$gate getName] [$inst getName] $pin]
    [$gate findITerm CLK] disconnect
  }
}
utl::info FLW 964 "[llength $::detached_memory_gates] memory clock gates taken off the tree"

# Keep every other clock gate at the size that the RTL gives it
# The tree builder sized 144 of the 201 gates down to sdlclkp_1 for their load, which slowed each gated branch, and it
# balanced the free registers to the slowest. Held at sdlclkp_4 the mean latency came out 0.22 ns lower (run low-power-1).
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $::env(CLOCK_GATE_CELLS) || [lsearch -exact -index 0 $::detached_memory_gates [$inst getName]] >= 0} continue
  if {$master ne "sky130_fd_sc_hd__sdlclkp_4"} { $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4] }
  set_dont_touch [get_cells [$inst getName]]
}

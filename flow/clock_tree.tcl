# Clock tree preparation

set block [ord::get_db_block]

# Keep tie cells a site clear of their neighbours
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Cluster the sinks and buffer long clock wires
# CTS_ARGS replaces the stock arguments, and with them these two flags; without them signoff-1 found 19 clock pins over the 0.75 ns slew limit at ss_100C_1v60.
if {[lsearch -exact $::env(CTS_ARGS) -sink_clustering_enable] < 0} {
  set ::env(CTS_ARGS) [concat -sink_clustering_enable -repair_clock_nets $::env(CTS_ARGS)]
}

# Take the macros' clock pins off the clock nets
# The tree builder gives macros a tree of their own, which clocks them far from the registers at their ports. Their pins join the register tree once it is built.
set ::detached_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::detached_macro_clocks [list [$inst getName] $pin]
    $iterm disconnect
  }
}
utl::info FLW 960 "[llength $::detached_macro_clocks] macro clock pins taken off the tree"

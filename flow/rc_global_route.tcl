# Global route of a final layout

set results $::env(RC_RESULTS)
set out $::env(RC_REROUTE_OUT)
set flow [file dirname [file normalize [info script]]]
file mkdir $out

# Count a block's instances and nets, and sum its placement
proc layout_summary {block} {
  set places {}
  foreach inst [$block getInsts] {
    lappend places [$inst getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
  }
  return [list [llength [$block getInsts]] [llength [$block getNets]] [zlib crc32 [join $places " "]]]
}

# Read the libraries of both corners, the final layout and its constraints, as the flow's global route step does
set libraries $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set memory $::env(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
define_corners slow fast
read_liberty -corner slow $libraries/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $memory
read_liberty -corner fast $libraries/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $memory
read_db $results/6_final.odb
set sdc $results/6_final.sdc
if {![file exists $sdc]} { set sdc $results/5_route.sdc }
read_sdc $sdc
source $flow/layer_rc.tcl
set block [ord::get_db_block]
lassign [layout_summary $block] instances nets placement
puts "rc_global_route: read $results/6_final.odb, $instances instances and $nets nets"

# Take off the metal fill, which the finishing step added after routing
set fills [$block getFills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}
puts "rc_global_route: took off [llength $fills] metal fill shapes"

# Take the detailed wires and guides off every signal and clock net
set cleared [dict create SIGNAL 0 CLOCK 0]
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    incr kept
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    dict incr cleared [$net getSigType]
  }
  $net clearGuides
}
puts "rc_global_route: took the wires off [dict get $cleared SIGNAL] signal and [dict get $cleared CLOCK] clock nets, kept $kept special nets"

# Set the routing layers and adjustments, the floorplan's first and then the global route step's own
source $flow/fastroute.tcl
source $flow/global_route.tcl

# Route with the flow's default arguments, keeping the router's messages
# The flow leaves GLOBAL_ROUTE_ARGS at its default, which has no -allow_congestion, so congestion that the
# router cannot settle ends here in an error, as it would in the flow.
pin_access
set report $out/congestion.rpt
utl::teeStringBegin
set status [catch {global_route -congestion_report_file $report -congestion_iterations 30 -congestion_report_iter_step 5 -verbose} message]
set routing [utl::teeStringEnd]
if {$status} {
  puts "rc_global_route: FAIL, global route ended in an error: $message"
  exit 1
}

# Report the overflow of the final congestion table and the router's warnings
# The router can end with overflow over the adjusted capacity and no error, as the flow's own step did. That
# overflow is reported here and left to the reader, since it is what the flow would have routed with.
set overflow ""
foreach line [split $routing \n] {
  if {[regexp {^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> layer resource demand usage horizontal vertical total]} {
    puts [format "rc_global_route: %-5s %8d tracks, %5.1f%% used, overflow %d" $layer $resource $usage $total]
    if {$layer eq "Total"} { set overflow $total }
  }
  if {[regexp {\[WARNING (GRT-\d+)\] (.*)} $line -> code text]} {
    puts "rc_global_route: router warning $code: $text"
  }
}
if {$overflow eq ""} {
  puts "rc_global_route: FAIL, the router printed no final congestion table"
  exit 1
}
puts "rc_global_route: overflow of $overflow tracks over the adjusted capacity, listed by gcell in $report"

# Write the database, its guides and its constraints
write_guides $out/route.guide
write_db $out/5_1_grt.odb
file copy -force $sdc $out/5_1_grt.sdc
puts "rc_global_route: wrote $out/5_1_grt.odb and 5_1_grt.sdc from [file tail $sdc]"

# Read the database back and hold it to the final netlist and placement
ord::clear
read_db $out/5_1_grt.odb
set block [ord::get_db_block]
lassign [layout_summary $block] written_instances written_nets written_placement
set failures {}
if {$written_instances != $instances} {
  lappend failures "$written_instances instances against $instances"
}
if {$written_nets != $nets} {
  lappend failures "$written_nets nets against $nets"
}
if {$written_placement != $placement} {
  lappend failures "the placement differs from the final one"
}

# Check that every net of two or more pins has guides and no detailed wire
set unrouted 0
set wired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} { incr wired }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    incr unrouted
    if {$unrouted == 1} { set example [$net getName] }
  }
}
if {$unrouted} {
  lappend failures "$unrouted nets have no global route, such as $example"
}
if {$wired} {
  lappend failures "$wired nets still have detailed wires"
}
if {[llength $failures]} {
  puts "rc_global_route: FAIL, [join $failures {; }]"
  exit 1
}
puts "rc_global_route: PASS, $written_instances instances and $written_nets nets as in the final layout, placement unchanged, every net routed"

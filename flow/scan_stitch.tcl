# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_masters $::env(SCAN_CELLS)

# Follow a net back through buffers, inverters and clock gates to the instance or port that drives it
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} { return [list none ""] }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set through ""
    if {[regexp {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$} [$master getName]]} {
      set through A
    } elseif {[regexp {__s?dlclkp_\d+$} [$master getName]]} {
      set through CLK
    }
    if {$through eq ""} { return [list inst $inst] }
    set net [[$inst findITerm $through] getNet]
  }
  return [list none ""]
}

# Sort the scan flops by clock domain, and mark the first stages of synchronizers
set domains [dict create clk {} ring_clk {}]
set first_stages {}
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  lassign [source_of [[$inst findITerm CLK] getNet]] kind clock
  if {$kind ne "port" || ![dict exists $domains $clock]} {
    utl::error FLW 940 "scan flop [$inst getName] is clocked from $kind $clock"
  }
  dict lappend domains $clock $inst
  dict set domain_of $inst $clock
}
foreach inst [dict keys $domain_of] {
  lassign [source_of [[$inst findITerm D] getNet]] kind driver
  if {$kind eq "port" && $driver in {rst_n ring_rst_n}} {
    lappend first_stages $inst
  } elseif {$kind eq "inst" && [dict exists $domain_of $driver] && [dict get $domain_of $driver] ne [dict get $domain_of $inst]} {
    lappend first_stages $inst
  }
}
utl::info FLW 941 "[llength [dict get $domains clk]] scan flops on clk, [llength [dict get $domains ring_clk]] on ring_clk, [llength $first_stages] first synchronizer stages: [lmap inst $first_stages {$inst getName}]"

# Cut a domain into strips of equal count, and run each chain up one half of its strip and down the other
proc chains_by_location {insts count} {
  set placed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend placed [list $x $y $inst]
  }
  set placed [lsort -integer -index 0 $placed]
  set total [llength $placed]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $placed [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    lappend chains [lmap entry [concat $up $down] { lindex $entry 2 }]
  }
  return $chains
}

# Give a port a buffer of its own next to its pin
# Remove the driver of a net that nothing reads any more, and so on back through buffers to the tie
# Placement buffers the tied scan outputs before they are stitched, so a dead buffer would otherwise keep the port's name on its net.
proc drop_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match *conb* $master]} {
      set other [expr {[[$inst findITerm LO] getNet] eq $net ? "HI" : "LO"}]
      if {[[$inst findITerm $other] getNet] eq "NULL"} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
      return
    }
    if {![string match *__buf_* $master]} return
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc port_buffer {block bterm name} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch each chain from its scan input to its scan output
set reports [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain_ports [list clk 0 $::env(SCAN_CHAINS_MAIN) ring_clk $::env(SCAN_CHAINS_MAIN) $::env(SCAN_CHAINS_RING)]
foreach {clock first count} $chain_ports {
  foreach chain [chains_by_location [dict get $domains $clock] $count] {
    # Keep a first synchronizer stage off the end of the chain, where it would also drive the scan output.
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [lindex $chain $last] in $first_stages} { incr last -1 }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    # Feed the head from the scan input through its buffer
    set scan_in [$block findBTerm "scan_in\[$first\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block scan_in_$first]
      $scan_in connect $in_net
    }
    set buffer [port_buffer $block $scan_in scan_in_buffer_$first]
    [$buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block scan_in_buffered_$first]
    [$buffer findITerm X] connect $previous

    # Link each flop to the one before it
    foreach inst $chain {
      set input [$inst findITerm SCD]
      $input disconnect
      $input connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # Drive the scan output from the tail through its buffer, and drop its old tie
    set scan_out [$block findBTerm "scan_out\[$first\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    set buffer [port_buffer $block $scan_out scan_out_buffer_$first]
    [$buffer findITerm A] connect $previous
    set out_net [odb::dbNet_create $block scan_out_$first]
    [$buffer findITerm X] connect $out_net
    $scan_out connect $out_net
    drop_dead_driver $old_net

    puts $reports "chain $first $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    foreach inst $chain { puts $reports "  [$inst getName]" }
    utl::info FLW 942 "chain $first on $clock: [llength $chain] flops, ends at [[lindex $chain end] getName]"
    incr first
  }
}
close $reports

# Check that every clock gate is opened by the scan enable
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
  if {[source_of [[$inst findITerm SCE] getNet]] ne {port scan_en}} {
    utl::error FLW 943 "clock gate [$inst getName] has its test enable off scan_en"
  }
}

# Join the supplies of the new port buffers
global_connect

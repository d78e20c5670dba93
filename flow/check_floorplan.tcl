# Floorplan and scan check

set database $::env(CHECK_DATABASE)
set synth_results $::env(CHECK_SYNTH_RESULTS)
set config $::env(CHECK_CONFIG)
set case_script [expr {[info exists ::env(CHECK_CASE)] ? $::env(CHECK_CASE) : ""}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "check_floorplan: pass: $text"
  } else {
    puts "check_floorplan: FAIL: $text"
    incr ::failures
  }
}

proc microns {value} { expr {double($value) / $::dbu} }

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Apply a deliberate fault, for the check's own test case
if {$case_script ne ""} {
  puts "check_floorplan: applying [file tail $case_script]"
  source $case_script
}

# Read the flow's settings, from each settings file in turn, a later one setting a value again
set settings [dict create]
foreach path $config {
  foreach {line name value} [regexp -all -inline -line {^export\s+(\w+)\s*\??=\s*(.*)$} [read_file $path]] {
    dict set settings $name [string trim $value]
  }
}
proc setting {name} { dict get $::settings $name }

# The starting utilization of the outline: 46% for releases 1.0 to 1.3, 60% for release 2.0
set utilization [expr {[info exists ::env(CHECK_UTILIZATION)] ? $::env(CHECK_UTILIZATION) : 46}]

# Hold the settings to the targets
check {[setting CORE_UTILIZATION_TARGET] == $::utilization} "starting utilization set to $utilization%"
check {[setting CORE_ASPECT] == 2} "core aspect set to 2:1"
check {[setting MIN_ROUTING_LAYER] eq "met1" && [setting MAX_ROUTING_LAYER] eq "met4"} "signals routed on met1 to met4"
check {[setting MACRO_CHANNEL] >= 55 && [setting MACRO_CHANNEL] <= 70} "macro channels of about 60 um ([setting MACRO_CHANNEL])"
check {[setting SCAN_CHAINS_MAIN] == 8 && [setting SCAN_CHAINS_RING] == 1} "eight chains on clk and one on ring_clk"
set channel [setting MACRO_CHANNEL]
set halo [setting MACRO_HALO]

# Check the outline
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set width [expr {$core_right - $core_left}]
set height [expr {$core_top - $core_bottom}]
regexp -line {^area\s+(\S+)} [read_file $synth_results] -> synth_area
set start [expr {100.0 * $synth_area / ($width * $height)}]
check {abs($width / $height - 2.0) < 0.01} [format "core %.1f x %.1f um, long east-west" $width $height]
# A release that keeps an older outline gives the utilization of its own synthesis in that core
set start_target [expr {[info exists ::env(CHECK_START_UTILIZATION)] ? $::env(CHECK_START_UTILIZATION) : $utilization}]
check {abs($start - $start_target) < 0.5} [format "starting utilization %.2f%% of cells and macros" $start]

# Check each macro
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
check {[llength $macros] == 8} "[llength $macros] macros"
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set bottom [microns [$box yMin]]
  set right [microns [$box xMax]]
  set top [microns [$box yMax]]
  lappend boxes [list $name $left $bottom $right $top]
  set south [string match *queue* $name]
  set wanted [expr {$south ? "R0" : "MX"}]
  check {[$inst getOrient] eq $wanted} "$name in [$inst getOrient], read port facing the band"
  check {[$inst isFixed]} "$name fixed"
  check {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0} "$name on the manufacturing grid"
  set edges [list [expr {$left - $core_left}] [expr {$core_right - $right}] [expr {$bottom - $core_bottom}] [expr {$core_top - $top}]]
  check {[tcl::mathfunc::min {*}$edges] > 0} "$name inside the core with no edge on its boundary"
  set outer [expr {$south ? $bottom - $core_bottom : $core_top - $top}]
  check {$outer >= $channel - 0.5} [format "%s has %.1f um of channel to the core edge" $name $outer]
}

# Check the channels between macros
foreach first $boxes {
  foreach second $boxes {
    lassign $first name_a left_a bottom_a right_a top_a
    lassign $second name_b left_b bottom_b right_b top_b
    if {[string compare $name_a $name_b] >= 0} continue
    set gap_x [expr {max($left_b - $right_a, $left_a - $right_b)}]
    set gap_y [expr {max($bottom_b - $top_a, $bottom_a - $top_b)}]
    check {max($gap_x, $gap_y) >= $channel - 0.5} [format "%s and %s are %.1f um apart" $name_a $name_b [expr {max($gap_x, $gap_y)}]]
  }
}

# Check the halos
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $boxes {
    lassign $macro name left bottom right top
    if {[microns [$box xMax]] > $left - $halo + 0.01 && [microns [$box xMin]] < $right + $halo - 0.01 &&
        [microns [$box yMax]] > $bottom - $halo + 0.01 && [microns [$box yMin]] < $top + $halo - 0.01} {
      incr intruders
    }
  }
}
check {$intruders == 0} "$intruders cells inside the ${halo} um macro halos"

# Check that each feed-through stage lies in its fenced column
foreach stage {1 2} pattern {u_feed_through.middle* u_feed_through.feed_out*} {
  set region [$block findRegion feed_stage_$stage]
  check {$region ne "NULL"} "fence of feed-through stage $stage"
  if {$region eq "NULL"} continue
  set fence [lindex [$region getBoundaries] 0]
  set registers 0
  set outside {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    incr registers
    set box [$inst getBBox]
    if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] || [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
      lappend outside [$inst getName]
    }
  }
  check {$registers == 128 && [llength $outside] == 0} \
    "feed-through stage $stage: $registers registers, [llength $outside] outside the fence [lrange $outside 0 2]"
}

# Check that no net off a port carries the port's name, which a netlist would join to the port
set strays {}
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} { lappend strays [$bterm getName] }
}
check {[llength $strays] == 0} "no net off a port under the port's name [lrange $strays 0 4]"

# Check the pin edges and layers
set die [$block getDieArea]
set sides {cov_* west feed_in* west feed_out* east res_* north ring_* south clk south rst_n south scan_* south test_mode south}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} { set wanted $side; break }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} { set side west } elseif {[$box xMax] == [$die xMax]} { set side east } \
        elseif {[$box yMax] == [$die yMax]} { set side north } elseif {[$box yMin] == [$die yMin]} { set side south } else { set side inside }
      if {$side ne $wanted || $layer ni {met2 met3}} { lappend misplaced "$name ($side, $layer)" }
    }
  }
}
check {[llength $misplaced] == 0} "pins on their interface's edge on met2 or met3 [lrange $misplaced 0 4]"

# Check the met5 straps
set full_straps 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      if {abs([microns [$box xMin]] - $core_left) < 0.01 && abs([microns [$box xMax]] - $core_right) < 0.01} { incr full_straps }
    }
  }
}
check {$full_straps >= 2 * int($height / 60)} "$full_straps met5 straps run from the west to the east core edge"

# Check the supplies
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose }
  }
}
check {$loose == 0} "$loose supply pins left unconnected"
foreach net {VDD VSS} {
  check {![catch {check_power_grid -net $net}]} "$net grid in one piece"
}

# Follow each chain back from its output
proc driver_through_buffers {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} { return {none {}} }
    set inst [$driver getInst]
    if {![regexp {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} [[$inst getMaster] getName]]} { return [list inst $inst] }
    set net [[$inst findITerm A] getNet]
  }
  return {none {}}
}
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {A CLK} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL"} { set next [$input getNet]; break }
      }
    }
    set net $next
  }
  return none
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__sdf\w+_\d+$} $master]} { incr scan_flops } elseif {[regexp {__(df|edf)\w+_\d+$} $master]} { incr plain_flops }
}
check {$plain_flops == 0} "$plain_flops flops left without scan"
set chained 0
for {set chain 0} {$chain < 9} {incr chain} {
  set wanted_clock [expr {$chain < 8 ? "clk" : "ring_clk"}]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  lassign [driver_through_buffers [$bterm getNet]] kind inst
  set length 0
  set clocks {}
  set last $inst
  while {$kind eq "inst" && [$inst findITerm SCD] ne "NULL"} {
    incr length
    lappend clocks [clock_of $inst]
    lassign [driver_through_buffers [[$inst findITerm SCD] getNet]] kind inst
  }
  incr chained $length
  check {$kind eq "port" && $inst eq "scan_in\[$chain\]"} "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\], $length flops"
  check {[lsort -unique $clocks] eq $wanted_clock} "chain $chain clocked by $wanted_clock alone"
  if {$last ne "" && $last ne "NULL"} {
    lassign [driver_through_buffers [[$last findITerm D] getNet]] kind source
    set synchronizer [expr {($kind eq "port" && $source in {rst_n ring_rst_n}) || ($kind eq "inst" && [$source findITerm CLK] ne "NULL" && [clock_of $source] ne $wanted_clock)}]
    check {!$synchronizer} "chain $chain does not end on a synchronizer's first stage"
  }
}
check {$chained == $scan_flops} "$chained of $scan_flops scan flops on the chains"

# Check the scan enable tree
set widest 0
foreach net [$block getNets] {
  lassign [driver_through_buffers $net] kind source
  if {$kind eq "port" && $source eq "scan_en"} { set widest [expr {max($widest, [llength [$net getITerms]])}] }
}
check {$widest <= 64} "scan_en tree, widest net $widest pins"

puts "check_floorplan: $failures failures"
if {$failures} { exit 1 }

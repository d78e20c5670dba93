# Pins by interface edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel $::env(MACRO_CHANNEL)

# Measure the band and the middle column from the placed macros
set lows {}
set highs {}
set lefts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend lows [expr {double([$box yMax]) / $dbu}]
  lappend highs [expr {double([$box yMin]) / $dbu}]
  lappend lefts [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
set band_bottom [expr {[tcl::mathfunc::min {*}$lows] + $channel}]
set band_top [expr {[tcl::mathfunc::max {*}$highs] - $channel}]

# Open the west and east spans over the channels beside the band too, where the pins still have a clear way in.
set side_bottom [expr {$band_bottom - 2 * $channel}]
set side_top [expr {$band_top + 2 * $channel}]
set lefts [lsort -real -index 0 $lefts]
set middle_left [lindex $lefts 3 1]
set middle_right [lindex $lefts 4 0]

# Sort the ports by interface
set sides [dict create \
  left {cov_* feed_in*} \
  right {feed_out*} \
  top {res_*} \
  bottom {ring_* clk rst_n scan_* test_mode}]
set spans [dict create \
  left [format "left:%.1f-%.1f" $side_bottom $side_top] \
  right [format "right:%.1f-%.1f" $side_bottom $side_top] \
  top [format "top:%.1f-%.1f" $middle_left $middle_right] \
  bottom [format "bottom:%.1f-%.1f" $middle_left $middle_right]]
set placed {}
dict for {side patterns} $sides {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  set_io_pin_constraint -pin_names $names -region [dict get $spans $side]
  lappend placed {*}$names
  utl::info FLW 920 "[llength $names] pins on the $side edge, [dict get $spans $side]"
}

# Refuse a port that no interface claims
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} { utl::error FLW 921 "port [$bterm getName] has no edge" }
}

# Place them on the layers of each direction, then fix them for the later steps
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] { $bpin setPlacementStatus FIRM }
}

# Band relief of run compact-4

# Hold the band outside the middle column and the feed-through fences to BAND_DENSITY percent of cells (40 unless set)
# during global placement; band_relief_release.tcl lifts it before legalization.
source $::env(PROJECT_DIR)/flow/macros.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set lefts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend lefts [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set lefts [lsort -integer -index 0 $lefts]
set band_density [expr {[info exists ::env(BAND_DENSITY)] ? $::env(BAND_DENSITY) : 40}]
set band_bottom [lindex [lsort -integer [lmap b $lefts {lindex $b 3}]] 0]
set band_top [lindex [lsort -integer [lmap b $lefts {lindex $b 2}]] end]
set middle_left [lindex $lefts 3 1]
set middle_right [lindex $lefts 4 0]
set cuts [list [$core xMin]]
foreach region [$block getRegions] {
  if {![string match feed_stage_* [$region getName]]} continue
  set fence [lindex [$region getBoundaries] 0]
  lappend cuts [expr {[$fence xMin] - 2000}] [expr {[$fence xMax] + 2000}]
}
lappend cuts $middle_left $middle_right [$core xMax]
set cuts [lsort -integer $cuts]
foreach {x1 x2} $cuts {
  if {$x1 >= $middle_left && $x2 <= $middle_right} continue
  set blockage [odb::dbBlockage_create $block $x1 $band_bottom $x2 $band_top]
  $blockage setMaxDensity $band_density
}
utl::info FLW 916 "band from [expr {$band_bottom / $dbu}] to [expr {$band_top / $dbu}] um held to $band_density% outside the middle column [expr {$middle_left/$dbu}]-[expr {$middle_right/$dbu}]"

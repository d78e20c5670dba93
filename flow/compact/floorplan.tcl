# Core outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite unithd]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Add up the cells and the macros of the netlist
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {double([$master getWidth]) / $dbu}]
    set macro_height [expr {double([$master getHeight]) / $dbu}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the compact outline, frozen with release 2.0
# Release 2.0: the core holds the synthesized cells of release 1.3 and the macros at 60% and is 2:1, snapped to whole sites and rows.
set sites 5794
set rows 490
set width [expr {$sites * $site_width}]
set height [expr {$rows * $row_height}]

# Check that two macro rows and their channels fit
set channel $::env(MACRO_CHANNEL)
set band [expr {$height - 2 * ($macro_height + 2 * $channel)}]
set middle [expr {$width - 4 * ($macro_width + $channel)}]
if {$band < 4 * $channel || $middle < 2 * $channel} {
  utl::error FLW 901 "core of $width x $height um leaves a band of $band um and a middle column of $middle um"
}

# Hand the outline to the floorplan step
set left $::env(CORE_MARGIN_X)
set bottom $::env(CORE_MARGIN_Y)
set right [expr {$left + $width}]
set top [expr {$bottom + $height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $left $bottom $right $top]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$right + $left}] [expr {$top + $bottom}]]
set start [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
utl::info FLW 900 [format "core %.2f x %.2f um (%d rows of %d sites), cells %.0f um2, macros %.0f um2, start %.1f%%, band %.1f um, middle %.1f um" \
  $width $height $rows $sites $cell_area $macro_area $start $band $middle]

# Macro rows and feed-through stages

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set channel $::env(MACRO_CHANNEL)

# Find the banks of each store
set queue_banks {}
set vector_banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[string match *queue* $name]} {
    lappend queue_banks $name
  } elseif {[string match *vector* $name]} {
    lappend vector_banks $name
  } else {
    utl::error FLW 910 "macro $name belongs to neither store"
  }
}
set queue_banks [lsort -dictionary $queue_banks]
set vector_banks [lsort -dictionary $vector_banks]
if {[llength $queue_banks] != 4 || [llength $vector_banks] != 4} {
  utl::error FLW 911 "expected four banks in each store, found [llength $queue_banks] and [llength $vector_banks]"
}
set master [[$block findInst [lindex $queue_banks 0]] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# Set two columns each side of the middle column
set columns [list \
  [expr {$core_left + $channel}] \
  [expr {$core_left + 2 * $channel + $width}] \
  [expr {$core_right - 2 * $channel - 2 * $width}] \
  [expr {$core_right - $channel - $width}]]

# Put each top edge 0.8 um above a multiple of 6.9 um, where the router reaches the pins of a macro row cleanly.
proc snapped_bottom {bottom height direction} {
  set top [expr {$bottom + $height - 0.8}]
  set steps [expr {$direction eq "up" ? ceil($top / 6.9) : floor($top / 6.9)}]
  return [expr {round((6.9 * $steps + 0.8 - $height) * 200) / 200.0}]
}
set site_width 0.46
proc snapped_left {left core_left site_width} {
  return [expr {$core_left + ceil(($left - $core_left) / $site_width) * $site_width}]
}

# Place the queue as the south row, read port up towards the band
set south [snapped_bottom [expr {$core_bottom + $channel}] $height up]
foreach name $queue_banks left $columns {
  set x [snapped_left $left $core_left $site_width]
  place_macro -macro_name $name -location [list $x $south] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Place the vector store as the north row, mirrored so that its read port faces down
set north [snapped_bottom [expr {$core_top - $channel - $height}] $height down]
foreach name $vector_banks left $columns {
  set x [snapped_left $left $core_left $site_width]
  place_macro -macro_name $name -location [list $x $north] -orientation MX -exact
  [$block findInst $name] setPlacementStatus FIRM
}
set band_bottom [expr {$south + $height + $channel}]
set band_top [expr {$north - $channel}]
utl::info FLW 912 [format "macro rows at y %.2f and %.2f um, band %.2f to %.2f um" $south $north $band_bottom $band_top]

# Find the two feed-through stages by their ports
proc port_registers {block pattern pin_name} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq $pin_name} { lappend found [$iterm getInst] }
    }
  }
  return $found
}
set first_stage [port_registers $block feed_in* D]
set second_stage [port_registers $block feed_out* Q]

# Fence each stage into a column of the band, at one and two thirds of the width
set stage_width 40.0
set core_width [expr {$core_right - $core_left}]
set margin 20.0
foreach stage {1 2} insts [list $first_stage $second_stage] {
  set middle [expr {$core_left + $stage * $core_width / 3.0}]
  set region [odb::dbRegion_create $block feed_stage_$stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {int(($middle - $stage_width / 2) * $dbu)}] [expr {int(($band_bottom + $margin) * $dbu)}] \
    [expr {int(($middle + $stage_width / 2) * $dbu)}] [expr {int(($band_top - $margin) * $dbu)}]
  set group [odb::dbGroup_create $region feed_stage_$stage]
  foreach inst $insts { $group addInst $inst }
  utl::info FLW 913 [format "feed-through stage %d: %d registers at x %.1f um" $stage [llength $insts] $middle]
}

source $::env(PINS_TCL)

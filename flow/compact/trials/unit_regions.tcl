# Unit regions of run compact-5

source $::env(PROJECT_DIR)/flow/macros.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Unit regions, in um, and the units that each one draws
# The queue banks feed the Householder engine, which sits in the middle column's south half and the middle of the band.
# The rotation pipeline reads and writes the vector banks from the middle column's north half. The QR core and the phase
# normalizer hold the tridiagonal matrix at the band's east end, and the covariance receiver, result sender, sorter and
# MDL estimator, which talk to the pins and to few other units, at its west end. The banks' capture registers, the ring
# node, the crossings, the job sequencer and the feed-through stages stay free or in their own fences.
set unit_regions {
  crossbar {u_householder_engine u_rsqrt_unit} {{1089.7 10.88 1595.8 470} {925 470 1760 760}}
  vectors {u_rotation_pipeline} {{1089.7 879 1595.8 1343.68} {1000 760 1686 879}}
  tridiagonal {u_qr_core u_phase_normalizer} {{1815 470 2675.36 879}}
  ports {u_cov_receiver u_result_sender u_eigen_sorter u_mdl_estimator} {{10.12 470 870 879}}
}

# Label each cell with a unit: a cell named in a unit keeps it, and every other cell takes the unit of the nearest
# named cell, counted in nets of up to 16 pins, so that the logic between a unit's registers goes with them.
set unit_of [dict create]
foreach {name units boxes} $unit_regions {
  foreach unit $units { dict set unit_of $unit $name }
}
set label [dict create]
set queue {}
foreach inst [$block getInsts] {
  set prefix [lindex [split [$inst getName] .] 0]
  if {[dict exists $unit_of $prefix]} {
    dict set label [$inst getName] [dict get $unit_of $prefix]
    lappend queue $inst
  } elseif {[string match u_* $prefix] || [[$inst getMaster] isBlock]} {
    dict set label [$inst getName] ""
  }
}
set head 0
while {$head < [llength $queue]} {
  set inst [lindex $queue $head]
  incr head
  set unit [dict get $label [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set pins [$net getITerms]
    if {[llength $pins] > 16} continue
    foreach other $pins {
      set neighbour [$other getInst]
      if {[dict exists $label [$neighbour getName]]} continue
      dict set label [$neighbour getName] $unit
      lappend queue $neighbour
    }
  }
}

# Draw the labelled cells into their regions for global placement
foreach {name units boxes} $unit_regions {
  set region [odb::dbRegion_create $block unit_$name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
  set group [odb::dbGroup_create $region unit_$name]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[dict exists $label [$inst getName]] && [dict get $label [$inst getName]] eq $name} {
      $group addInst $inst
      incr count
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  utl::info FLW 915 [format "region unit_%s: %d cells, %.0f um2, of %s" $name $count $area $units]
}

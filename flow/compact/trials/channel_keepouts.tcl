# Channel keep-outs of run compact-3

source $::env(PROJECT_DIR)/flow/macros.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Keep global placement out of the channels between the banks of a row and between the banks and the core edge, so
# that the wires to the write ports have their tracks; repair and legalization may still use them.
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [string match *queue* [$inst getName]]]
}
set boxes [lsort -integer -index 0 $boxes]
set ::blockages 0
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2]
  $blockage setSoft
  incr ::blockages
}
foreach row {1 0} {
  set banks [lmap box $boxes {expr {[lindex $box 4] == $row ? $box : [continue]}}]
  lassign [lindex $banks 0] l0 b0 r0 t0
  lassign [lindex $banks 1] l1 b1 r1 t1
  lassign [lindex $banks 2] l2 b2 r2 t2
  lassign [lindex $banks 3] l3 b3 r3 t3
  # Between the two banks on each side of the middle column
  soft_blockage $r0 $b0 $l1 $t0
  soft_blockage $r2 $b2 $l3 $t2
  # Between the row and the core edge, under the write ports
  if {$row} {
    soft_blockage [$core xMin] [$core yMin] $r1 $b0
    soft_blockage $l2 [$core yMin] [$core xMax] $b2
  } else {
    soft_blockage [$core xMin] $t0 $r1 [$core yMax]
    soft_blockage $l2 $t2 [$core xMax] [$core yMax]
  }
  # Between the outer banks and the west and east core edges
  soft_blockage [$core xMin] $b0 $l0 $t0
  soft_blockage $r3 $b3 [$core xMax] $t3
}
utl::info FLW 914 "$::blockages soft placement blockages over the channels around the banks"

# Cell in a macro halo

# Move the first logic cell to 2 um beside the west edge of the first queue bank
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *queue* [$inst getName]]} { set bank [$inst getBBox]; break }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [string match u_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$bank xMin] - 2 * $dbu - [[$inst getMaster] getWidth]}] [expr {[$bank yMin] + 20 * $dbu}]
    break
  }
}

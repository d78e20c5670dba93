# Rotated queue bank

# Turn the first queue bank upside down, so that its read port faces the core edge
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *queue* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    break
  }
}

# Covariance pin on the east edge

# Move cov_data[0] from the west edge to the east edge, at the same height
set block [ord::get_db_block]
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm {cov_data[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set bottom [$box yMin]
set top [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] $top

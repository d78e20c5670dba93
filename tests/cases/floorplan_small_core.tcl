# Narrowed core

# Take 300 um off the east side of the core, so that the cells and macros fill more of it than the outline allows
set block [ord::get_db_block]
set core [$block getCoreArea]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [expr {[$core xMax] - 300 * [$block getDbUnitsPerMicron]}] [$core yMax]]

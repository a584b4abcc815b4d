read_db $::env(DATABASE)
set block [ord::get_db_block]

# the core at 3 to 1 and of about the same area, from its south-west corner in whole sites and rows, with the
# die margins kept
set core [$block getCoreArea]
set die [$block getDieArea]
set site [expr {round(0.46 * [$block getDbUnitsPerMicron])}]
set row [expr {round(2.72 * [$block getDbUnitsPerMicron])}]
set area [expr {double([$core dx]) * [$core dy]}]
set height [expr {round(sqrt($area / 3.0) / $row) * $row}]
set width [expr {round(3.0 * $height / $site) * $site}]
set east [expr {[$die xMax] - [$core xMax]}]
set north [expr {[$die yMax] - [$core yMax]}]

set planted [odb::Rect]
$planted init [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] [expr {[$core yMin] + $height}]
$block setCoreArea $planted
set outline [odb::Rect]
$outline init [$die xMin] [$die yMin] [expr {[$planted xMax] + $east}] [expr {[$planted yMax] + $north}]
$block setDieArea $outline

write_db $::env(FAULT_DATABASE)

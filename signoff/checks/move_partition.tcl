# Copy of the top database with u_tile_ne 40 um further east, for the outlines fault run

set db [odb::dbDatabase_create]
odb::read_db $db $env(MOVE_FROM)
set block [[$db getChip] getBlock]
set inst [$block findInst u_tile_ne]
lassign [$inst getLocation] x y
# A FIRM instance refuses a new origin
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 40 * [$block getDbUnitsPerMicron]}] $y
$inst setPlacementStatus FIRM
odb::write_db $db $env(MOVE_TO)

# Deliberate floorplan fault at the top: the second slice moved 20 um south, so that the channel above it widens past the limit.
set block [ord::get_db_block]
set slice [$block findInst {g_slice[1].u_slice}]
$slice setPlacementStatus PLACED
lassign [$slice getLocation] x y
$slice setLocation $x [expr {$y - [ord::microns_to_dbu 20.0]}]

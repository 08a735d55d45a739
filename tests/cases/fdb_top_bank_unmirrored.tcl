# u_bank1 placed as drawn instead of mirrored, so its clock pin and corridor
# lie on the far side. The top's floorplan check must fail on it.
set bank [[ord::get_db_block] findInst u_bank1]
set before [$bank getBBox]
set x [$before xMin]
set y [$before yMin]
$bank setPlacementStatus PLACED
$bank setOrient R0
set after [$bank getBBox]
lassign [$bank getLocation] location_x location_y
$bank setLocation [expr {$location_x + $x - [$after xMin]}] [expr {$location_y + $y - [$after yMin]}]
$bank setPlacementStatus FIRM

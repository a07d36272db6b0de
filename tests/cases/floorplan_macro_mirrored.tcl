# expect: u_ctx_lo0.u_macro \(MY\): .*west
set block [ord::get_db_block]
set inst [$block findInst u_ctx_lo0.u_macro]
set x [[$inst getBBox] xMin]
set y [[$inst getBBox] yMin]
$inst setPlacementStatus PLACED
$inst setOrient MY
lassign [$inst getLocation] origin_x origin_y
$inst setLocation [expr {$origin_x + $x - [[$inst getBBox] xMin]}] [expr {$origin_y + $y - [[$inst getBBox] yMin]}]
$inst setPlacementStatus FIRM

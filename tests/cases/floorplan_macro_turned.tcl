# expect: u_slot_map0.u_macro \(MX\): dout1 faces south
set block [ord::get_db_block]
set inst [$block findInst u_slot_map0.u_macro]
set x [[$inst getBBox] xMin]
set y [[$inst getBBox] yMin]
$inst setPlacementStatus PLACED
$inst setOrient MX
lassign [$inst getLocation] origin_x origin_y
$inst setLocation [expr {$origin_x + $x - [[$inst getBBox] xMin]}] [expr {$origin_y + $y - [[$inst getBBox] yMin]}]
$inst setPlacementStatus FIRM

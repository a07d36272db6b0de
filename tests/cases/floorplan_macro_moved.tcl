# expect: channel .* between u_slot_map0.u_macro and u_slot_map1.u_macro, planned
set block [ord::get_db_block]
set lower [$block findInst u_slot_map0.u_macro]
set upper [$block findInst u_slot_map1.u_macro]
$upper setPlacementStatus PLACED
$upper setLocation [[$upper getBBox] xMin] [expr {[[$lower getBBox] yMax] + 60000}]
$upper setPlacementStatus FIRM

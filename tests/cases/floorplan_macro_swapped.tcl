# expect: column 1 from south to north is \{u_slot_map1 u_slot_map0
set block [ord::get_db_block]
set first [$block findInst u_slot_map0.u_macro]
set second [$block findInst u_slot_map1.u_macro]
set first_location [$first getLocation]
set first_orient [$first getOrient]
$first setPlacementStatus PLACED
$second setPlacementStatus PLACED
$first setOrient [$second getOrient]
$first setLocation {*}[$second getLocation]
$second setOrient $first_orient
$second setLocation {*}$first_location
$first setPlacementStatus FIRM
$second setPlacementStatus FIRM

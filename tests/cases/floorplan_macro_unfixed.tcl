# expect: macro u_pack1.u_macro is PLACED, not fixed
[[ord::get_db_block] findInst u_pack1.u_macro] setPlacementStatus PLACED

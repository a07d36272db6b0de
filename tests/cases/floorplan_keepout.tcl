# expect: keep-out: 1 cells within
set block [ord::get_db_block]
set macro [[$block findInst u_ctx_hi0.u_macro] getBBox]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setLocation [expr {[$macro xMax] + 460}] [expr {[$macro yMin] + 27200}]
  break
}

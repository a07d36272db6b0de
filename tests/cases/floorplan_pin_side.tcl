# expect: pin lane0_data\[0\] on north, planned west
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm ""
foreach candidate [$block getBTerms] {
  if {[string map {\\ ""} [$candidate getName]] eq "lane0_data\[0\]"} { set bterm $candidate }
}
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [[[ord::get_db] getTech] findLayer met2]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
set x [expr {[$die xMax] / 2 / 460 * 460 + 230}]
odb::dbBox_create $bpin $layer [expr {$x - 140}] [expr {[$die yMax] - 1000}] [expr {$x + 140}] [$die yMax]
$bpin setPlacementStatus PLACED

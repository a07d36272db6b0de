# expect: lane_clk1 is pin 1 of 12 from the south, not in the middle
set block [ord::get_db_block]
set clock ""
set bottom ""
foreach bterm [$block getBTerms] {
  set name [string map {\\ ""} [$bterm getName]]
  if {$name eq "lane_clk1"} { set clock $bterm }
  if {[string match lane1_* $name] && ($bottom eq "" || [[$bterm getBBox] yMin] < [[$bottom getBBox] yMin])} {
    set bottom $bterm
  }
}
set box [lindex [[lindex [$clock getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
set y [expr {[[$bottom getBBox] yMin] - 6800}]
odb::dbBPin_destroy [lindex [$clock getBPins] 0]
set bpin [odb::dbBPin_create $clock]
odb::dbBox_create $bpin $layer $x0 $y $x1 [expr {$y + $height}]
$bpin setPlacementStatus PLACED

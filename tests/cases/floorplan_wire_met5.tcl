# expect: routing: 1 of 1 nets above met4
set block [ord::get_db_block]
set net ""
foreach candidate [$block getNets] {
  if {![$candidate isSpecial] && [$candidate getSigType] eq "SIGNAL" && [$candidate getWire] eq "NULL"} {
    set net $candidate
    break
  }
}
set box [$block getCoreArea]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer met5] ROUTED
$encoder addPoint [expr {[$box xMin] + 100000}] [expr {[$box yMin] + 100000}]
$encoder addPoint [expr {[$box xMin] + 150000}] [expr {[$box yMin] + 100000}]
$encoder end

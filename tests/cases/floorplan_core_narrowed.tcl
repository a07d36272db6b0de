# expect: width over height 1\.[0-3]
set block [ord::get_db_block]
set core [$block getCoreArea]
$core set_xhi [expr {[$core xMin] + [$core dx] * 4 / 5}]
$block setCoreArea $core

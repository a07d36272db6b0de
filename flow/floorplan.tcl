source flow/common.tcl
source flow/scan.tcl

read_kit
read_verilog $build_dir/synth/$design.v
link_design $design
read_constraints $func_sdc
check_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# core area from cell area with scan flops, and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^sky130_fd_sc_hd__(df\w+)$} [$master getName] -> flop]} {
    set twin [$db findMaster sky130_fd_sc_hd__s$flop]
    if {$twin ne "NULL"} { set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}] }
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
puts [format "cell area with scan %.0f um2, macro area %.0f um2, core area %.0f um2" $cell_area $macro_area $core_area]

# sram tops sit 0.8 um above a multiple of 6.9 um, where their pins routed cleanly
proc snap_top {top direction} {
  global macro_top_pitch macro_top_offset
  set steps [expr {($top - $macro_top_offset) / $macro_top_pitch}]
  switch $direction {
    up { set steps [expr {ceil($steps - 1e-6)}] }
    down { set steps [expr {floor($steps + 1e-6)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {$steps * $macro_top_pitch + $macro_top_offset}]
}

# outline: core height in whole rows, core origin on the row grid
set site_width [um [[$db findMaster $tap_cell] getWidth]]
set row_height [um [[$db findMaster $tap_cell] getHeight]]
set rows $core_rows
set core_height [expr {$rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline at RTL freeze: core %.2f by %.2f um, cells with scan and macros %.1f%% of it (sized from %.0f%%: %.0f um2)" \
  $core_width $core_height [expr {$utilization * 100}] [expr {$core_utilization * 100}] $core_area]
if {abs($utilization - $core_utilization) > 0.03} { error "floorplan: cells and macros take [format %.1f [expr {$utilization * 100}]]% of the frozen outline" }
set core_x0 [expr {round($core_margin / $site_width) * $site_width}]
set core_y0 [expr {round($core_margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks

# macro columns, west to east, each listed south to north with its orientation; a read
# port (port 1) faces north in R0 and south in MX, so each pair shares one read channel
set columns {
  {u_slot_map0 R0 u_slot_map1 MX u_slot_map2 R0 u_slot_map3 MX}
  {u_ctx_lo0 R0 u_ctx_hi0 MX u_ctx_lo1 R0 u_ctx_hi1 MX}
  {u_pack0 R0 u_pack1 MX}
}
set column_widths {}
foreach column $columns {
  set master [[$block findInst [lindex $column 0].u_macro] getMaster]
  lappend column_widths [um [$master getWidth]]
}
set free_width [expr {$core_width - [tcl::mathop::+ {*}$column_widths]}]
if {$free_width < 0} { error "macro columns are wider than the core" }

set x $core_x0
foreach column $columns width $column_widths spacing [lrange $column_spacing 0 2] {
  set x [expr {round(($x + $spacing * $free_width) / $site_width) * $site_width}]
  set count [expr {[llength $column] / 2}]
  set heights {}
  foreach {name orient} $column {
    lappend heights [um [[[$block findInst $name.u_macro] getMaster] getHeight]]
  }
  set bottom [expr {$core_y0 + $macro_edge_gap}]
  set top [expr {$core_y1 - $macro_edge_gap}]
  set channel [expr {($top - $bottom - [tcl::mathop::+ {*}$heights]) / ($count - 1)}]
  set top_ideal $bottom
  set index 0
  foreach {name orient} $column height $heights {
    set top_ideal [expr {$top_ideal + $height}]
    set direction [expr {$index == 0 ? "up" : $index == $count - 1 ? "down" : "nearest"}]
    set y_top [snap_top $top_ideal $direction]
    set inst [$block findInst $name.u_macro]
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round(($y_top - $height) * $dbu) - [$box yMin]}]
    $inst setPlacementStatus FIRM
    set top_ideal [expr {$top_ideal + $channel}]
    incr index
  }
  set x [expr {$x + $width}]
}

# macro gaps: rows beside a macro must be wide enough for taps, channels wide enough for the pins
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  puts [format "%-22s %-3s x %8.2f y %8.2f top %8.2f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box yMax]]]
}
foreach first $macro_boxes {
  lassign $first name x0 y0 x1 y1
  foreach gap [list [expr {$y0 - $core_y0}] [expr {$core_y1 - $y1}]] {
    if {$gap > 0.01 && $gap < $tap_distance} { error "$name leaves a $gap um strip at the core edge" }
  }
  foreach second $macro_boxes {
    lassign $second other ox0 oy0 ox1 oy1
    if {$other eq $name || $ox0 >= $x1 || $ox1 <= $x0 || $oy0 < $y1} continue
    if {$oy0 - $y1 < $macro_channel_min} { error "$name and $other leave a channel of [expr {$oy0 - $y1}] um" }
  }
}

# lane pins, west edge, lane 0 southmost, each clock in the middle of its group
set lane_order {data[0] data[1] data[2] data[3] slot fp clk par data[4] data[5] data[6] data[7]}
set min_width [[[$db getTech] findLayer $pin_layer_horizontal] getWidth]
foreach lane {0 1 2 3} {
  set centre [expr {$core_y0 + ($lane + 0.5) * $core_height / 4}]
  set y [expr {$centre - ([llength $lane_order] - 1) / 2.0 * $lane_pin_pitch}]
  foreach pin $lane_order {
    set name [expr {$pin eq "clk" ? "lane_clk$lane" : "lane${lane}_$pin"}]
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y] \
      -pin_size [list [expr {4 * [um $min_width]}] [um $min_width]] -force_to_die_boundary
    set y [expr {$y + $lane_pin_pitch}]
  }
}
pin_constraints
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2

scan_swap

tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

check_macros
save_stage floorplan

source flow/common.tcl
source flow/backend.tcl

# the stage's own settings
# transition that a slow net is buffered below, under the 0.75 ns limit, with room for what the
# stage's own routing adds to nets that it does not buffer (r36: sram_dout_buffer207_net went
# from 0.700 to 0.770 ns at ss between the eco and trim databases)
set trim_slew_limit 0.65
# clock-pin transition at tt, under sign-off's 150 ps
set trim_clock_slew 0.14
set trim_buffer sky130_fd_sc_hd__buf_8
# loads this far from the driver, in um, go to the new buffer
set trim_far 30.0
# four rows; a new buffer placed further from its planned point stops the stage (r33: two nets
# round one macro had the same planned point, and the second buffer's free site was 8.84 um away)
set trim_move_limit 10.88
# a data delay cell that repair put in as a wire buffer, on a path that misses setup at ss, is
# swapped for this buffer in its own footprint if hold stays met through it at every corner (r33:
# wire24364, a clkdlybuf4s18_1 on a flop's Q net, took 0.725 ns at ss of the path to
# ctx_lo_din[4], which missed by 0.018 ns after the eco stage)
set trim_swap_cell sky130_fd_sc_hd__buf_4
# setup slack at ss, in ns, that the cells on a path are sized up towards, above sign-off's zero
# with room for what the stage's own routing and sign-off's reading add (r36: the flow read
# -0.013 ns where sign-off read -0.017 ns, on the one path that the eco stage left failing)
set trim_setup_margin 0.03
# sizing steps at most; each takes the one resize that most lowers the shortfall under the margin
set trim_resize_steps 40
# grid step, in um, of the path that a net takes around the macros
set trim_grid 10.0
# routing sessions, the later ones with the nets of the pins that the router found no access to
# routed again from their global routes
set trim_attempts 4

# the stage's own session (no TRIM_SESSION) buffers the slow nets and writes the buffered
# database, and each routing session routes that database
set session [expr {[info exists ::env(TRIM_SESSION)] ? $::env(TRIM_SESSION) : "stage"}]
if {$session ni {stage route}} { error "trim: unknown session kind $session" }
set buffered_db $build_dir/trim/buffered.odb
set access_file $build_dir/trim/access_pins.txt

read_kit
read_db [expr {$session eq "route" ? $buffered_db : "$build_dir/eco/$design.odb"}]
set ::clock_tree_built 1
read_constraints $func_sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
if {$session eq "stage"} { read_corner_spefs $build_dir/eco/$design }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# pins over a transition limit at one corner, from the violator report; the report prints
# names without the escapes that the database keeps before brackets
proc slow_pins {corner limit} {
  set_max_transition $limit [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -corner $corner -violators -digits 3
  set text [utl::teeStringEnd]
  set_max_transition 0.75 [current_design]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line - pin]} { lappend pins $pin }
  }
  return $pins
}
proc db_net {pin} {
  set block [ord::get_db_block]
  set slash [string last / $pin]
  set name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} {
    # a port
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} { error "trim: no pin $pin" }
    return [$bterm getNet]
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { error "trim: no pin $pin" }
  return [$iterm getNet]
}

# register and sram clock pins
set clock_pins {}
foreach pin [all_registers -clock_pins] { dict set clock_pins [get_full_name $pin] 1 }
foreach pin [get_pins -quiet *u_macro/clk*] { dict set clock_pins [get_full_name $pin] 1 }
if {![dict size $clock_pins]} { error "trim: no clock pin found" }

if {$session eq "stage"} {
# slow data nets at every corner, and clock nets with a slow clock pin at tt; the eco stage's
# count with set_max_transition -clock_path lists no pin behind a clock gate (r20)
set data_nets {}
foreach corner [dict keys $corners] {
  foreach pin [slow_pins $corner $trim_slew_limit] {
    set net [db_net $pin]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    dict set data_nets [$net getName] $net
  }
}
set clock_nets {}
foreach pin [slow_pins typ $trim_clock_slew] {
  if {![dict exists $clock_pins $pin]} continue
  set net [db_net $pin]
  dict set clock_nets [$net getName] $net
  puts "trim: clock pin $pin over $trim_clock_slew ns at tt, net [$net getName]"
}
puts "trim: [dict size $data_nets] data nets over $trim_slew_limit ns, [dict size $clock_nets] clock nets with a slow clock pin"
# nets whose loads lie beside the driver but whose routes detour, and nets on a pin over its load
# limit, are routed again from new global routes (r34's eco database: u_ctx_lo0.dout1[29] ran
# 330 um of wire for a buffer 4 um from the SRAM pin, 0.129 pF against the pin's 0.028 pF, and
# two flop outputs with every load within 20 um ran 130 to 160 um and read 0.79 and 1.13 ns at ss)
set reroute_nets {}
foreach corner [dict keys $corners] {
  utl::teeStringBegin
  report_check_types -max_capacitance -corner $corner -violators -digits 3
  set text [utl::teeStringEnd]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line - pin]} continue
    set net [db_net $pin]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    if {![dict exists $reroute_nets [$net getName]]} { puts "trim: $pin over its load limit at $corner, net [$net getName] routed again" }
    dict set reroute_nets [$net getName] $net
  }
}

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
remove_fillers

# delay cells on failing setup paths, scan_en's own paths left out as in the eco stage
set swap_master [[ord::get_db] findMaster $trim_swap_cell]
if {$swap_master eq "NULL"} { error "trim: no master $trim_swap_cell" }
set swapped_nets {}
set swapped 0
set_false_path -from [get_ports scan_en]
# the paths are kept as pin names, since the next timing update frees the path objects
set failing [lmap end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
  lmap pin [[$end path] pins] { get_full_name $pin }
}]
foreach path_pins $failing {
  foreach pin_name $path_pins {
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    if {![regexp {^(wire|place|rebuffer|split)\d+$} $inst_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![regexp {__(clkdlybuf4s\d+|dlygate4sd\d+|dlymetal6s\d+s)_\d+$} $master]} continue
    if {[$swap_master getWidth] > [[$inst getMaster] getWidth]} continue
    set old_master [$inst getMaster]
    set old_slack [get_property [lindex [find_timing_paths -path_delay max -corner slow -through [get_pins $inst_name/X] -group_path_count 1] 0] slack]
    $inst swapMaster $swap_master
    set new_slack [get_property [lindex [find_timing_paths -path_delay max -corner slow -through [get_pins $inst_name/X] -group_path_count 1] 0] slack]
    set hold Inf
    foreach corner [dict keys $corners] {
      foreach path [find_timing_paths -path_delay min -corner $corner -through [get_pins $inst_name/X] -group_path_count 1] {
        set hold [expr {min($hold, [get_property $path slack])}]
      }
    }
    if {$hold < 0.0 || $new_slack <= $old_slack} {
      $inst swapMaster $old_master
      puts [format "trim: %s (%s) kept, setup %.3f ns through it as %s, hold %.3f ns" $inst_name \
        [string map {sky130_fd_sc_hd__ ""} $master] $new_slack $trim_swap_cell $hold]
      continue
    }
    puts [format "trim: %s swapped from %s to %s, setup %.3f to %.3f ns at ss through it, hold %.3f ns" $inst_name \
      [string map {sky130_fd_sc_hd__ ""} $master] [string map {sky130_fd_sc_hd__ ""} $trim_swap_cell] $old_slack $new_slack $hold]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set swapped_nets [$net getName] $net }
    }
    incr swapped
  }
}
puts "trim: [llength $failing] endpoints under 0 ns of setup at ss, $swapped delay cells swapped"

# endpoints under the setup margin at ss, as names with their slack, and the sum of their
# shortfalls under it; path objects are not kept, since the next timing update frees them
proc setup_shortfall {} {
  global trim_setup_margin
  set total 0.0
  set ends {}
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $trim_setup_margin] {
    set slack [get_property $end slack]
    set total [expr {$total + $trim_setup_margin - $slack}]
    lappend ends [list [get_full_name [get_property $end endpoint]] $slack]
  }
  list $total $ends
}
proc worst_hold_through {inst_name} {
  global corners
  set hold Inf
  foreach corner [dict keys $corners] {
    foreach path [find_timing_paths -path_delay min -corner $corner -through [get_pins $inst_name/*] -group_path_count 1] {
      set hold [expr {min($hold, [get_property $path slack])}]
    }
  }
  return $hold
}
proc electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
# larger drives of a master's family, smallest first, without the cells that the flow may not use
proc larger_masters {master} {
  global dont_use
  if {![regexp {^(sky130_fd_sc_hd__.+)_(\d+)$} [$master getName] - family drive]} { return {} }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp {^(sky130_fd_sc_hd__.+)_(\d+)$} $name - other other_drive]} continue
      if {$other ne $family || $other_drive <= $drive} continue
      set barred 0
      foreach pattern $dont_use { if {[string match $pattern $name]} { set barred 1 } }
      if {$barred || [llength [get_lib_cells -quiet */$name]] == 0} continue
      lappend found [list $other_drive $candidate]
    }
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}
set resized {}

# paths under the setup margin at ss: the cells on the worst one are sized up within their
# family (the same function, a larger drive), one resize a step, the one that most lowers the
# shortfall of all paths under the margin, where hold through the cell stays met at every corner
# and no pin goes over its transition or load limit
set sized 0
lassign [setup_shortfall] shortfall near
puts [format "trim: %d endpoints under %.3f ns of setup at ss, shortfall %.3f ns" [llength $near] $trim_setup_margin $shortfall]
set electrical [electrical_violations]
for {set step 0} {$step < $trim_resize_steps && [llength $near]} {incr step} {
  # the cells of the worst path's data part: combinational cells that the flow may resize
  lassign [lindex [lsort -real -index 1 $near] 0] worst worst_slack
  set end_pin [get_pins -quiet $worst]
  if {![llength $end_pin]} { set end_pin [get_ports $worst] }
  set path [lindex [find_timing_paths -path_delay max -corner slow -to $end_pin -group_path_count 1] 0]
  set path_pins [lmap pin [[$path path] pins] { get_full_name $pin }]
  set best {}
  set best_shortfall $shortfall
  foreach pin_name $path_pins {
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
    # the clock network's cells are left to the tree
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_cell 1 }
    }
    if {$clock_cell || [regexp {clk} [[$inst getMaster] getName]]} continue
    set old_master [$inst getMaster]
    foreach candidate [larger_masters $old_master] {
      $inst swapMaster $candidate
      lassign [setup_shortfall] trial -
      set keep [expr {$trial < $best_shortfall - 0.0005 && [electrical_violations] <= $electrical
        && [worst_hold_through [get_full_name [get_cells -quiet [$inst getName]]]] >= 0.0}]
      $inst swapMaster $old_master
      if {$keep} {
        set best [list $inst $candidate]
        set best_shortfall $trial
      }
    }
  }
  if {![llength $best]} {
    puts [format "trim: no resize lowers the shortfall of %.3f ns further; worst endpoint %s at %.3f ns" $shortfall \
      $worst $worst_slack]
    break
  }
  lassign $best inst candidate
  set from [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
  $inst swapMaster $candidate
  dict set resized [$inst getName] $inst
  incr sized
  lassign [setup_shortfall] shortfall near
  puts [format "trim: %s sized up from %s to %s, shortfall %.3f ns over %d endpoints" [$inst getName] $from \
    [string map {sky130_fd_sc_hd__ ""} [$candidate getName]] $shortfall [llength $near]]
}
unset_path_exceptions -from [get_ports scan_en]
puts "trim: $sized cells sized up, [llength $near] endpoints left under $trim_setup_margin ns of setup at ss"

# sites taken by cells, macros with their halos, and blockages, by row from the lowest
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}
set row_base [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken {}
proc take {x0 y0 x1 y1} {
  global taken row_base row_height
  for {set index [expr {($y0 - $row_base) / $row_height}]} {$row_base + $index * $row_height < $y1} {incr index} {
    dict lappend taken $index [list $x0 $x1]
  }
}
set site_width [lindex $rows 0 4]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    take [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  } elseif {[[$inst getMaster] isBlock]} {
    # the macros carry no halo in the database, where the floorplan's halo only cut the rows
    set margin [expr {round($macro_halo * $dbu)}]
    take [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  } elseif {[[$inst getMaster] getName] eq $tie_cell} {
    # with the padding of one site
    take [expr {[$box xMin] - $site_width}] [$box yMin] [expr {[$box xMax] + $site_width}] [$box yMax]
  } else {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# the free site nearest to a point, searched row by row outwards, as x y orient
proc free_site {x y width} {
  global rows taken row_base row_height
  set best {}
  set best_distance inf
  foreach row [lsort -integer -index 0 [lmap row $rows {list [expr {abs([lindex $row 0] - $y)}] {*}$row}]] {
    lassign $row dy row_y x0 x1 orient step
    if {$dy >= $best_distance} break
    set index [expr {($row_y - $row_base) / $row_height}]
    set spans [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]
    set start $x0
    foreach span [concat [lsort -integer -index 0 $spans] [list [list $x1 $x1]]] {
      # sites in the gap before this span
      lassign $span left right
      set left [expr {min($left, $x1)}]
      set low [expr {$x0 - (($x0 - $start) / $step) * $step}]
      set high [expr {$x0 + (($left - $width - $x0) / $step) * $step}]
      if {$low <= $high} {
        set site_x [expr {$x0 + round(double($x - $x0) / $step) * $step}]
        set site_x [expr {min(max($site_x, $low), $high)}]
        set distance [expr {abs($site_x - $x) + $dy}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $site_x $row_y $orient]
        }
      }
      set start [expr {max($start, $right)}]
      if {$start >= $x1} break
    }
  }
  return $best
}

# signal routes go around the macros, so a net whose midpoint lies inside one runs along a
# detour (r23: 1,121 um of met1 and met2 round the west side of u_slot_map0 for 430 um of height),
# and a buffer on the free site nearest to that midpoint, at the macro's edge beside the driver or
# the loads, leaves the whole detour on one side. such a net's buffer goes halfway along the
# shortest path round the macros instead, found on a grid whose cells inside a macro are closed.
set grid_step [expr {round($trim_grid * $dbu)}]
set die [$block getDieArea]
set grid_x0 [$die xMin]
set grid_y0 [$die yMin]
set grid_columns [expr {[$die dx] / $grid_step + 1}]
set grid_rows [expr {[$die dy] / $grid_step + 1}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $macro_boxes]} { error "trim: no macro found" }
array set closed {}
foreach macro $macro_boxes {
  lassign $macro - x0 y0 x1 y1
  for {set i [expr {max(0, ($x0 - $grid_x0) / $grid_step)}]} {$i < $grid_columns} {incr i} {
    set cx [expr {$grid_x0 + $i * $grid_step + $grid_step / 2}]
    if {$cx >= $x1} break
    if {$cx <= $x0} continue
    for {set j [expr {max(0, ($y0 - $grid_y0) / $grid_step)}]} {$j < $grid_rows} {incr j} {
      set cy [expr {$grid_y0 + $j * $grid_step + $grid_step / 2}]
      if {$cy >= $y1} break
      if {$cy > $y0} { set closed($i,$j) 1 }
    }
  }
}

# the macro whose outline holds a point, or empty
proc macro_at {x y} {
  global macro_boxes
  foreach macro $macro_boxes {
    lassign $macro name x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $name }
  }
  return {}
}

# the point halfway along the shortest grid path between two points that avoids the macros,
# and the path's length in dbu; the end cells may lie in a macro
proc path_midpoint {from to} {
  global closed grid_step grid_x0 grid_y0 grid_columns grid_rows
  set ends {}
  foreach point [list $from $to] {
    lassign $point x y
    lappend ends "[expr {min(max(($x - $grid_x0) / $grid_step, 0), $grid_columns - 1)}],[expr {min(max(($y - $grid_y0) / $grid_step, 0), $grid_rows - 1)}]"
  }
  lassign $ends start goal
  array set parent [list $start {}]
  set queue [list $start]
  set head 0
  while {$head < [llength $queue]} {
    set here [lindex $queue $head]
    incr head
    if {$here eq $goal} break
    lassign [split $here ,] i j
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set ni [expr {$i + $di}]
      set nj [expr {$j + $dj}]
      if {$ni < 0 || $nj < 0 || $ni >= $grid_columns || $nj >= $grid_rows} continue
      set next $ni,$nj
      if {[info exists parent($next)] || ([info exists closed($next)] && $next ne $goal)} continue
      set parent($next) $here
      lappend queue $next
    }
  }
  if {![info exists parent($goal)]} { error "trim: no path round the macros from $from to $to" }
  set path {}
  for {set here $goal} {$here ne ""} {set here $parent($here)} { lappend path $here }
  lassign [split [lindex $path [expr {[llength $path] / 2}]] ,] i j
  list [expr {$grid_x0 + $i * $grid_step + $grid_step / 2}] [expr {$grid_y0 + $j * $grid_step + $grid_step / 2}] \
    [expr {([llength $path] - 1) * $grid_step}]
}

# a slow data net gets a buffer halfway between its driver and its far loads, which take it,
# on the free site nearest to that point; where that point lies inside a macro, halfway along
# the path round the macros to the far load nearest to the loads' centre
set buffer_width [[[ord::get_db] findMaster $trim_buffer] getWidth]
set planned {}
set buffers 0
set touched {}
dict for {name net} $data_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { puts "trim: $name has no driving cell, left"; continue }
  lassign [[$driver getInst] getLocation] x0 y0
  set far {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [[$iterm getInst] getLocation] ix iy
    if {(abs($ix - $x0) + abs($iy - $y0)) < $trim_far * $dbu} continue
    lappend far $iterm
    incr x $ix
    incr y $iy
  }
  if {![llength $far]} {
    puts "trim: $name has no load beyond $trim_far um, routed again"
    dict set reroute_nets $name $net
    continue
  }
  set load_count [expr {[llength [$net getITerms]] - 1}]
  set location [list [expr {($x0 + $x / [llength $far]) / 2}] [expr {($y0 + $y / [llength $far]) / 2}]]
  set around ""
  set macro [macro_at {*}$location]
  if {$macro ne ""} {
    set centre [list [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]]
    set nearest {}
    set nearest_distance inf
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] ix iy
      set distance [expr {abs($ix - [lindex $centre 0]) + abs($iy - [lindex $centre 1])}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest [list $ix $iy]
      }
    }
    lassign [path_midpoint [list $x0 $y0] $nearest] mid_x mid_y length
    set around [format ", in %s, so halfway along %.0f um round the macros" $macro [expr {double($length) / $dbu}]]
    set location [list $mid_x $mid_y]
  }
  while {[$block findInst trim_buffer$buffers] ne "NULL"} { incr buffers }
  set site [free_site {*}$location $buffer_width]
  if {![llength $site]} { error "trim: no free site for trim_buffer$buffers" }
  lassign $site site_x site_y orient
  set cell [insert_cell $trim_buffer trim_buffer$buffers $net $far [list $site_x $site_y]]
  $cell setOrient $orient
  $cell setLocation $site_x $site_y
  set box [$cell getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  dict set planned trim_buffer$buffers $location
  puts "trim: $name, [llength $far] of $load_count loads to trim_buffer$buffers$around at [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}] um,\
    free site [format "%.2f %.2f" [expr {double($site_x) / $dbu}] [expr {double($site_y) / $dbu}]] um"
  dict set touched $name $net
  dict set touched [[$cell findITerm X] getNet] [[$cell findITerm X] getNet]
  incr buffers
}

# the new buffers are legalized among cells that stay where they are
set unchanged {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $resized [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend unchanged $inst
}
detailed_placement
foreach inst $unchanged { $inst setPlacementStatus PLACED }

# largest move of the new buffers from their planned points, by the free site and legalization
set largest {}
set largest_move -1
dict for {name point} $planned {
  lassign $point x y
  lassign [[$block findInst $name] getLocation] final_x final_y
  set move [expr {abs($final_x - $x) + abs($final_y - $y)}]
  if {$move > $largest_move} {
    set largest_move $move
    set largest [list $name $x $y $final_x $final_y]
  }
}
if {[llength $largest]} {
  lassign $largest name x y final_x final_y
  set move [expr {double($largest_move) / $dbu}]
  puts [format "trim: largest move from a planned point %s, planned %.2f %.2f um, placed %.2f %.2f um, %.2f um" $name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($final_x) / $dbu}] [expr {double($final_y) / $dbu}] $move]
  if {$move > $trim_move_limit} {
    error [format "trim: %s placed %.2f um from its planned point, over the limit of %.2f um" $name $move $trim_move_limit]
  }
}

# nets of the new and moved cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}

# slow clock nets and the changed nets are routed again from new global routes
dict for {name net} $clock_nets { dict set touched $name $net }
dict for {name net} $swapped_nets { dict set touched $name $net }
dict for {name inst} $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $reroute_nets { dict set touched $name $net }
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "trim: $buffers buffers, [dict size $touched] nets to route again"
file mkdir $build_dir/trim
route_globally $build_dir/trim/congestion.rpt
filler_placement [concat $decap_cells $fill_cells]
global_connect
write_db $buffered_db

# detailed routing runs in sessions of its own, since a failed detailed route leaves its
# session's database half routed (r27 stopped here on DRT-1231 at a flop's reset pin)
set access {}
close [open $access_file w]
file delete -force $build_dir/trim/$design.odb
set ::env(TRIM_SESSION) route
set routed 0
for {set attempt 1} {$attempt <= $trim_attempts} {incr attempt} {
  set log $build_dir/trim/route$attempt.log
  set failed [catch {exec openroad -no_init -no_splash -exit flow/trim.tcl >& $log}]
  set in [open $log]
  set text [read $in]
  close $in
  puts $text
  if {!$failed} {
    puts "trim: routed in session $attempt"
    set routed 1
    break
  }
  set errors [regexp -all -inline -line {^.*(ERROR|Error).*$} $text]
  puts "trim: session $attempt failed ([lindex $errors 0]), see $log"
  # the router prints the database's names, brackets escaped
  set found 0
  foreach {- pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {$pin in $access} continue
    lappend access $pin
    incr found
  }
  if {!$found} break
  set out [open $access_file w]
  puts $out [join $access \n]
  close $out
  puts "trim: $found more pins without access point have their nets routed again in the next session"
}
if {!$routed} { error "trim: detailed routing failed, no database written, see $log" }
exit
}

# nets of the pins that the router found no access to in an earlier session lose their wires
# and are routed from new global routes
set in [open $access_file]
set pins [split [string trim [read $in]] \n]
close $in
foreach pin $pins {
  set net [db_net $pin]
  if {$net eq "NULL"} { error "trim: pin $pin has no net" }
  set wire [$net getWire]
  puts "trim: net [$net getName] of pin $pin, which the router found no access to, is routed again[expr {$wire eq "NULL" ? " (no wires already)" : ""}]"
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
if {[llength $pins]} { route_globally $build_dir/trim/access_congestion.rpt }

set drc_file $build_dir/trim/drc.rpt
pin_access
detailed_route -droute_end_iter $detailed_route_iterations -output_drc $drc_file -verbose 1
set round 0
while {[set antennas [check_antennas -report_file $build_dir/trim/antenna.rpt]] && $round < $antenna_rounds} {
  puts "antenna round [incr round]: $antennas violating nets"
  remove_fillers
  repair_antennas $antenna_diode -iterations 2 -ratio_margin $antenna_margin -allow_congestion
  filler_placement [concat $decap_cells $fill_cells]
  global_connect
  detailed_route -droute_end_iter $detailed_route_iterations -output_drc $drc_file -verbose 1
}
set violations [count_violations $drc_file]
puts "trim: $violations router violations, $antennas antenna violations"
if {$violations || $antennas} { error "trim: $violations router violations, $antennas antenna violations" }

check_placement -verbose
check_supplies
save_stage trim
extract_corners $build_dir/trim/$design.spef
report_stage trim slow
report_stage trim fast
report_slack trim
set slow_data 0
foreach corner [dict keys $corners] { incr slow_data [llength [slow_pins $corner 0.75]] }
set slow_clock 0
foreach pin [slow_pins typ 0.15] { if {[dict exists $clock_pins $pin]} { incr slow_clock } }
puts "trim: after routing, $slow_data pins over 0.75 ns over the corners, $slow_clock clock pins over 0.15 ns at tt"

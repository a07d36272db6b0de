set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# macro columns, west to east
set columns {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach box [lsort -real -index 0 $macro_boxes] {
  lassign $box x0 y0 x1 y1
  if {[llength $columns] && $x0 < [lindex $columns end 1]} {
    lassign [lindex $columns end] cx0 cx1 boxes
    lset columns end [list $cx0 [expr {max($cx1, $x1)}] [concat $boxes [list $box]]]
  } else {
    lappend columns [list $x0 $x1 [list $box]]
  }
}
if {![llength $columns]} { error "no macro column found" }

# free rectangles: channels between the columns and gaps within each column
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set rects {}
set x $core_x0
foreach column $columns {
  lassign $column x0 x1 boxes
  if {$x0 > $x} { lappend rects [list $x $core_y0 $x0 $core_y1] }
  set y $core_y0
  foreach box [lsort -real -index 1 $boxes] {
    if {[lindex $box 1] > $y} { lappend rects [list $x0 $y $x1 [lindex $box 1]] }
    set y [expr {max($y, [lindex $box 3])}]
  }
  if {$y < $core_y1} { lappend rects [list $x0 $y $x1 $core_y1] }
  set x $x1
}
if {$x < $core_x1} { lappend rects [list $x $core_y0 $core_x1 $core_y1] }

proc row_free {y xa xb} {
  global macro_boxes
  set low [expr {min($xa, $xb)}]
  set high [expr {max($xa, $xb)}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 > $low && $x0 < $high && $y > $y0 && $y < $y1} { return 0 }
  }
  return 1
}

proc column_free {x ya yb} {
  global macro_boxes
  set low [expr {min($ya, $yb)}]
  set high [expr {max($ya, $yb)}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$y1 > $low && $y0 < $high && $x > $x0 && $x < $x1} { return 0 }
  }
  return 1
}

# spanning tree length over points
proc tree_length {points} {
  set count [llength $points]
  if {$count < 2} { return 0.0 }
  set best [lrepeat $count Inf]
  set done [lrepeat $count 0]
  lset best 0 0.0
  set total 0.0
  for {set step 0} {$step < $count} {incr step} {
    set pick -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $done $i] && ($pick < 0 || [lindex $best $i] < [lindex $best $pick])} { set pick $i }
    }
    lset done $pick 1
    set total [expr {$total + [lindex $best $pick]}]
    lassign [lindex $points $pick] px py
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $done $i]} continue
      lassign [lindex $points $i] x y
      set d [expr {abs($x - $px) + abs($y - $py)}]
      if {$d < [lindex $best $i]} { lset best $i $d }
    }
  }
  return $total
}

# sinks are {iterm x y cap}
proc centre_of {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

proc sink_load {sinks} {
  global clock_wire_cap
  set points [list [centre_of $sinks]]
  set load 0.0
  foreach sink $sinks {
    lappend points [lrange $sink 1 2]
    set load [expr {$load + [lindex $sink 3]}]
  }
  expr {$load + $clock_wire_cap * [tree_length $points]}
}

# halves at the median across the longer side, until each part is within the load
proc split_sinks {sinks limit} {
  if {[llength $sinks] < 2 || [sink_load $sinks] <= $limit} { return [list $sinks] }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]
}

proc clamp_to {point rect {margin 5.0}} {
  lassign $point x y
  lassign $rect x0 y0 x1 y1
  list [expr {min(max($x, $x0 + $margin), $x1 - $margin)}] [expr {min(max($y, $y0 + $margin), $y1 - $margin)}]
}

proc dbu_point {point} {
  lmap value $point {expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}}
}

proc sink_of {iterm cap} {
  lassign [[$iterm getInst] getLocation] x y
  list $iterm [um $x] [um $y] $cap
}

proc rect_of {point} {
  global rects
  lassign $point x y
  set best -1
  set best_distance Inf
  set index 0
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set d [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$d < $best_distance} {
      set best $index
      set best_distance $d
    }
    incr index
  }
  return $best
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "[$inst getName] has no output"
}

# sinks of core_clk as placed
set clock_net [[$block findBTerm core_clk] getNet]
set egress_pins [egress_clock_pins]
set egress_names [lmap iterm $egress_pins {[$iterm getInst] getName}]
set registers {}
set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match *sdlclkp* [$master getName]]} {
    lappend gates [$inst getName]
  } elseif {[$master isSequential]} {
    if {[$inst getName] ni $egress_names} { lappend registers [sink_of $iterm $clock_pin_cap] }
  } else {
    error "core_clk reaches [$inst getName] ([$master getName]) before its tree is built"
  }
}
puts "core_clk: [llength $registers] registers, [llength $gates] clock gates, [llength $egress_pins] egress registers"

# first level: a cell beside every group of sinks, each taken as a sink {iterm x y cap} of a region;
# gates are cloned, since an entry's registers are spread by bit over 600 to 800 um and a gate
# that drives them all, directly or through buffers, cost about 1 ns at ss in the first trial;
# a clone takes the gate's name with _clone and a number, and the flow stops on a name in use
set first_level {}
set clones 0
foreach name $gates {
  set gate [$block findInst $name]
  if {[[$gate getMaster] getName] ne $clock_gate_strong} { set gate [replace_master $gate $clock_gate_strong] }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![[[$iterm getInst] getMaster] isSequential]} { error "$name drives [[$iterm getInst] getName], not a register" }
    lappend sinks [sink_of $iterm $clock_pin_cap]
  }
  set groups [split_sinks $sinks $gate_load]
  set index 0
  foreach group $groups {
    set location [centre_of $group]
    if {$index == 0} {
      set cell $gate
    } else {
      set clone_name ${name}_clone$index
      if {[$block findInst $clone_name] ne "NULL" || [$block findNet ${clone_name}_net] ne "NULL"} { error "$clone_name is taken" }
      set cell [odb::dbInst_create $block [$gate getMaster] $clone_name]
      foreach pin {GATE SCE CLK} { [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      set net [odb::dbNet_create $block ${clone_name}_net]
      [$cell findITerm GCLK] connect $net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      incr clones
    }
    $cell setLocation {*}[dbu_point $location]
    $cell setPlacementStatus PLACED
    lappend first_level [list gate [$cell findITerm CLK] {*}$location $gate_pin_cap]
    incr index
  }
}
puts "[llength $gates] clock gates with $clones clones"

# ungated registers: leaf buffers by free rectangle
set by_rect {}
foreach sink $registers { dict lappend by_rect [rect_of [lrange $sink 1 2]] $sink }
set leaves 0
dict for {index sinks} $by_rect {
  foreach group [split_sinks $sinks $leaf_load] {
    set location [clamp_to [centre_of $group] [lindex $rects $index]]
    set cell [insert_cell $leaf_buffer clock_leaf$leaves $clock_net [lmap sink $group {lindex $sink 0}] [dbu_point $location]]
    lappend first_level [list register [$cell findITerm A] {*}$location $leaf_cap]
    incr leaves
  }
}

# egress registers on leaves of their own, whose nets the clock report finds by name
set egress_sinks [lmap iterm $egress_pins {sink_of $iterm $clock_pin_cap}]
set index 0
foreach group [split_sinks $egress_sinks $leaf_load] {
  set location [centre_of $group]
  set cell [insert_cell $leaf_buffer egress_clock$index $clock_net [lmap sink $group {lindex $sink 0}] [dbu_point $location]]
  lappend first_level [list egress [$cell findITerm A] {*}$location $leaf_cap]
  incr index
}
puts "$leaves register leaves, $index egress leaves"

# a buffer beside each sram clock pin, outside the halo: in the first trial a pin joined to a
# register leaf a few hundred um away saw 0.33 ns of transition at tt
set offset [expr {($macro_halo + 1.0) * $dbu}]
set index 0
foreach iterm $sram_pins {
  set box [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set width [[$db findMaster $sram_clock_buffer] getWidth]
  set height [[$db findMaster $sram_clock_buffer] getHeight]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
  set edges [list \
    [expr {[$pin xMin] - [$box xMin]}] [list [expr {[$box xMin] - $offset - $width}] $y] \
    [expr {[$box xMax] - [$pin xMax]}] [list [expr {[$box xMax] + $offset}] $y] \
    [expr {[$pin yMin] - [$box yMin]}] [list $x [expr {[$box yMin] - $offset - $height}]] \
    [expr {[$box yMax] - [$pin yMax]}] [list $x [expr {[$box yMax] + $offset}]]]
  set location [lindex [lsort -real -stride 2 -index 0 $edges] 1]
  set cell [insert_cell $sram_clock_buffer sram_clock$index $clock_net [list $iterm] [lmap value $location {expr {round($value)}}]]
  lappend first_level [list register [$cell findITerm A] {*}[lmap value $location {um $value}] $leaf_cap]
  incr index
}
puts "$index sram clock pins with a buffer each"

# regions: first-level cells of one kind in one free rectangle, halved until within the load
set by_kind {}
foreach item $first_level {
  lassign $item kind iterm x y cap
  dict lappend by_kind "$kind [rect_of [list $x $y]]" [list $iterm $x $y $cap]
}
set region_plan {}
dict for {key sinks} $by_kind {
  lassign $key kind index
  foreach group [split_sinks $sinks [dict get $region_load $kind]] {
    lappend region_plan [list $kind [clamp_to [centre_of $group] [lindex $rects $index]] [lmap sink $group {lindex $sink 0}]]
  }
}

# the trunk is built of clkinv_16, which covers about 1.2 mm of route in 0.36 ns at ss where a
# clkbuf_16 took 0.6 ns, which the regions 3 to 4 mm of route from the pin cannot spare
set repeaters {}
proc add_repeater {x y loads} {
  global repeaters
  lappend repeaters [list $x $y $loads]
  list repeater [expr {[llength $repeaters] - 1}]
}

proc free_path {a b} {
  lassign $a xa ya
  lassign $b xb yb
  expr {([row_free $ya $xa $xb] && [column_free $xb $ya $yb]) || ([column_free $xa $ya $yb] && [row_free $yb $xa $xb])}
}

# items are {load x y cap parity}; each group starts from the item farthest from the pin and takes
# the nearest items of the same parity that its driver can reach across free space while the load
# allows, so that every region below a group has the same number of inverters above it
# a group's driver sits at its member nearest the pin, which shortens the routes above it
proc group_point {group} {
  global pin
  lassign $pin px py
  set best {}
  foreach item $group {
    set d [expr {abs([lindex $item 1] - $px) + abs([lindex $item 2] - $py)}]
    if {![llength $best] || $d < [lindex $best 0]} { set best [list $d [lindex $item 1] [lindex $item 2]] }
  }
  lrange $best 1 2
}
proc group_load {group} {
  global clock_wire_cap
  set points [list [group_point $group]]
  set load 0.0
  foreach item $group {
    lappend points [lrange $item 1 2]
    set load [expr {$load + [lindex $item 3]}]
  }
  expr {$load + $clock_wire_cap * [tree_length $points]}
}
proc group_items {items limit} {
  global pin clock_wire_cap
  lassign $pin px py
  set items [lsort -real -decreasing -index 0 [lmap item $items {
    list [expr {abs([lindex $item 1] - $px) + abs([lindex $item 2] - $py)}] {*}$item
  }]]
  set items [lmap item $items {lrange $item 1 end}]
  set groups {}
  while {[llength $items]} {
    set group [list [lindex $items 0]]
    set items [lrange $items 1 end]
    while {[llength $items]} {
      set centre [centre_of $group]
      set best -1
      set best_distance Inf
      set index 0
      foreach item $items {
        set d [expr {abs([lindex $item 1] - [lindex $centre 0]) + abs([lindex $item 2] - [lindex $centre 1])}]
        if {$d < $best_distance && [lindex $item 4] == [lindex $group 0 4] && [free_path $centre [lrange $item 1 2]]} {
          set best $index
          set best_distance $d
        }
        incr index
      }
      if {$best < 0} break
      set trial [concat $group [list [lindex $items $best]]]
      if {[group_load $trial] > $limit} break
      set group $trial
      set items [lreplace $items $best $best]
    }
    lappend groups $group
  }
  return $groups
}

set pin_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set pin [clamp_to [list [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]] \
  $core_box 2.0]

# regions merged level by level, each group of two or more under an inverter at its centre
set items {}
set index 0
foreach region $region_plan {
  lappend items [list [list region $index] {*}[lindex $region 1] $region_input_cap 1]
  incr index
}
set levels 0
while 1 {
  set groups [group_items $items $trunk_load]
  if {[llength $groups] == [llength $items]} break
  set items {}
  foreach group $groups {
    if {[llength $group] == 1} {
      lappend items [lindex $group 0]
      continue
    }
    set location [group_point $group]
    lappend items [list [add_repeater {*}$location [lmap item $group {lindex $item 0}]] {*}$location $trunk_input_cap \
      [expr {1 - [lindex $group 0 4]}]]
  }
  incr levels
}
puts "$levels levels of trunk groups, [llength $items] left for the routes from the pin"

# routes from the pin to the groups left: the middle of every channel and strip that runs the
# core's height, and rows through the gaps of the columns
set lines {}
foreach rect $rects {
  lassign $rect x0 y0 x1 y1
  if {$y0 <= $core_y0 && $y1 >= $core_y1} { lappend lines [expr {($x0 + $x1) / 2}] }
}
set rows {}
foreach rect $rects {
  lassign $rect x0 y0 x1 y1
  if {$y0 > $core_y0 || $y1 < $core_y1} { lappend rows [expr {round(($y0 + $y1) / 2)}] }
}
set rows [lsort -real -unique $rows]
set low_row [lindex $rows 0]
set high_row [lindex $rows end]

set node_count 0
proc add_node {x y} {
  global node_count node_x node_y
  set node_x($node_count) $x
  set node_y($node_count) $y
  return [expr {[incr node_count] - 1}]
}
set on_line {}
set on_row {}
foreach x $lines {
  foreach y $rows {
    set node [add_node $x $y]
    dict lappend on_line $x $node
    dict lappend on_row $y $node
  }
}

# a point joins a line across free space, or a row from above or below
proc join_node {x y} {
  global lines rows low_row high_row on_line on_row
  set best {}
  foreach line $lines {
    if {![row_free $y $x $line]} continue
    set stub [expr {abs($x - $line)}]
    if {![llength $best] || $stub < [lindex $best 0]} { set best [list $stub line $line [expr {min(max($y, $low_row), $high_row)}]] }
  }
  foreach row $rows {
    if {![column_free $x $y $row]} continue
    set reach 0
    foreach line $lines { if {[row_free $row $x $line]} { set reach 1 } }
    if {!$reach} continue
    set stub [expr {abs($y - $row)}]
    if {![llength $best] || $stub < [lindex $best 0]} { set best [list $stub row $x $row] }
  }
  if {![llength $best]} { error "no trunk route reaches $x $y" }
  lassign $best stub kind jx jy
  set node [add_node $jx $jy]
  if {$kind eq "line"} { dict lappend on_line $jx $node } else { dict lappend on_row $jy $node }
  return $node
}

set item_nodes [lmap item $items {join_node {*}[lrange $item 1 2]}]
set source [join_node {*}$pin]

set edges {}
dict for {x nodes} $on_line {
  set nodes [lsort -command {apply {{a b} {expr {$::node_y($a) < $::node_y($b) ? -1 : 1}}}} $nodes]
  foreach a [lrange $nodes 0 end-1] b [lrange $nodes 1 end] { dict lappend edges $a $b; dict lappend edges $b $a }
}
dict for {y nodes} $on_row {
  set nodes [lsort -command {apply {{a b} {expr {$::node_x($a) < $::node_x($b) ? -1 : 1}}}} $nodes]
  foreach a [lrange $nodes 0 end-1] b [lrange $nodes 1 end] {
    if {![row_free $y $node_x($a) $node_x($b)]} continue
    dict lappend edges $a $b
    dict lappend edges $b $a
  }
}

# shortest routes from the pin
for {set node 0} {$node < $node_count} {incr node} {
  set reach($node) Inf
  set done($node) 0
}
set reach($source) 0.0
set from($source) -1
while 1 {
  set pick -1
  for {set node 0} {$node < $node_count} {incr node} {
    if {!$done($node) && $reach($node) < Inf && ($pick < 0 || $reach($node) < $reach($pick))} { set pick $node }
  }
  if {$pick < 0} break
  set done($pick) 1
  if {![dict exists $edges $pick]} continue
  foreach next [dict get $edges $pick] {
    set d [expr {$reach($pick) + abs($node_x($pick) - $node_x($next)) + abs($node_y($pick) - $node_y($next))}]
    if {$d < $reach($next)} {
      set reach($next) $d
      set from($next) $pick
    }
  }
}

# the route tree, with the groups hung on their nodes
array set children {}
array set hung {}
foreach node $item_nodes item $items {
  if {$reach($node) == Inf} { error "trunk: no route from the pin to $node_x($node) $node_y($node)" }
  lappend hung($node) $item
  while {$node != $source} {
    set parent $from($node)
    if {![info exists children($parent)] || $node ni $children($parent)} { lappend children($parent) $node }
    set node $parent
  }
}

# inverters along the routes from the groups up, each where the load below it reaches the limit
proc walk_up {load loads from to} {
  global clock_wire_cap trunk_load trunk_input_cap
  lassign $from xa ya
  lassign $to xb yb
  set length [expr {abs($xa - $xb) + abs($ya - $yb)}]
  set done 0.0
  while {$load + ($length - $done) * $clock_wire_cap > $trunk_load} {
    set done [expr {$done + max(($trunk_load - $load) / $clock_wire_cap, 0.0)}]
    set f [expr {$length > 0 ? $done / $length : 0.0}]
    set loads [list [add_repeater [expr {$xa + $f * ($xb - $xa)}] [expr {$ya + $f * ($yb - $ya)}] $loads]]
    set load $trunk_input_cap
  }
  list [expr {$load + ($length - $done) * $clock_wire_cap}] $loads
}
proc plan_trunk {node} {
  global children hung node_x node_y trunk_load trunk_input_cap
  set here [list $node_x($node) $node_y($node)]
  set parts {}
  if {[info exists hung($node)]} {
    foreach item $hung($node) {
      lassign $item load x y cap
      lappend parts [walk_up $cap [list $load] [list $x $y] $here]
    }
  }
  if {[info exists children($node)]} {
    foreach child $children($node) {
      lassign [plan_trunk $child] load loads
      lappend parts [walk_up $load $loads [list $node_x($child) $node_y($child)] $here]
    }
  }
  set total [tcl::mathop::+ 0.0 {*}[lmap part $parts {lindex $part 0}]]
  while {$total > $trunk_load} {
    set parts [lsort -real -decreasing -index 0 $parts]
    lassign [lindex $parts 0] load loads
    set parts [lreplace $parts 0 0 [list $trunk_input_cap [list [add_repeater {*}$here $loads]]]]
    set total [expr {$total - $load + $trunk_input_cap}]
  }
  list $total [concat {*}[lmap part $parts {lindex $part 1}]]
}
# with more than one group left, each group has a route of its own from the pin, and the largest
# loads at the pin get an inverter there, so that the group that holds most regions, which lies
# nearest the pin, is not driven through the long wires to the others (r34's first clock-tree
# stage: three groups left, and the group of 271 regions sat below an inverter that also drove
# 1,180 um of wire to a group of 3 on the west edge, which put the regions at 2.9 to 3.3 ns at ss
# before balancing, against r33's 2.1 to 2.8 ns with one group left)
proc plan_route {item node} {
  global node_x node_y from source
  lassign $item load x y cap
  lassign [walk_up $cap [list $load] [list $x $y] [list $node_x($node) $node_y($node)]] total loads
  while {$node != $source} {
    set parent $from($node)
    lassign [walk_up $total $loads [list $node_x($node) $node_y($node)] [list $node_x($parent) $node_y($parent)]] total loads
    set node $parent
  }
  list $total $loads
}
if {[llength $items] == 1} {
  lassign [plan_trunk $source] load loads
} else {
  set parts [lmap item $items node $item_nodes { plan_route $item $node }]
  set load [tcl::mathop::+ 0.0 {*}[lmap part $parts {lindex $part 0}]]
  while {$load > $trunk_load} {
    set parts [lsort -real -decreasing -index 0 $parts]
    lassign [lindex $parts 0] part_load part_loads
    set parts [lreplace $parts 0 0 [list $trunk_input_cap [list [add_repeater $node_x($source) $node_y($source) $part_loads]]]]
    set load [expr {$load - $part_load + $trunk_input_cap}]
  }
  set loads [concat {*}[lmap part $parts {lindex $part 1}]]
}
lassign [walk_up $load $loads [list $node_x($source) $node_y($source)] $pin] load loads
# the port drives the root beside the pin, or one inverter at most 200 um of wire away
if {[llength $loads] == 1 && [lindex $loads 0 0] eq "repeater" && $load - $trunk_input_cap < 200 * $clock_wire_cap} {
  set root [lindex $loads 0]
} else {
  set root [add_repeater {*}$pin $loads]
}

# an item whose routes give it an odd count of inverters gets one more above it; the count
# starts at one for the pin inverter in front of the root
for {set index [expr {[llength $repeaters] - 1}]} {$index >= 0} {incr index -1} {
  foreach item [lindex $repeaters $index 2] { set parent_of($item) [list repeater $index] }
}
set parity_inverters {}
foreach item $items {
  lassign $item load x y cap parity
  set depth [expr {$parity + 1}]
  set above $load
  while {[info exists parent_of($above)]} {
    set above $parent_of($above)
    incr depth
  }
  if {$depth % 2} { dict set parity_inverters $load [list $x $y] }
}

# the cells: region drivers, then the trunk from the bottom up
proc parity_fix {item} {
  global input_of parity_inverters parity_inverter clock_net
  if {![dict exists $parity_inverters $item]} return
  set index 0
  while {[[ord::get_db_block] findInst clock_parity$index] ne "NULL"} { incr index }
  set cell [insert_cell $parity_inverter clock_parity$index $clock_net [list $input_of($item)] [dbu_point [dict get $parity_inverters $item]]]
  set input_of($item) [$cell findITerm A]
}
set clock_regions {}
set index 0
foreach region $region_plan {
  lassign $region kind location iterms
  set driver [insert_cell [expr {$kind eq "egress" ? $egress_region_driver : $region_driver}] clock_region$index $clock_net $iterms [dbu_point $location]]
  set input_of([list region $index]) [$driver findITerm A]
  parity_fix [list region $index]
  lappend clock_regions [list clock_region$index $kind {*}$location]
  incr index
}
set index 0
foreach repeater $repeaters {
  lassign $repeater x y loads
  set cell [insert_cell $trunk_inverter clock_trunk$index $clock_net [lmap item $loads {set input_of($item)}] [dbu_point [list $x $y]]]
  set input_of([list repeater $index]) [$cell findITerm A]
  parity_fix [list repeater $index]
  incr index
}
set port_loads [$clock_net getITerms]
if {[llength $port_loads] != 1 || [[[lindex $port_loads 0] getInst] getName] ne "clock_trunk[lindex $root 1]"} {
  error "the core_clk port's net drives more than the trunk's root"
}
# the port drives a small inverter beside the pin, and it drives the root: the port's net is then
# a few microns into a clkinv_4 pin (0.010 pF) in place of the root's clkinv_16 (0.038 pF), so that
# the driving cell that the constraints put on the port delays the clock about as much as an input
# pin's own driving cell delays its data, as for the lane clocks in flow/cts.tcl. the inverter counts
# in the parity above, which moves the parity inverters to the other items at the top of the trunk
# a root at the pin point steps 8 um inward from the nearest core edge, so that the two are not
# legalized over each other: in trial t5, without the step, the inverter went a row below the root,
# 25 um of wire from the port; in t6, with it, 22 um, and the driving cell took 0.047 ns at ss
set root_inst [$block findInst clock_trunk[lindex $root 1]]
lassign [lmap value [$root_inst getLocation] {um $value}] root_x root_y
lassign $pin pin_x pin_y
if {abs($root_x - $pin_x) + abs($root_y - $pin_y) < 8.0} {
  set edges [list [expr {$pin_x - $core_x0}] {8.0 0.0} [expr {$core_x1 - $pin_x}] {-8.0 0.0} \
    [expr {$pin_y - $core_y0}] {0.0 8.0} [expr {$core_y1 - $pin_y}] {0.0 -8.0}]
  lassign [lindex [lsort -real -index 0 [lmap {distance step} $edges {list $distance $step}]] 0 1] step_x step_y
  $root_inst setLocation {*}[dbu_point [list [expr {$pin_x + $step_x}] [expr {$pin_y + $step_y}]]]
}
set port_inverter [insert_cell $clock_port_inverter core_clk_pin_inverter $clock_net $port_loads [dbu_point $pin]]
set port_loads [$clock_net getITerms]
if {[llength $port_loads] != 1 || [[[lindex $port_loads 0] getInst] getName] ne "core_clk_pin_inverter"} {
  error "the core_clk port's net drives more than its pin inverter"
}
puts "[llength $clock_regions] sink regions, [llength $repeaters] trunk inverters, [dict size $parity_inverters] parity inverters, core_clk_pin_inverter ([string map {sky130_fd_sc_hd__ {}} $clock_port_inverter]) in front of clock_trunk[lindex $root 1]"

# the tree builder for hclk and the lane clocks
set other_nets {}
foreach clock {hclk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
  lappend other_nets [[[$block findBTerm $clock] getNet] getName]
}
clock_tree_synthesis -clk_nets $other_nets \
  -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none

# clock tree below a region driver: its nets and its sink pins
proc subtree {driver} {
  set nets {}
  set sinks {}
  set queue [list [[output_of $driver] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {__(clkbuf_\d+|clkinv_\d+|clkdlybuf\w+)$} [$master getName]]} {
        set output [[output_of $inst] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      } elseif {[string match *sdlclkp* [$master getName]]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  list $nets $sinks
}

# no wide rule on the tree: global routing keeps about 200 gcells of overflow at the SRAM pins,
# and with the rule on 360 tree nets (or on the 142 trunk nets alone) the router demoted one
# net after each 50 further iterations (GRT-0273), about ten minutes a net

# every region brought to the latest one's latency at ss by delay cells in front of its driver,
# chosen by their delay at ss so that none overshoots; a cell that did is taken out again
proc region_latency {name} {
  set latest 0.0
  foreach iterm [lindex [subtree [[ord::get_db_block] findInst $name]] 1] {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}
proc region_head {name} {
  set inst [[ord::get_db_block] findInst $name]
  while 1 {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set above [$driver getInst]
    if {![string match clock_pad* [$above getName]] && ![string match clock_parity* [$above getName]]} break
    set inst $above
  }
  return $inst
}
proc balance_regions {} {
  global clock_regions clock_pad_cells egress_lead pad_tolerance
  set block [ord::get_db_block]
  set pads 0
  while {[$block findInst clock_pad$pads] ne "NULL"} { incr pads }
  set ceiling {}
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set latencies {}
    set target 0.0
    foreach region $clock_regions {
      lassign $region name kind
      set latency [region_latency $name]
      dict set latencies $name $latency
      if {$kind ne "egress"} { set target [expr {max($target, $latency)}] }
    }
    set low [tcl::mathfunc::min {*}[dict values $latencies]]
    puts [format "balance round %d: regions %.3f to %.3f ns at ss" $round $low $target]
    set changed 0
    foreach region $clock_regions {
      lassign $region name kind
      set goal [expr {$kind eq "egress" ? $target - $egress_lead : $target}]
      set deficit [expr {$goal - [dict get $latencies $name]}]
      set head [region_head $name]
      set master [[$head getMaster] getName]
      set pad [string match clock_pad* [$head getName]]
      if {$deficit < -$pad_tolerance && $pad} {
        # an overshoot: the cell goes, and the region takes only smaller ones from now on
        dict set ceiling $name [dict get $clock_pad_cells $master]
        set output [[$head findITerm X] getNet]
        set input [[$head findITerm A] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm isOutputSignal]} continue
          $iterm disconnect
          $iterm connect $input
        }
        odb::dbInst_destroy $head
        odb::dbNet_destroy $output
        incr changed
        continue
      }
      if {$deficit <= $pad_tolerance} continue
      # the step nearest the deficit without passing it: a new cell in front, or a larger head cell
      set limit [expr {[dict exists $ceiling $name] ? [dict get $ceiling $name] : Inf}]
      set own [expr {$pad ? [dict get $clock_pad_cells $master] : 0.0}]
      set pick {}
      dict for {cell delay} $clock_pad_cells {
        if {$delay >= $limit} continue
        set steps [list [list add $delay]]
        if {$pad && $delay > $own} { lappend steps [list swap [expr {$delay - $own}]] }
        foreach step $steps {
          lassign $step action gain
          if {$gain <= $deficit && (![llength $pick] || $gain > [lindex $pick 2])} { set pick [list $action $cell $gain] }
        }
      }
      if {![llength $pick]} continue
      lassign $pick action cell
      if {$action eq "swap"} {
        replace_master $head $cell
      } else {
        insert_cell $cell clock_pad$pads [[$head findITerm A] getNet] [list [$head findITerm A]] [$head getLocation]
        incr pads
      }
      incr changed
    }
    if {!$changed} break
    detailed_placement
  }
  set count 0
  foreach inst [$block getInsts] { if {[string match clock_pad* [$inst getName]]} { incr count } }
  puts "$count delay cells in front of the region drivers"
}

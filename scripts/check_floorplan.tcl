set db_file $::env(CHECK_DB)
set floorplan_file [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : ""}]
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.tcl"}]
set require_scan [expr {[info exists ::env(CHECK_REQUIRE_SCAN)] && $::env(CHECK_REQUIRE_SCAN)}]
set require_routing [expr {[info exists ::env(CHECK_REQUIRE_ROUTING)] && $::env(CHECK_REQUIRE_ROUTING)}]

# the specification's floorplan and scan targets
set target_utilization 0.46
set utilization_tolerance 0.03
set sizing_tolerance 0.01
set target_aspect 1.5
set aspect_tolerance 0.05
set channel_min 100.0
set signal_layers_planned met1-met4
set chains_planned 8
set chain_balance 0.05
set macro_plan {
  slot_map sky130_sram_2kbyte_1rw1r_32x512_8 {0 1 2 3}
  ctx_lo sky130_sram_1kbyte_1rw1r_32x256_8 {0 1}
  ctx_hi sky130_sram_1kbyte_1rw1r_32x256_8 {0 1}
  pack sky130_sram_2kbyte_1rw1r_32x512_8 {0 1}
}
set column_plan {slot_map {ctx_lo ctx_hi} pack}
set pin_sides {
  {^lane[0-3]_} west
  {^lane_clk[0-3]$} west
  {^eg_} east
  {^ahb_} north
  {^irq$} north
  {^core_clk$} north
  {^hclk$} north
  {^core_rst_n$} north
  {^hresetn$} north
  {^lane_rst_n[0-3]$} north
  {^scan_} north
}

set misses {}
set open_items {}
proc ok {text} { puts "ok    $text" }
proc miss {text} { lappend ::misses $text; puts "miss  $text" }
proc open_item {text} { lappend ::open_items $text; puts "open  $text" }
proc note {text} { puts "note  $text" }

proc load_block {file} {
  if {![file readable $file]} { error "cannot read $file" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} { error "$file holds no block" }
  return $block
}

proc um {value} { expr {double($value) / $::dbu} }
proc um2 {value} { expr {double($value) / $::dbu / $::dbu} }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }

proc is_tap {master} { string match *tapvpwrvgnd* [$master getName] }

# areas of standard cells, taps and macros against the core
proc measure_area {block} {
  set cells 0.0
  set taps 0.0
  set macros 0.0
  set placed 0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[is_tap $master]} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
      if {[$inst isPlaced]} { incr placed } else { incr unplaced }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  dict create cells [um2 $cells] taps [um2 $taps] macros [um2 $macros] core [um2 $core_area] \
    placed $placed unplaced $unplaced
}

proc utilization_text {area} {
  format "cells %.3f, taps %.3f, macros %.3f of %.3f mm2" {*}[lmap key {cells taps macros core} {
    expr {[dict get $area $key] / 1e6}
  }]
}

# flow settings
source $config_file
foreach name {core_utilization core_aspect macro_halo macro_channel_min signal_layers clock_layers scan_chains} {
  if {![info exists $name]} { error "$config_file sets no $name" }
}
if {abs($core_utilization - $target_utilization) <= $utilization_tolerance + 1e-9} {
  ok "settings: core_utilization $core_utilization"
} else {
  miss "settings: core_utilization $core_utilization, planned [expr {$target_utilization * 100}] +- [expr {$utilization_tolerance * 100}]%"
}
if {abs($core_aspect - $target_aspect) <= $aspect_tolerance + 1e-9} {
  ok "settings: core_aspect $core_aspect"
} else {
  miss "settings: core_aspect $core_aspect, planned $target_aspect +- $aspect_tolerance"
}
if {$macro_channel_min >= $channel_min} {
  ok "settings: macro_channel_min $macro_channel_min um"
} else {
  miss "settings: macro_channel_min $macro_channel_min um, planned $channel_min um at least"
}
if {$macro_halo > 0} {
  ok "settings: macro_halo $macro_halo um"
} else {
  miss "settings: macro_halo $macro_halo um leaves no keep-out"
}
if {$signal_layers eq $signal_layers_planned} {
  ok "settings: signal layers $signal_layers"
} else {
  miss "settings: signal layers $signal_layers, planned $signal_layers_planned"
}
if {[regexp {^met(\d)-met(\d)$} $clock_layers -> low high] && $low >= 1 && $high <= 4} {
  ok "settings: clock layers $clock_layers"
} else {
  miss "settings: clock layers $clock_layers lie outside $signal_layers_planned"
}
if {$scan_chains == $chains_planned} {
  ok "settings: scan_chains $scan_chains"
} else {
  miss "settings: scan_chains $scan_chains, planned $chains_planned"
}

set block [load_block $db_file]
set dbu [$block getDbUnitsPerMicron]
set tech [[[$block getDb] getTech] getName]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "database $db_file"

# stage and utilization
set area [measure_area $block]
set placed_stage [expr {[dict get $area placed] > 0}]
if {$placed_stage && [dict get $area unplaced] > 0} {
  miss "placement: [dict get $area unplaced] standard cells are not placed"
}
set utilization [expr {([dict get $area cells] + [dict get $area taps] + [dict get $area macros]) / [dict get $area core]}]
if {!$placed_stage} {
  set floorplan_area $area
  set floorplan_core [box_um $core]
  puts [format "utilization %.1f%% at the floorplan (%s)" [expr {100 * $utilization}] [utilization_text $area]]
} else {
  puts [format "utilization %.1f%% as placed (%s)" [expr {100 * $utilization}] [utilization_text $area]]
  if {$floorplan_file eq ""} { error "a placed database needs the floorplan database (--floorplan)" }
  set floorplan_block [load_block $floorplan_file]
  set floorplan_area [measure_area $floorplan_block]
  set floorplan_core [box_um [$floorplan_block getCoreArea]]
  puts "floorplan database $floorplan_file ([utilization_text $floorplan_area])"
  set moved 0
  foreach a $floorplan_core b [box_um $core] { if {abs($a - $b) > 0.001} { set moved 1 } }
  if {$moved} {
    miss "core: placed core {[box_um $core]} differs from the floorplan's {$floorplan_core}"
  } else {
    ok "core: same as the floorplan's"
  }
}
set floorplan_utilization [expr {([dict get $floorplan_area cells] + [dict get $floorplan_area taps] + [dict get $floorplan_area macros]) / [dict get $floorplan_area core]}]
set sized_utilization [expr {([dict get $floorplan_area cells] + [dict get $floorplan_area macros]) / [dict get $floorplan_area core]}]
set text [format "utilization %.1f%% at the floorplan, cells and taps and macros over the core" [expr {100 * $floorplan_utilization}]]
if {abs($floorplan_utilization - $target_utilization) <= $utilization_tolerance} {
  ok $text
} else {
  miss "$text, planned [expr {$target_utilization * 100}] +- [expr {$utilization_tolerance * 100}]%"
}
set text [format "sizing: cells and macros fill %.1f%% of the core, core_utilization is %.1f%%" \
  [expr {100 * $sized_utilization}] [expr {100 * $core_utilization}]]
if {abs($sized_utilization - $core_utilization) <= $sizing_tolerance} {
  ok $text
} else {
  miss "$text, so the core was not sized for it"
}

# outline
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
set text [format "core %.1f by %.1f um, width over height %.3f" $core_width $core_height $aspect]
if {abs($aspect - $target_aspect) <= $aspect_tolerance} {
  ok $text
} else {
  miss "$text, planned $target_aspect +- $aspect_tolerance"
}

# macros by role
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  if {![regexp {^u_(slot_map|ctx_lo|ctx_hi|pack)(\d+)\.} $name -> role index]} {
    miss "macro $name has no place in the plan"
    continue
  }
  if {[dict exists $macros $role $index]} {
    miss "macro $name repeats $role $index"
    continue
  }
  dict set macros $role $index $inst
}
foreach {role master_name indices} $macro_plan {
  foreach index $indices {
    if {![dict exists $macros $role $index]} {
      miss "macro u_$role$index is missing"
      continue
    }
    set inst [dict get $macros $role $index]
    if {[[$inst getMaster] getName] ne $master_name} {
      miss "macro [$inst getName] is a [[$inst getMaster] getName], planned $master_name"
    }
  }
}
set macro_count 0
dict for {role members} $macros { incr macro_count [dict size $members] }
puts "macros $macro_count found"

set macro_list {}
dict for {role members} $macros {
  dict for {index inst} $members { lappend macro_list $inst }
}
foreach inst $macro_list {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro $name {[box_um $box]} lies outside the core {[box_um $core]}"
  }
  foreach other $macro_list {
    if {[$other getId] <= [$inst getId]} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      miss "macros $name and [$other getName] overlap"
    }
  }
}

# columns: macros that share x, west to east
set columns {}
foreach inst [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $macro_list] {
  set box [$inst getBBox]
  set joined 0
  for {set i 0} {$i < [llength $columns]} {incr i} {
    lassign [lindex $columns $i] x0 x1 members
    if {[$box xMin] < $x1 && [$box xMax] > $x0} {
      lset columns $i [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}] [concat $members $inst]]
      set joined 1
      break
    }
  }
  if {!$joined} { lappend columns [list [$box xMin] [$box xMax] [list $inst]] }
}
proc role_of {inst} {
  regexp {^u_(slot_map|ctx_lo|ctx_hi|pack)(\d+)\.} [$inst getName] -> role index
  list $role $index
}
proc by_y {a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }
if {[llength $columns] != [llength $column_plan]} {
  miss "macros stand in [llength $columns] columns, planned [llength $column_plan]"
} else {
  foreach column $columns roles $column_plan number {1 2 3} {
    set members [lsort -command by_y [lindex $column 2]]
    set names [lmap inst $members { string map {.u_macro ""} [$inst getName] }]
    set found_roles [lsort -unique [lmap inst $members { lindex [role_of $inst] 0 }]]
    if {$found_roles ne [lsort $roles]} {
      miss "column $number holds {$names}, planned [join $roles { and }]"
      continue
    }
    # lane or engine 0 southmost
    set engines [lmap inst $members { lindex [role_of $inst] 1 }]
    if {$engines ne [lsort -integer $engines]} {
      miss "column $number from south to north is {$names}, planned index 0 southmost"
    } else {
      ok "column $number from south to north: $names"
    }
  }
}

# channels between stacked macros
foreach column $columns {
  set members [lsort -command by_y [lindex $column 2]]
  foreach lower [lrange $members 0 end-1] upper [lrange $members 1 end] {
    set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    set text [format "channel %.1f um between %s and %s" $gap [$lower getName] [$upper getName]]
    if {$gap >= $channel_min} { ok $text } else { miss "$text, planned $channel_min um at least" }
  }
}

# space outward from one edge of a macro to the next macro in its column or the core edge
proc space_beyond {inst side} {
  set box [$inst getBBox]
  if {$side eq "north"} {
    set space [expr {[$::core yMax] - [$box yMax]}]
  } else {
    set space [expr {[$box yMin] - [$::core yMin]}]
  }
  foreach other $::macro_list {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] >= [$box xMax] || [$other_box xMax] <= [$box xMin]} continue
    if {$side eq "north" && [$other_box yMin] >= [$box yMax]} {
      set space [expr {min($space, [$other_box yMin] - [$box yMax])}]
    }
    if {$side eq "south" && [$other_box yMax] <= [$box yMin]} {
      set space [expr {min($space, [$box yMin] - [$other_box yMax])}]
    }
  }
  um $space
}

# read port: address and select in the east half towards the logic, data out into a channel
foreach inst $macro_list {
  set box [$inst getBBox]
  set sides {}
  set west_half {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(addr1|csb1|dout1)} $pin -> group]} continue
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict lappend sides $group $side
    if {$group ne "dout1" && $x <= ([$box xMin] + [$box xMax]) / 2.0} { dict set west_half $group 1 }
  }
  set name [$inst getName]
  set orient [$inst getOrient]
  if {![dict exists $sides dout1] || ![dict exists $sides addr1] || ![dict exists $sides csb1]} {
    miss "macro $name: port 1 pins not found"
    continue
  }
  set data_sides [lsort -unique [dict get $sides dout1]]
  set good 1
  if {"west" in [concat {*}[dict values $sides]]} {
    miss "macro $name ($orient): port 1 pins on its west edge, away from the logic east of it"
    set good 0
  } elseif {[dict size $west_half]} {
    miss "macro $name ($orient): [join [dict keys $west_half] { and }] in its west half, away from the logic east of it"
    set good 0
  }
  if {[llength $data_sides] != 1 || $data_sides ni {north south}} {
    miss "macro $name ($orient): dout1 lies on edges {$data_sides}"
    set good 0
  } else {
    set space [space_beyond $inst $data_sides]
    if {$space < $channel_min} {
      miss [format "macro %s (%s): dout1 faces %s into %.1f um, not a channel" $name $orient $data_sides $space]
      set good 0
    }
  }
  if {$good} {
    ok [format "macro %s %s: port 1 east, dout1 %s into %.1f um" $name $orient $data_sides [space_beyond $inst $data_sides]]
  }
}

# keep-out around each macro
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  incr placed_cells
  set box [$inst getBBox]
  foreach macro $macro_list {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo && [$box xMax] > [$macro_box xMin] - $halo &&
        [$box yMin] < [$macro_box yMax] + $halo && [$box yMax] > [$macro_box yMin] - $halo} {
      lappend intruders "[$inst getName] at [box_um $box] by [$macro getName]"
    }
  }
}
if {[llength $intruders]} {
  miss "keep-out: [llength $intruders] cells within $macro_halo um of a macro, first [lindex $intruders 0]"
} else {
  ok "keep-out: none of $placed_cells placed cells within $macro_halo um of a macro"
}

# ports by name without escapes, since a netlist's bus bits read as name\[i\]
set ports {}
foreach bterm [$block getBTerms] {
  dict lappend ports [string map {\\ ""} [$bterm getName]] $bterm
}
dict for {name bterms} $ports {
  if {[llength $bterms] > 1} { miss "port $name exists [llength $bterms] times" }
}

# pin sides
set lane_pins {}
set side_misses 0
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [string map {\\ ""} [$bterm getName]]
  set planned ""
  foreach {pattern side} $pin_sides {
    if {[regexp $pattern $name]} { set planned $side; break }
  }
  if {$planned eq ""} {
    miss "pin $name has no planned side"
    incr side_misses
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
    miss "pin $name is not placed"
    incr side_misses
    continue
  }
  set pin_box [$bterm getBBox]
  set found {}
  if {[$pin_box xMin] <= [$die xMin]} { lappend found west }
  if {[$pin_box xMax] >= [$die xMax]} { lappend found east }
  if {[$pin_box yMin] <= [$die yMin]} { lappend found south }
  if {[$pin_box yMax] >= [$die yMax]} { lappend found north }
  incr pin_count
  if {$found ne $planned} {
    miss "pin $name on [expr {$found eq "" ? "no edge" : $found}], planned $planned"
    incr side_misses
  }
  if {[regexp {^lane(\d)_|^lane_clk(\d)$} $name -> lane clock_lane]} {
    if {$lane eq ""} { set lane $clock_lane }
    dict lappend lane_pins $lane [list $name [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]]
  }
}
if {!$side_misses} { ok "pins: all $pin_count on their planned edges" }

# lane groups, lane 0 southmost, clock in the middle of its group
set previous_top ""
foreach lane {0 1 2 3} {
  if {![dict exists $lane_pins $lane]} {
    miss "lane $lane has no pins"
    continue
  }
  set group [lsort -real -index 1 [dict get $lane_pins $lane]]
  set bottom [lindex $group 0 1]
  set top [lindex $group end 1]
  if {$previous_top ne "" && $bottom <= $previous_top} {
    miss "lane $lane pins start at y [um $bottom], below lane [expr {$lane - 1}]'s top pin"
  }
  set previous_top $top
  set rank [lsearch -index 0 $group lane_clk$lane]
  set middle [expr {([llength $group] - 1) / 2.0}]
  if {$rank < 0} {
    miss "lane $lane has no lane_clk$lane"
  } elseif {abs($rank - $middle) > 0.5} {
    miss "lane_clk$lane is pin [expr {$rank + 1}] of [llength $group] from the south, not in the middle"
  } else {
    ok [format "lane %d: %d pins from %.1f to %.1f um, clock pin %d" $lane [llength $group] [um $bottom] [um $top] [expr {$rank + 1}]]
  }
}

# signal wires above the planned top layer
set top_level [[[[$block getDb] getTech] findLayer [lindex [split $signal_layers_planned -] 1]] getRoutingLevel]
set routed_nets 0
set high_nets {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend high_nets "[$net getName] on [$layer getName]"
      break
    }
  }
}
if {!$routed_nets} {
  set text "routing: no signal wires in the database, layers not judged"
  if {$require_routing} { miss $text } else { open_item $text }
} elseif {[llength $high_nets]} {
  miss "routing: [llength $high_nets] of $routed_nets nets above [lindex [split $signal_layers_planned -] 1], first [lindex $high_nets 0]"
} else {
  ok "routing: $routed_nets nets on $signal_layers_planned"
}

# scan chains, traced from scan_in through buffers and lockup latches to scan_out
proc is_pass_through {master pin} {
  set name [$master getName]
  if {[regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|clkinv|bufbuf|bufinv)_\d+$} $name]} {
    return [expr {$pin eq "A"}]
  }
  if {[regexp {__dlx(tn|tp|bn|bp)_\d+$} $name]} {
    return [expr {$pin eq "D"}]
  }
  return 0
}
proc is_scan_flop {master} { expr {[$master findMTerm SCD] ne "NULL"} }

# scan data pins and scan outputs reached from a net
proc chain_sinks {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    set name [string map {\\ ""} [$bterm getName]]
    if {[string match {scan_out*} $name]} { lappend sinks [list port $name] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[is_pass_through $master $pin]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set sinks [concat $sinks [chain_sinks [$out getNet]]]
        }
      }
    } elseif {$pin eq "SCD" && [is_scan_flop $master]} {
      lappend sinks [list flop $inst]
    }
  }
  return $sinks
}

proc scan_port_net {name} {
  if {![dict exists $::ports $name]} { return NULL }
  [lindex [dict get $::ports $name] 0] getNet
}

set stitched 0
set unstitched 0
set chain_misses 0
set lengths {}
set chained {}
for {set chain 0} {$chain < $chains_planned} {incr chain} {
  set net [scan_port_net "scan_in\[$chain\]"]
  set sinks [expr {$net eq "NULL" ? {} : [chain_sinks $net]}]
  if {![llength $sinks]} {
    incr unstitched
    continue
  }
  incr stitched
  set length 0
  set last ""
  set ending ""
  set visited {}
  while {1} {
    set flops [lsearch -all -inline -index 0 $sinks flop]
    set port_sinks [lsearch -all -inline -index 0 $sinks port]
    if {[llength $flops] == 1 && ![llength $port_sinks]} {
      set flop [lindex $flops 0 1]
      if {[dict exists $visited [$flop getId]]} { set ending "a loop at [$flop getName]"; break }
      dict set visited [$flop getId] 1
      dict set chained [$flop getId] 1
      incr length
      set last $flop
      set sinks {}
      foreach out [$flop getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set sinks [concat $sinks [chain_sinks [$out getNet]]]
        }
      }
      continue
    }
    if {![llength $flops] && [llength $port_sinks] == 1} {
      set ending [lindex $port_sinks 0 1]
      break
    }
    set ending "[llength $flops] scan inputs and [llength $port_sinks] scan outputs after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]"
    break
  }
  if {$ending ne "scan_out\[$chain\]"} {
    miss "scan chain $chain: $length flops, then $ending"
    incr chain_misses
    continue
  }
  if {[string match *sync_stage1* [$last getName]]} {
    miss "scan chain $chain ends on synchronizer first stage [$last getName]"
    incr chain_misses
  }
  lappend lengths $length
  puts "scan chain $chain: $length flops, last [$last getName]"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]] && [[$inst getMaster] findMTerm Q] ne "NULL"} { incr scan_flops }
}
if {!$stitched} {
  set text "scan: no chain stitched ($scan_flops scan flops), chains not judged"
  if {$require_scan} { miss $text } else { open_item $text }
} elseif {$unstitched} {
  miss "scan: $unstitched of $chains_planned scan inputs drive no chain"
} elseif {!$chain_misses} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {($longest - $shortest) / double($shortest)}]
  set text [format "scan: %d chains of %d to %d flops, spread %.1f%%" [llength $lengths] $shortest $longest [expr {100 * $spread}]]
  if {$spread <= $chain_balance} { ok $text } else { miss "$text, planned [expr {100 * $chain_balance}]% at most" }
  set off_chain [expr {$scan_flops - [dict size $chained]}]
  if {$off_chain} { note "scan: $off_chain scan flops on no chain" }
}

puts ""
if {[llength $misses]} {
  puts "floorplan check: FAIL, [llength $misses] misses"
  exit 1
}
if {[llength $open_items]} {
  puts "floorplan check: pass, not judged: [join $open_items {; }]"
} else {
  puts "floorplan check: PASS"
}
exit 0

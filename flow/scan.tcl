# scan_replace picks flops with both outputs, which have no drive 4 variant: where Q_N is
# unused, they go back to the single-output flop of the same drive
proc scan_swap {} {
  global scan_chains
  set_dft_config -max_chains $scan_chains
  scan_replace
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__sdf[rsx])bp_(\d)$} $master -> stem drive]} continue
    set q_n [$inst findITerm Q_N]
    if {[$q_n getNet] ne "NULL"} continue
    replace_master $inst ${stem}tp_$drive
  }
}

proc scan_is_flop {inst} { expr {[[$inst getMaster] findMTerm SCD] ne "NULL"} }

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_port_centre {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by capture clock; every scan flop must have exactly one
proc scan_domains {} {
  set domains {}
  set seen {}
  foreach clock [all_clocks] {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {![scan_is_flop $inst]} continue
      if {[dict exists $seen [$inst getId]]} { error "scan flop [$inst getName] has more than one clock" }
      dict set seen [$inst getId] 1
      lappend flops $inst
    }
    if {[llength $flops]} { dict set domains [get_name $clock] $flops }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan_is_flop $inst] && ![dict exists $seen [$inst getId]]} { error "scan flop [$inst getName] has no clock" }
  }
  return $domains
}

# flops split among chains by quota, cutting the wider side of their box at each step; a
# chain with an anchor (its small domain) takes the side towards it
proc scan_regions {flops chains} {
  if {[llength $chains] == 1} { return [list [lindex $chains 0 0] $flops] }
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [scan_centre $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach flop $flops x $xs y $ys { lappend keyed [list [expr {$axis ? $y : $x}] $flop] }
  set keyed [lsort -integer -index 0 $keyed]
  set ranked {}
  foreach chain $chains {
    set anchor [lindex $chain 2]
    lappend ranked [list [expr {[llength $anchor] ? [lindex $anchor $axis] : 1e12}] $chain]
  }
  set ranked [lsort -real -index 0 $ranked]
  set half [expr {[llength $chains] / 2}]
  set low {}
  set high {}
  set quota 0
  foreach item [lrange $ranked 0 $half-1] {
    lappend low [lindex $item 1]
    incr quota [lindex $item 1 1]
  }
  foreach item [lrange $ranked $half end] { lappend high [lindex $item 1] }
  set sorted {}
  foreach item $keyed { lappend sorted [lindex $item 1] }
  concat [scan_regions [lrange $sorted 0 $quota-1] $low] [scan_regions [lrange $sorted $quota end] $high]
}

# the net on a flop's clock pin, which before the tree is a clock gate's output or the clock
proc scan_clock_net {inst} {
  foreach pin {CLK CLK_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [[$iterm getNet] getName] }
  }
  return ""
}

# nearest-neighbour order from a start point, staying on one clock net while its next flop is
# within 50 um of the nearest one: r15's worst hold misses were shift paths that stepped back and
# forth between a clock gate's flops and ungated neighbours, whose branches differ in latency
proc scan_order {flops start} {
  set reach [expr {50 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set left {}
  foreach flop $flops { lappend left [concat $flop [scan_centre $flop] [list [scan_clock_net $flop]]] }
  lassign $start x y
  set group ""
  set order {}
  while {[llength $left]} {
    set best -1
    set best_distance Inf
    set best_any 0
    set best_any_distance Inf
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {[lindex $item 3] eq $group && $distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      if {$distance < $best_any_distance} {
        set best_any_distance $distance
        set best_any $index
      }
      incr index
    }
    if {$best < 0 || $best_distance > $best_any_distance + $reach} { set best $best_any }
    lassign [lindex $left $best] flop x y group
    lappend order $flop
    set left [lreplace $left $best $best]
  }
  return $order
}

# a segment must not end on a synchronizer stage, whose output may feed only the next stage
# in functional mode (the second of three stages too), nor on a flop without an asynchronous
# reset or set, which leaves scan_out unknown after reset until the flop is first loaded (r33:
# chain 6 ended on u_packer1.r3_data[3], and the four-state check of the final netlist failed
# on scan_out): the last flop that is neither is moved to the end
proc scan_safe_end {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set flop [lindex $order $index]
    if {[string match *sync_stage* [$flop getName]]} continue
    set master [$flop getMaster]
    if {[$master findMTerm RESET_B] ne "NULL" || [$master findMTerm SET_B] ne "NULL"} break
  }
  if {$index < 0} { error "scan segment holds no flop with a reset or set outside the synchronizers" }
  set flop [lindex $order $index]
  concat [lreplace $order $index $index] [list $flop]
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm Q]
  if {$iterm eq "NULL"} { error "scan flop [$inst getName] has no Q" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# a bus bit, as scan_in[0] or, from a netlist with split ports, scan_in\[0\]
proc scan_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]] }
  if {$bterm eq "NULL"} { error "no port $name" }
  return $bterm
}

# chains by clock domain: each small domain heads a chain of its own, and the largest domain
# fills every chain, entered through a lockup latch on the small domain's clock
proc scan_stitch {} {
  global scan_chains scan_lockup_cell
  set block [ord::get_db_block]
  set db [ord::get_db]
  set domains [scan_domains]

  set total 0
  set main ""
  dict for {clock flops} $domains {
    incr total [llength $flops]
    if {$main eq "" || [llength $flops] > [llength [dict get $domains $main]]} { set main $clock }
  }
  set small [lsort [lsearch -all -inline -not [dict keys $domains] $main]]
  if {[llength $small] > $scan_chains} { error "[llength $small] small clock domains for $scan_chains chains" }
  set base [expr {$total / $scan_chains}]
  set extra [expr {$total % $scan_chains}]

  # chain heads, quotas and anchors
  set heads {}
  set plan {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$base + ($chain < $extra)}]
    set head {}
    set anchor {}
    if {$chain < [llength $small]} {
      set clock [lindex $small $chain]
      set head [dict get $domains $clock]
      if {[llength $head] >= $length} { error "clock $clock has [llength $head] scan flops, more than a chain" }
      set sum_x 0
      set sum_y 0
      foreach flop $head {
        lassign [scan_centre $flop] x y
        incr sum_x $x
        incr sum_y $y
      }
      set anchor [list [expr {$sum_x / [llength $head]}] [expr {$sum_y / [llength $head]}]]
    }
    dict set heads $chain $head
    lappend plan [list $chain [expr {$length - [llength $head]}] $anchor]
  }
  set regions [scan_regions [dict get $domains $main] $plan]

  # scan enable on every scan flop
  set enable [[scan_port scan_en] getNet]
  dict for {clock flops} $domains {
    foreach flop $flops {
      set iterm [$flop findITerm SCE]
      $iterm disconnect
      $iterm connect $enable
    }
  }

  set lockups 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [scan_port "scan_in\[$chain\]"]
    set scan_out [scan_port "scan_out\[$chain\]"]
    set start [scan_port_centre $scan_in]
    set head [dict get $heads $chain]
    set order {}
    if {[llength $head]} {
      set order [scan_safe_end [scan_order $head $start]]
      set start [scan_centre [lindex $order end]]
    }
    set tail [scan_safe_end [scan_order [dict get $regions $chain] $start]]

    # shift path
    set net [$scan_in getNet]
    foreach flop [concat $order $tail] {
      if {$flop eq [lindex $tail 0] && [llength $order]} {
        set last [lindex $order end]
        set latch [odb::dbInst_create $block [$db findMaster $scan_lockup_cell] scan_lockup$chain]
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
        set net [odb::dbNet_create $block scan_lockup${chain}_q]
        [$latch findITerm Q] connect $net
        lassign [scan_centre $last] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        incr lockups
      }
      set iterm [$flop findITerm SCD]
      $iterm disconnect
      $iterm connect $net
      set net [scan_output_net $flop]
    }

    # scan_out moves from its tie cell to the last flop
    set old [$scan_out getNet]
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[[$inst getMaster] getName] ne $::tie_cell} continue
      set used 0
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $inst }
    }
    $scan_out connect $net
    odb::dbNet_destroy $old

    set length [expr {[llength $order] + [llength $tail]}]
    set domain_names [expr {[llength $order] ? "[lindex $small $chain] [llength $order], $main [llength $tail]" : "$main [llength $tail]"}]
    puts [format "scan chain %d: %d flops (%s), last %s" $chain $length $domain_names [[lindex $tail end] getName]]
  }
  puts "scan: $total flops in $scan_chains chains, $lockups lockup latches"
}

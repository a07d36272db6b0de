source flow/common.tcl
source flow/backend.tcl

read_kit
read_db $build_dir/place/$design.odb
read_constraints $func_sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

set block [ord::get_db_block]
set db [ord::get_db]

# the sram clock pins leave the port's net, which the tree builder would give them a macro tree
# of their own from, and get a buffer each in the core_clk tree
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    lappend sram_pins $iterm
    $iterm disconnect
  }
}

source flow/clock_tree.tcl

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

set moved_from {}

# lane capture flops on a short branch of their own from the clock pin
foreach lane {0 1 2 3} {
  set port_net [[$block findBTerm lane_clk$lane] getNet]
  set clocks {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_lane_rx$lane\\.capture_" [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend clocks [$inst findITerm CLK]
    }
  }
  lassign [centre $clocks] x y
  foreach iterm $clocks { lappend moved_from [[$iterm getNet] getName] }
  set net $port_net
  set index 0
  foreach master $lane_capture_buffers {
    set loads [expr {$index == [llength $lane_capture_buffers] - 1 ? $clocks : {}}]
    set cell [insert_cell $master lane${lane}_capture_clock$index $net $loads [list $x $y]]
    set net [[$cell findITerm X] getNet]
    incr index
  }
  puts "lane $lane: [llength $clocks] capture flops on their own branch"
}

# tree buffers that drove only the moved sinks
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set inst [[$net getFirstOutput] getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}
foreach name [lsort -unique $moved_from] { remove_unloaded [$block findNet $name] }

# the clock buffers on the core_clk and hclk port nets go beside their port, so that the port's
# net is short: in r11 the core_clk net ran to five clkbuf_16 spread over the die, with nine
# antenna diodes, and its loads saw 1.13 ns at ss from the port's driver
set core [$block getCoreArea]
foreach clock {core_clk hclk} {
  set bterm [$block findBTerm $clock]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set px [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set py [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set moved 0
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![regexp {__clkbuf_\d+$} [[$inst getMaster] getName]]} continue
    $inst setLocation $px $py
    incr moved
  }
  puts "$clock: $moved clock buffers on the port's net moved beside the port"
}

# one clock buffer beside each lane clock port takes all of the port's loads, the capture branch
# and the tree's root, so that the port's net is a few microns into one small input. the driving
# cell that the constraints put on the port then delays the clock by about as much as a lane data
# input's driving cell delays the data, and the window that the constraints check from the first
# cell past the port is the window at the pins. in r25 each lane clock port's net ran 0.12 pF to
# its tree's root, and its clkbuf_4 driver delayed the clock by 0.40 to 0.48 ns at ss against
# 0.017 ns on a lane data pin. a clkbuf_4 (0.0022 pF, against 0.0025 pF for a lane data pin's
# buf_4) gave 0.028 to 0.031 ns at ss at the clock tree stage, and a clkbuf_8 0.038 to 0.041 ns
# (trials t2 and t1 in runs/pin_clock_trials.rst). core_clk's port drives a clkinv_4 in front of
# its trunk's root instead (flow/clock_tree.tcl), which counts in the trunk's parity (trials t5 and t6)
set pin_clock_buffers {
  lane_clk0 sky130_fd_sc_hd__clkbuf_4
  lane_clk1 sky130_fd_sc_hd__clkbuf_4
  lane_clk2 sky130_fd_sc_hd__clkbuf_4
  lane_clk3 sky130_fd_sc_hd__clkbuf_4
}
dict for {clock master} $pin_clock_buffers {
  set bterm [$block findBTerm $clock]
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {![llength $loads]} { error "$clock: the port's net has no load" }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set px [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set py [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  insert_cell $master ${clock}_pin_buffer $net $loads [list $px $py]
  puts "$clock: [[$bterm getNet] getName] drives ${clock}_pin_buffer ([string map {sky130_fd_sc_hd__ {}} $master]) beside the port, which takes its [llength $loads] loads"
}
detailed_placement

# clock-pin transition: a clock buffer or gate whose load sees more than the target at ss is
# made stronger, and a strongest buffer shares its loads with a second one on the same input
proc clock_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {__(clkbuf_\d+|sdlclkp_\d+)$} [[$inst getMaster] getName]]} { lappend drivers $inst }
  }
  return $drivers
}
proc load_slew {inst} {
  set output [expr {[$inst findITerm X] ne "NULL" ? "X" : "GCLK"}]
  set net [[$inst findITerm $output] getNet]
  set worst 0.0
  if {$net eq "NULL"} { return $worst }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[regexp {__(clkbuf_\d+|clkinv_\d+|clkdlybuf\w+)$} [[[$iterm getInst] getMaster] getName]]} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set split 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set changed 0
  foreach inst [clock_drivers] {
    if {[load_slew $inst] <= $clock_slew_slow} continue
    set master [[$inst getMaster] getName]
    if {[string match *sdlclkp* $master]} {
      if {$master eq $clock_gate_strong} continue
      replace_master $inst $clock_gate_strong
    } elseif {$master ne [lindex $clock_buffers end]} {
      replace_master $inst [lindex $clock_buffers [expr {[lsearch $clock_buffers $master] + 1}]]
    } else {
      set loads [lsearch -all -inline -not -exact [[[$inst findITerm X] getNet] getITerms] [$inst findITerm X]]
      if {[llength $loads] < 2} continue
      set loads [lsort -command {apply {{a b} {expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $loads]
      set half [lrange $loads [expr {[llength $loads] / 2}] end]
      # a buffer on a port's net is split beside itself, which keeps that net short
      set input [[$inst findITerm A] getNet]
      set location [expr {[llength [$input getBTerms]] ? [$inst getLocation] : [centre $half]}]
      insert_cell $master clock_split$split $input $half $location
      set region [lsearch -inline -index 0 $clock_regions [$inst getName]]
      if {[llength $region]} { lappend clock_regions [lreplace $region 0 0 clock_split$split] }
      incr split
    }
    incr changed
  }
  puts "clock slew round $round: $changed drivers changed"
  if {!$changed} break
  detailed_placement
}
balance_regions

# timing with the built tree: port budgets now count its latency
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement
# the clock gates' clones load their enable and test nets with a few more pins, far apart
if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count] || [sta::max_fanout_violation_count]} {
  repair_design
}
repair_clock_nets
detailed_placement
estimate_parasitics -placement
report_clocks cts

repair_setup_hold

# the pins that a port reaches through buffers and delay cells
proc chain_heads {bterm} {
  set pins {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# the latest clock latency at a set of pins' registers, taken from the hold checks at their D
# inputs, whose target clock delay is the latency alone
proc head_latency {pins} {
  set worst 0.0
  foreach pin $pins {
    set name [get_full_name $pin]
    set d [sta::find_pin [string range $name 0 [expr {[string last / $name] - 1}]]/D]
    if {$d eq "NULL" || $d eq ""} { error "$name: no D input beside it" }
    set path [lindex [find_timing_paths -to $d -path_delay min -corner slow] 0]
    if {$path eq ""} { error "$name: no hold check at its register's D input" }
    set worst [expr {max($worst, [sta::time_sta_ui [$path target_clk_delay]])}]
  }
  return $worst
}

# scan chain heads: delay cells in front of each scan_in port buffer until hold at both corners
# is met with margin; r09's hold repair left three heads 0.9 to 1.6 ns short
set heads 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  for {set count 0} {1} {incr count} {
    estimate_parasitics -placement
    set pins [chain_heads $bterm]
    if {![llength $pins]} { error "[$bterm getName] reaches no chain head" }
    set path [lindex [find_timing_paths -to $pins -path_delay min -sort_by_slack] 0]
    if {$path eq ""} {
      # a head on a lane clock or hclk has no check in functional mode, where the clocks are
      # asynchronous, but in shift mode all clocks rise together: the delay cells are counted
      # from its clock pin's latest arrival, the hold time and the port path's estimate
      set latency [head_latency $pins]
      set cells [expr {int(ceil(($latency + $chain_head_hold_time + $hold_margin - $chain_head_port_delay) / $chain_head_cell_delay))}]
      set net [$bterm getNet]
      for {set cell 0} {$cell < $cells} {incr cell} {
        insert_cell $chain_head_delay_cell chain_head_delay$heads $net [$net getITerms] [centre [$net getITerms]]
        incr heads
      }
      puts [format "%s: head on another clock, %.3f ns latency at ss, %d delay cells" [$bterm getName] $latency $cells]
      if {$cells > 4} { error "[$bterm getName]: $cells delay cells for a head on another clock" }
      break
    }
    set slack [sta::time_sta_ui [$path slack]]
    if {$slack >= $hold_margin} break
    if {$count == 8} { error "[$bterm getName]: hold slack $slack ns after $count delay cells" }
    set net [$bterm getNet]
    insert_cell $chain_head_delay_cell chain_head_delay$heads $net [$net getITerms] \
      [centre [$net getITerms]]
    incr heads
  }
}
puts "$heads chain head delay cells"
detailed_placement
global_connect
check_placement -verbose
check_supplies
check_constraints
save_stage cts

estimate_parasitics -placement
report_stage cts slow
report_stage cts fast
report_slack cts

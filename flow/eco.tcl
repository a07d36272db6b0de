source flow/common.tcl
source flow/backend.tcl

# the stage's own settings, kept here so that the earlier stages' inputs stay as they are
# setup is repaired to this slack at ss; with the PDK's extraction rules the flow read r15's
# final database within 5 ps of sign-off (-0.177 against -0.180 ns)
set eco_setup_margin 0.05
# clock-pin transition at tt, below sign-off's 150 ps
set eco_clock_slew_typ 0.14
# core_clk skew at ss that the skew pass balances the regions to, below the specification's 0.6 ns;
# r16's routed floorplan tree read 0.61 ns, from a few small regions on the west side that came out
# 0.25 to 0.31 ns earlier than the placement estimates that the tree was balanced on
set eco_skew_goal 0.45
# a second skew pass runs while the routed skew is above this, 20 ps under the specification's 0.6 ns
# (r33: the one skew pass left 0.619 ns)
set eco_skew_limit 0.58
# antenna repair in two iterations, as in the route stage
set antenna_iterations 2
# transition and load margins of the repair, in percent
set eco_slew_margin 20
set eco_cap_margin 20
# repair passes, each repaired, routed and extracted at every corner before the next one judges it;
# the fourth is for a second skew pass, which leaves two timing passes after it
set eco_passes 4
# routing sessions of a pass: the first repairs and routes; each later one routes the repaired
# database again, with the nets of the pins that the router found no access to in the one before
# routed again from their global routes (DRT-1231, r11)
set eco_attempts 4

# sessions: the stage's own (no ECO_SESSION) judges each pass and starts the others; a repair
# session repairs the pass's input, writes the repaired database and routes it; a routing session
# routes that repaired database again
set session [expr {[info exists ::env(ECO_SESSION)] ? $::env(ECO_SESSION) : "stage"}]
if {$session ni {stage repair route}} { error "eco: unknown session kind $session" }
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 0}]
set input_base [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build_dir/route/$design"}]
set input_markers [expr {[info exists ::env(ECO_MARKERS)] ? $::env(ECO_MARKERS) : "$build_dir/route/drc.rpt"}]
set phase [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "timing"}]
set repaired_db $build_dir/eco/pass$pass.repaired.odb

read_kit
read_db [expr {$session eq "route" ? $repaired_db : "$input_base.odb"}]
set ::clock_tree_built 1
read_constraints $func_sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
set block [ord::get_db_block]

# failing timing endpoints: setup below the margin at ss, or below zero at tt and ff, and hold
# below zero at every corner
proc failing_endpoints {} {
  global eco_setup_margin
  set_false_path -from [get_ports scan_en]
  set count 0
  foreach {corner delay limit} [list slow max $eco_setup_margin typ max 0.0 fast max 0.0 slow min 0.0 typ min 0.0 fast min 0.0] {
    incr count [llength [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]]
  }
  unset_path_exceptions -from [get_ports scan_en]
  return $count
}

# clock buffers and gates in a clock's network; repair also uses clkbuf cells as data buffers,
# which are left out (a second eco pass on r15's eco database listed a data clkbuf_4 first among
# its slow clock drivers)
proc clock_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {__(clkbuf_\d+|sdlclkp_\d+)$} $master]} continue
    set output [expr {[string match *sdlclkp* $master] ? "GCLK" : "X"}]
    if {![llength [get_property [get_pins [$inst getName]/$output] clocks]]} continue
    lappend drivers $inst
  }
  return $drivers
}
# clock drivers whose loads are over the clock-pin transition limit at tt, where sign-off checks
# it; r16's routed floorplan tree had no clock pin over 150 ps at tt, yet 20 of its drivers were
# over the 0.21 ns at ss that stood in for tt before tt was timed
proc slow_clock_drivers {} {
  global eco_clock_slew_typ
  set drivers {}
  foreach inst [clock_drivers] { dict set drivers [$inst getName] $inst }
  set_max_transition $eco_clock_slew_typ -clock_path [all_clocks]
  utl::teeStringBegin
  report_check_types -max_slew -corner typ -violators -digits 3
  set text [utl::teeStringEnd]
  set_max_transition 0.75 -clock_path [all_clocks]
  set block [ord::get_db_block]
  set slow {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line - name pin]} continue
    # the report prints names without the escapes that the database keeps before brackets
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "eco: no instance $name in the transition report" }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver [[$driver getInst] getName]
    if {[dict exists $drivers $driver] && $driver ni $slow} { lappend slow $driver }
  }
  lmap name $slow { dict get $drivers $name }
}

# nets with wires that have a met1 pin (access points on met1) across a boundary of the
# detailed router's first-iteration workers, seven gcells wide, with its access points all on
# one side of that boundary
proc boundary_nets {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set gx [$grid getGridX]
  set gy [$grid getGridY]
  if {[llength $gx] < 8 || [llength $gy] < 8} { error "eco: no gcell grid to find router worker boundaries on" }
  set xs {}
  for {set i 7} {$i < [llength $gx]} {incr i 7} { lappend xs [lindex $gx $i] }
  set ys {}
  for {set i 7} {$i < [llength $gy]} {incr i 7} { lappend ys [lindex $gy $i] }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set cuts {}
      foreach b $xs { if {[$box xMin] < $b && $b < [$box xMax]} { lappend cuts x $b } }
      foreach b $ys { if {[$box yMin] < $b && $b < [$box yMax]} { lappend cuts y $b } }
      if {![llength $cuts]} continue
      set aps [$iterm getPrefAccessPoints]
      foreach {mpin list} [$iterm getAccessPoints] { lappend aps {*}$list }
      if {![llength $aps] || [[[lindex $aps 0] getLayer] getName] ne "met1"} continue
      lassign [[$iterm getInst] getLocation] ix iy
      set risky 0
      foreach {axis b} $cuts {
        set low 0
        set high 0
        foreach ap $aps {
          lassign [$ap getPoint] px py
          set v [expr {$axis eq "x" ? $ix + $px : $iy + $py}]
          if {$v <= $b} { set low 1 }
          if {$v >= $b} { set high 1 }
        }
        if {!$low || !$high} { set risky 1 }
      }
      if {$risky} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# the worst setup slack at ss of the egress outputs
proc egress_output_slack {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match eg_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} { lappend ports [get_ports [$bterm getName]] }
  }
  if {![llength $ports]} { error "eco: no egress output ports" }
  set paths [find_timing_paths -to $ports -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] != 1} { error "eco: no setup path to the egress outputs" }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack]} { error "eco: no slack at the egress outputs" }
  return $slack
}

# core_clk regions: each region driver's sinks (registers and sram clock pins, through clock gates)
# and their earliest and latest arrival at ss
proc region_sinks {driver clock_pins} {
  set sinks {}
  set queue [list [[$driver findITerm [expr {[$driver findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(clkbuf_\d+|clkinv_\d+|clkdlybuf\w+)$} $master]} {
        set output [$inst findITerm [expr {[string match *clkinv* $master] ? "Y" : "X"}]]
        if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      } elseif {[string match *sdlclkp* $master]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } else {
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {[dict exists $clock_pins $pin]} { lappend sinks $pin }
      }
    }
  }
  return $sinks
}
proc region_spread {} {
  # the clock pins that the timing report counts, registers and srams
  set clock_pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] { dict set clock_pins $pin 1 }
  set edge [sta::time_sta_ui [lindex [[get_clocks core_clk] waveform] 0]]
  set regions {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clock_(region|split)\d+$} [$inst getName]]} continue
    set arrivals [lmap pin [region_sinks $inst $clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e3} { error "eco: no arrival at [get_full_name $pin]" }
      expr {$arrival - $edge}
    }]
    if {![llength $arrivals]} continue
    dict set regions [$inst getName] [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  if {![dict size $regions]} { error "eco: no core_clk region driver found" }
  set earliest [tcl::mathfunc::min {*}[lmap {name range} $regions { lindex $range 0 }]]
  set latest [tcl::mathfunc::max {*}[lmap {name range} $regions { lindex $range 1 }]]
  dict create regions $regions earliest $earliest latest $latest
}

# violations of a routed database: failing endpoints, transition and load limits, slow clock
# drivers, router markers and antenna violations
proc violations {markers_file} {
  set spread [region_spread]
  dict create failing [failing_endpoints] slews [sta::max_slew_violation_count] \
    loads [sta::max_capacitance_violation_count] clocks [llength [slow_clock_drivers]] \
    markers [count_violations $markers_file] antennas [check_antennas] \
    skew [format %.3f [expr {[dict get $spread latest] - [dict get $spread earliest]}]]
}
proc score {figures} { tcl::mathop::+ {*}[dict values [dict remove $figures skew]] }

if {$session eq "stage"} {
  read_corner_spefs $input_base
  report_slack eco
  set best [violations $input_markers]
  puts "eco: routed database, $best"
  set best_base $input_base
  set best_markers $input_markers
  # the skew goal keeps the loop going only until one skew pass has run, or two while the skew is
  # above the limit, since a timing pass does not move the regions (r19: a third pass would have
  # been a timing pass with nothing failing)
  set done {}
  proc skew_due {best done} {
    global eco_skew_goal eco_skew_limit
    set skews [llength [lsearch -all -exact $done skew]]
    expr {([dict get $best skew] > $eco_skew_goal && !$skews) || ([dict get $best skew] > $eco_skew_limit && $skews < 2)}
  }
  for {set pass 1} {$pass <= $eco_passes && ([score $best] || [skew_due $best $done])} {incr pass} {
    # passes that mend clock drivers or balance the regions change nothing else, so that timing is
    # repaired only on clock nets that are routed and extracted
    if {[dict get $best clocks] && "clock" ni $done} {
      set phase clock
    } elseif {[skew_due $best $done]} {
      set phase skew
    } else {
      set phase timing
    }
    lappend done $phase
    set ::env(ECO_PASS) $pass
    set ::env(ECO_PHASE) $phase
    set ::env(ECO_INPUT) $best_base
    set ::env(ECO_MARKERS) $best_markers
    # repair and routing run in sessions of their own, since a failed detailed route leaves its
    # session's database half routed; the nets of pins that the router found no access to are
    # routed again in the next session (r11's repair stopped on DRT-1231 at untouched reset pins)
    set ::env(ECO_ACCESS_PINS) $build_dir/eco/pass$pass.access_pins.txt
    set access {}
    close [open $::env(ECO_ACCESS_PINS) w]
    file delete -force $build_dir/eco/pass$pass.repaired.odb $build_dir/eco/pass$pass.figures
    set routed 0
    for {set attempt 1} {$attempt <= $eco_attempts} {incr attempt} {
      set ::env(ECO_SESSION) [expr {$attempt == 1 ? "repair" : "route"}]
      set log $build_dir/eco/pass$pass.$::env(ECO_SESSION)$attempt.log
      if {![catch {exec openroad -no_init -no_splash -exit flow/eco.tcl >& $log}]} {
        puts "eco: pass $pass ($phase) repaired and routed in session $attempt, see $log"
        set routed 1
        break
      }
      set in [open $log]
      set text [read $in]
      close $in
      set errors [regexp -all -inline -line {^.*(ERROR|Error).*$} $text]
      puts "eco: pass $pass session $attempt failed ([lindex $errors 0]), see $log"
      if {![file exists $build_dir/eco/pass$pass.repaired.odb]} {
        puts "eco: pass $pass wrote no repaired database"
        break
      }
      # the router prints the database's names, brackets escaped; the pins are looked up in the
      # repaired database by the next session, since they may belong to cells that repair added
      set found 0
      foreach {- pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
        if {$pin in $access} continue
        lappend access $pin
        incr found
      }
      if {!$found} break
      set out [open $::env(ECO_ACCESS_PINS) w]
      puts $out [join $access \n]
      close $out
      puts "eco: $found more pins without access point have their nets routed again in the next session"
    }
    if {!$routed} {
      puts "eco: pass $pass failed; the best database so far is kept"
      break
    }
    set in [open $build_dir/eco/pass$pass.figures]
    set figures [string trim [read $in]]
    close $in
    puts "eco: after pass $pass ($phase), $figures"
    # a clock pass counts by its clock drivers and transitions, a timing pass by everything
    switch $phase {
      clock { set gained [expr {[dict get $figures clocks] + [dict get $figures slews] < [dict get $best clocks] + [dict get $best slews]}] }
      skew { set gained [expr {[dict get $figures skew] < [dict get $best skew]}] }
      default { set gained [expr {[score $figures] < [score $best]}] }
    }
    # a clock or skew pass that gains nothing leaves the database before it to a timing pass, since
    # it changes only the tree (r27: a skew pass balanced to one gate's detoured net, gained nothing
    # and ended the loop with 16 endpoints failing and no timing pass run)
    if {!$gained && $phase ne "timing"} {
      puts "eco: pass $pass ($phase) gained nothing; the database before it goes on to the next pass"
      continue
    }
    if {!$gained} {
      puts "eco: pass $pass gained nothing; the database before it is kept"
      break
    }
    set best $figures
    set best_base $build_dir/eco/pass$pass
    set best_markers $build_dir/eco/pass$pass.drc.rpt
  }

  puts "eco: kept $best_base, $best"
  foreach suffix {odb spef slow.spef typ.spef fast.spef} {
    file copy -force $best_base.$suffix $build_dir/eco/$design.$suffix
  }
  if {$best_base ne $input_base} {
    foreach report {slack.rpt timing_slow.rpt timing_fast.rpt} {
      file copy -force $build_dir/eco/pass[string range [file tail $best_base] 4 end]/$report $build_dir/eco/$report
    }
  } else {
    report_stage eco slow
    report_stage eco fast
    report_slack eco
  }
  exit
}

# a repair session times its input on that input's own extraction
if {$session eq "repair"} { read_corner_spefs $input_base }
if {$session ne "route"} {
# cells as routed, so that only new and resized ones are legalized and routed again
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# and each signal net's pins, since repair moves loads between nets (clock driver splits,
# clones) without changing the cells at either end
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}

remove_fillers
# repair works on the routed block's extraction; nets that it changes lose their extracted
# figures, and legalization then routing again gives them wires, which the stage's final
# extraction reports
# registers keep their size: in r07's trial of this stage, the router found no access point on
# the reset pins of two flops that repair had resized and legalization had moved (DRT-1231);
# their masters are left out of repair (a dont_touch on the flops stops buffering at their pins)
set registers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isSequential]} { lappend registers [$master getName] }
  }
}
if {![llength $registers]} { error "eco: no register cell found" }
set_dont_use $registers
# nor the weakest buffers: a net that repair makes here has no parasitics until it is routed, so
# repair sizes its buffer on pin loads alone, and the r19 trial's first pass put clkbuf_1 cells on
# nets of 170 to 470 um that read 1.0 to 2.8 ns at ss once routed
set weak_buffers [lmap cell {clkbuf_1 clkbuf_2 buf_1 buf_2} { string cat sky130_fd_sc_hd__ $cell }]
set_dont_use $weak_buffers

# clock drivers whose loads see too slow a transition: a stronger buffer or gate, and a
# strongest buffer shares its loads with a second one on its input, which takes the farther half
set split 0
set splits 0
set changed_clock 0
foreach inst [expr {$phase eq "clock" ? [slow_clock_drivers] : {}}] {
  set master [[$inst getMaster] getName]
  if {[string match *sdlclkp* $master]} {
    if {$master eq $clock_gate_strong} continue
    replace_master $inst $clock_gate_strong
  } elseif {$master ne [lindex $clock_buffers end]} {
    replace_master $inst [lindex $clock_buffers [expr {[lsearch $clock_buffers $master] + 1}]]
  } else {
    set output [$inst findITerm X]
    set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
    if {[llength $loads] < 2} continue
    lassign [$inst getLocation] x0 y0
    set loads [lsort -command [list apply {{x0 y0 a b} {
      lassign [[$a getInst] getLocation] xa ya
      lassign [[$b getInst] getLocation] xb yb
      expr {(abs($xa - $x0) + abs($ya - $y0)) - (abs($xb - $x0) + abs($yb - $y0))}
    }} $x0 $y0] $loads]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set x 0
    set y 0
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] ix iy
      incr x $ix
      incr y $iy
    }
    # a buffer on a port's net is split beside itself, which keeps that net short
    set input [[$inst findITerm A] getNet]
    set location [list [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]]
    if {[llength [$input getBTerms]]} { set location [$inst getLocation] }
    # the names of an earlier eco pass are taken
    while {[$block findInst clock_eco_split$split] ne "NULL"} { incr split }
    insert_cell $master clock_eco_split$split $input $far $location
    incr split
    incr splits
  }
  incr changed_clock
}
puts "eco: $changed_clock clock drivers mended, $splits of them split"

# regions that start earlier than the goal allows get a delay cell in front, or a larger one,
# on the routed arrivals, as long as their latest sink stays clear of the tree's latest
if {$phase eq "skew"} {
  set spread [region_spread]
  set regions [dict get $spread regions]
  puts [format "eco: core_clk regions %.3f to %.3f ns at ss, goal %.3f" [dict get $spread earliest] [dict get $spread latest] $eco_skew_goal]
  set pads 0
  while {[$block findInst clock_pad$pads] ne "NULL"} { incr pads }
  set egress_pins {}
  foreach iterm [egress_clock_pins] { dict set egress_pins [sta::find_pin [[$iterm getInst] getName]/CLK] 1 }
  # regions whose delay cell in front, sized on placement estimates, brought their latest sink more
  # than the tolerance past the latest region without one give up delay: a smaller cell, or none,
  # the smallest step that brings the latest sink back under that ceiling without taking the
  # earliest below the skew goal (r33: the 15 regions whose latest sink was past 3.0 ns at ss once
  # routed, up to 3.090 ns, all had a delay cell in front, and the latest region without one ended
  # at 2.923 ns, so that the routed tree missed the specification's insertion and skew)
  set ceiling -Inf
  dict for {name range} $regions {
    set head [$block findInst $name]
    set driver [[[$head findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_pad* [[$driver getInst] getName]]} {
      set ceiling [expr {max($ceiling, [lindex $range 1])}]
    }
  }
  if {$ceiling == -Inf} { error "eco: every core_clk region has a delay cell in front" }
  set ceiling [expr {$ceiling + $pad_tolerance}]
  set floor [expr {$ceiling - $eco_skew_goal}]
  set pulled 0
  dict for {name range} $regions {
    lassign $range early late
    if {$late <= $ceiling || [llength [region_sinks [$block findInst $name] $egress_pins]]} continue
    set head [[[[$block findInst $name] findITerm A] getNet] getFirstOutput]
    if {$head eq "NULL" || ![string match clock_pad* [[$head getInst] getName]]} continue
    set head [$head getInst]
    set own [dict get $clock_pad_cells [[$head getMaster] getName]]
    set steps [list [list remove {} $own]]
    dict for {cell delay} $clock_pad_cells {
      if {$delay < $own} { lappend steps [list swap $cell [expr {$own - $delay}]] }
    }
    set step {}
    foreach candidate [lsort -real -index 2 $steps] {
      if {$early - [lindex $candidate 2] < $floor} break
      set step $candidate
      if {$late - [lindex $candidate 2] <= $ceiling} break
    }
    if {![llength $step]} {
      puts [format "eco: %s at %.3f to %.3f ns has no smaller step above %.3f ns" $name $early $late $floor]
      continue
    }
    lassign $step action cell gain
    if {$action eq "swap"} {
      replace_master $head $cell
    } else {
      set output [[$head findITerm X] getNet]
      set input [[$head findITerm A] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $head
      odb::dbNet_destroy $output
    }
    puts [format "eco: %s at %.3f to %.3f ns, %s %s (%.2f ns earlier)" $name $early $late $action [string map {sky130_fd_sc_hd__ ""} $cell] $gain]
    dict set regions $name [list [expr {$early - $gain}] [expr {$late - $gain}] pulled]
    incr pulled
  }
  puts [format "eco: %d regions pulled in under %.3f ns" $pulled $ceiling]
  set latest [tcl::mathfunc::max {*}[lmap {name range} $regions { lindex $range 1 }]]
  set target [expr {$latest - $eco_skew_goal}]
  # the egress registers' regions take the step that lands nearest the goal, or none, and only one
  # that leaves the egress outputs the setup margin at ss, since their budget is fixed at the pins;
  # every step later than needed also costs eg_ready, whose hold is repaired at ff with cells three
  # times as slow at ss (r30: the skew pass gave the egress region a clkdlybuf4s15_2 for a deficit
  # of 0.384 ns against a latest sink of 3.094 ns, the outputs missed by 0.040 ns and eg_ready by
  # 0.709 ns after the next pass)
  set egress_room [egress_output_slack]
  puts [format "eco: egress outputs %.3f ns of setup slack at ss" $egress_room]
  set egress_room [expr {$egress_room - $eco_setup_margin}]
  set balanced 0
  dict for {name range} $regions {
    lassign $range early late pulled
    if {$pulled ne ""} continue
    set sinks [region_sinks [$block findInst $name] $egress_pins]
    set egress [expr {[llength $sinks] > 0}]
    set deficit [expr {$target - $early}]
    if {$deficit <= 0} continue
    set room [expr {$latest - $late - $pad_tolerance}]
    # the region's head: its driver, or the delay cell in front of it
    set head [$block findInst $name]
    while 1 {
      set driver [[[$head findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match clock_pad* [[$driver getInst] getName]]} break
      set head [$driver getInst]
    }
    set master [[$head getMaster] getName]
    set own [expr {[string match clock_pad* [$head getName]] ? [dict get $clock_pad_cells $master] : 0.0}]
    # the smallest step that covers the deficit, else the largest that fits
    set over {}
    set under {}
    dict for {cell delay} $clock_pad_cells {
      set steps [list [list add $cell $delay]]
      if {$own > 0 && $delay > $own} { lappend steps [list swap $cell [expr {$delay - $own}]] }
      foreach step $steps {
        set gain [lindex $step 2]
        if {$gain > $room || ($egress && $gain > $egress_room)} continue
        if {$gain >= $deficit && (![llength $over] || $gain < [lindex $over 2])} { set over $step }
        if {$gain < $deficit && (![llength $under] || $gain > [lindex $under 2])} { set under $step }
      }
    }
    set step [expr {[llength $over] ? $over : $under}]
    if {$egress} {
      set step {}
      set miss $deficit
      foreach candidate [list $over $under] {
        if {[llength $candidate] && abs($deficit - [lindex $candidate 2]) < $miss} {
          set step $candidate
          set miss [expr {abs($deficit - [lindex $candidate 2])}]
        }
      }
    }
    if {![llength $step]} {
      puts [format "eco: %s at %.3f to %.3f ns has no step within %.3f ns" $name $early $late [expr {$egress ? min($room, $egress_room) : $room}]]
      continue
    }
    lassign $step action cell gain
    if {$action eq "swap"} {
      replace_master $head $cell
    } else {
      insert_cell $cell clock_pad$pads [[$head findITerm A] getNet] [list [$head findITerm A]] [$head getLocation]
      incr pads
    }
    puts [format "eco: %s at %.3f to %.3f ns, %s %s (%.2f ns)" $name $early $late $action [string map {sky130_fd_sc_hd__ ""} $cell] $gain]
    incr balanced
  }
  puts "eco: $balanced regions balanced"
}

# with a margin, since the nets that repair changes have no parasitics until they are routed:
# r17's passes left 382, 191 and then 140 pins over the transition limit, on buffers that an earlier
# pass had put in (wire22924, a clkbuf_1 driving 403 um, read 1.65 ns at ss)
if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
}
set setup_margin $eco_setup_margin
if {$phase eq "timing"} { repair_setup_hold }
unset_dont_use $registers
unset_dont_use $weak_buffers
set_dont_use $dont_use

set unchanged {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr changed
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend unchanged $inst
}
detailed_placement
foreach inst $unchanged { $inst setPlacementStatus PLACED }

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
# nets that lost or gained pins: in r14's trial, nets that clock splits had taken loads from kept
# their wires to those loads, which gave 1,263 li1 shorts and DRT-0206 (pin not visited)
set regrouped 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  if {[dict exists $pins_before [$net getName]] && [dict get $pins_before [$net getName]] eq [net_pins $net]} continue
  dict set touched [$net getName] $net
  incr regrouped
}
puts "eco: $regrouped nets with pins moved to or from other nets routed again"
# nets that the router left with markers are routed again from their guides
set in [open $input_markers]
foreach {- name} [regexp -all -inline {net:(\S+)} [read $in]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: net $name of the router's report is not in the database" }
  if {![$net isSpecial]} { dict set touched [$net getName] $net }
}
close $in
# nets with a met1 pin across a boundary of the detailed router's first-iteration workers
# (every seventh gcell line), with its access points all on one side, are routed again from
# global routes: in incremental routing the worker on the other side takes in the pin and finds
# none of its access points inside (DRT-1231); r11's five such pins were reset pins whose met1
# strip reached 55 nm past the boundary
set boundary 0
foreach net [boundary_nets] {
  if {[dict exists $touched [$net getName]]} continue
  dict set touched [$net getName] $net
  incr boundary
}
puts "eco: $boundary more nets with a pin across a router worker boundary routed again"

# antenna violations left by the route stage are repaired with the rest
set antennas [check_antennas]

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $changed new or resized cells, [dict size $touched] nets to route again, $antennas antenna violations"
# global routing routes only the nets without wires
route_globally $build_dir/eco/pass$pass.congestion.rpt

filler_placement [concat $decap_cells $fill_cells]
global_connect
write_db $repaired_db
# end of the part that the routing sessions skip
}

# nets of the pins that the router found no access to in an earlier session lose their wires
# and are routed from new global routes
if {[info exists ::env(ECO_ACCESS_PINS)] && [file exists $::env(ECO_ACCESS_PINS)]} {
  set in [open $::env(ECO_ACCESS_PINS)]
  set pins [split [string trim [read $in]] \n]
  close $in
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco: no instance of pin $pin, which the router found no access to" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: pin $pin has no net" }
    set net [$iterm getNet]
    set wire [$net getWire]
    puts "eco: net [$net getName] of pin $pin, which the router found no access to, is routed again[expr {$wire eq "NULL" ? " (no wires already)" : ""}]"
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  if {[llength $pins]} { route_globally $build_dir/eco/pass$pass.congestion.rpt }
}

set drc_file $build_dir/eco/pass$pass.drc.rpt
# access points for the moved and resized cells; the router's stored ones are for their old
# places, and r07's eco stopped on DRT-1231 without this
pin_access
detailed_route -droute_end_iter $detailed_route_iterations -output_drc $drc_file -verbose 1
set round 0
while {[set antennas [check_antennas -report_file $build_dir/eco/pass$pass.antenna.rpt]] && $round < $antenna_rounds} {
  puts "antenna round [incr round]: $antennas violating nets"
  remove_fillers
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin -allow_congestion
  filler_placement [concat $decap_cells $fill_cells]
  global_connect
  detailed_route -droute_end_iter $detailed_route_iterations -output_drc $drc_file -verbose 1
}
set violations [count_violations $drc_file]
puts "eco: $violations router violations, $antennas antenna violations"
if {$violations || $antennas} { error "eco: $violations router violations, $antennas antenna violations" }

check_placement -verbose
check_supplies
write_db $build_dir/eco/pass$pass.odb

extract_corners $build_dir/eco/pass$pass.spef
file mkdir $build_dir/eco/pass$pass
report_stage eco/pass$pass slow
report_stage eco/pass$pass fast
report_slack eco/pass$pass
set figures [violations $drc_file]
set out [open $build_dir/eco/pass$pass.figures w]
puts $out $figures
close $out

source flow/common.tcl
source flow/backend.tcl

set final $build_dir/final/$design
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set model_sdc $build_dir/timing_model/$design.sdc
set modes {func shift}

set views [list $design.gds $design.v $design.pwr.v $design.lef $design.views]
dict for {corner library} $corners {
  lappend views ${design}_$library.lib ${design}_$library.spef
  foreach mode $modes { lappend views ${design}_${mode}_$library.sdc }
}

# the die less the pin shapes of one layer as rectangles in dbu, in slabs between the pins' edges,
# each rectangle running upwards while its slab's opening stays the same
proc outline_less_pins {die pins} {
  lassign $die x0 y0 x1 y1
  set ys [list $y0 $y1]
  foreach pin $pins {
    foreach y [list [lindex $pin 1] [lindex $pin 3]] {
      if {$y > $y0 && $y < $y1} { lappend ys $y }
    }
  }
  set ys [lsort -integer -unique $ys]
  set rects {}
  set running {}
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set covered {}
    foreach pin $pins {
      lassign $pin a b c d
      if {$b < $high && $d > $low && $a < $x1 && $c > $x0} { lappend covered [list [expr {max($a, $x0)}] [expr {min($c, $x1)}]] }
    }
    set free {}
    set x $x0
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span a c
      if {$a > $x} { lappend free "$x $a" }
      set x [expr {max($x, $c)}]
    }
    if {$x < $x1} { lappend free "$x $x1" }

    set next {}
    dict for {span start} $running {
      if {$span in $free} {
        dict set next $span $start
      } else {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] $low]
      }
    }
    foreach span $free {
      if {![dict exists $next $span]} { dict set next $span $low }
    }
    set running $next
  }
  dict for {span start} $running { lappend rects [list [lindex $span 0] $start [lindex $span 1] $y1] }
  lsort -integer -index 0 [lsort -integer -index 1 $rects]
}

proc microns {value dbu} {
  string trimright [string trimright [format %.3f [expr {double($value) / $dbu}]] 0] .
}

# write_abstract_lef -bloat_occupied_layers blocks the block's bounding box, which stops at the
# first row and leaves a strip along the south edge open. each layer of the abstract's obstructions
# is blocked over the whole die instead, with every pin shape on that layer cut out exactly, so that
# the pins on the edges stay reachable from outside.
proc cover_outline {file block} {
  set dbu [$block getDbUnitsPerMicron]
  set box [$block getDieArea]
  set die [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set in [open $file]
  set text [read $in]
  close $in

  # pin shapes by layer
  set pins {}
  set pin ""
  set layer ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$pin eq "" && [regexp {^PIN (\S+)$} $line -> pin]} {
      set layer ""
    } elseif {$pin ne "" && $line eq "END $pin"} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^LAYER (\S+) ;$} $line -> layer]} {
    } elseif {$pin ne "" && [regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> a b c d]} {
      if {$layer eq ""} { error "$file: pin $pin has a shape before its layer" }
      dict lappend pins $layer [lmap value [list $a $b $c $d] {expr {round($value * $dbu)}}]
    } elseif {$pin ne "" && [regexp {^(POLYGON|PATH|VIA|ITERATE)\M} $line]} {
      error "$file: pin $pin has a shape that cannot be cut out: $line"
    }
  }

  # obstructions on the same layers
  if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text whole body]} { error "$file has no obstructions" }
  set layers [lmap {- layer} [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$body]] {set layer}]
  if {![llength $layers]} { error "$file has no obstruction layers" }
  set lines [list "  OBS"]
  foreach layer $layers {
    lappend lines "    LAYER $layer ;"
    set shapes [expr {[dict exists $pins $layer] ? [dict get $pins $layer] : {}}]
    foreach rect [outline_less_pins $die $shapes] {
      lappend lines "     RECT  [join [lmap value $rect {microns $value $dbu}]] ;"
    }
  }
  lappend lines "  END"
  set text [string replace $text [lindex $whole 0] [lindex $whole 1] "\n[join $lines \n]\n"]
  set out [open $file w]
  puts -nonewline $out $text
  close $out
  return $layers
}

# the committed constraints take the budgets that count from a clock's mean arrival from the
# sign-off tool's sdc.tcl, which a chip flow does not have. the view of one corner drops that file
# and gives each such budget as the delay plus the arrival at the register that at_mean_arrival
# chose, late for -max and early for -min, which is how a reference pin's arrival counts.
proc view_constraints {text library arrivals pin_references driver_delays} {
  set lines [list "# the views are of the routed block, whose clocks are propagated" "set ::clock_tree_built 1"]
  set references {}
  set skipping 0
  foreach line [split [string trimright $text \n] \n] {
    # the earliest arrival of a pin-timed input counts from a clock arrival that the committed
    # constraints time in the session, which depends on when the parasitics are read. the view
    # gives that arrival as a figure of its corner.
    if {$skipping} {
      if {$line eq "\}"} { set skipping 0 }
      continue
    }
    if {[regexp {^proc pin_timed_input_delay } $line]} {
      if {![dict size $pin_references]} { error "no reference pin arrivals at $library" }
      if {![dict size $driver_delays]} { error "no input driver delays at $library" }
      set skipping 1
      lappend lines "# clock arrival at the reference pin of each pin-timed clock at $library, early and late, in ns" \
        "set pin_references \{"
      dict for {clock figures} $pin_references {
        lassign $figures pin early late
        lappend lines "  $clock \{$pin [format %.4f $early] [format %.4f $late]\}"
      }
      lappend lines "\}" \
        "# delay of each input's driving cell into its pin at $library, early and late, in ns" \
        "set pin_driver_delays \{"
      dict for {port figures} $driver_delays {
        lappend lines "  \{$port\} \{[format %.4f [lindex $figures 0]] [format %.4f [lindex $figures 1]]\}"
      }
      lappend lines "\}" \
        "proc pin_timed_input_delay {clock_port earliest latest inputs} \{" \
        "  lassign \[dict get \$::pin_references \$clock_port\] reference early late" \
        "  foreach port \$inputs \{" \
        "    lassign \[dict get \$::pin_driver_delays \[get_full_name \$port\]\] data_early data_late" \
        "    set_input_delay -clock \$clock_port -reference_pin \[get_pins \$reference\] -min \[expr {\$earliest - max(\$data_early, \$late)}\] \$port" \
        "    set_input_delay -clock \$clock_port -reference_pin \[get_pins \$reference\] -max \[expr {\$latest - min(\$data_late, \$early)}\] -add_delay \$port" \
        "  \}" \
        "\}"
      continue
    }
    # the committed constraints measure the driver delays in the session; the view gives figures
    if {[regexp {^proc pin_driver_delay } $line]} {
      set skipping 1
      lappend lines "# at $library these delays are the figures of pin_driver_delays below"
      continue
    }
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> file] && ([string match /opt/signoff/* $file] || [file tail $file] eq "sdc.tcl")} {
      continue
    }
    if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent name clock]} {
      if {![dict exists $arrivals $clock]} { error "no arrival of $clock at $library" }
      lassign [dict get $arrivals $clock] pin late early
      dict set references $name $clock
      lappend lines "$indent# $clock reaches $pin, the register nearest its mean arrival, [format %.3f $late] ns late and" \
        "$indent# [format %.3f $early] ns early at $library, and these figures are added to the budgets below"
      continue
    }
    if {[regexp {^(\s*)set_input_delay\s+\{\*\}\$(\w+)\s+(.*)$} $line -> indent name rest] && [dict exists $references $name]} {
      set clock [dict get $references $name]
      lassign [dict get $arrivals $clock] pin late early
      if {[regexp {^-(max|min)\s+(-?[0-9.]+)\s+(\[.*\])$} $rest -> side delay objects]} {
        set sides [list $side]
      } elseif {[regexp {^(-?[0-9.]+)\s+(\[.*\])$} $rest -> delay objects]} {
        set sides {max min}
      } else {
        error "cannot give '$line' as a figure"
      }
      foreach side $sides {
        set arrival [expr {$side eq "max" ? $late : $early}]
        lappend lines "${indent}set_input_delay -clock $clock -$side [format %.3f [expr {$delay + [format %.3f $arrival]}]] $objects"
      }
      continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::|/opt/signoff|sdc\.tcl} $line]} {
      error "cannot write '[string trim $line]' without the sign-off tool's sdc.tcl"
    }
    foreach name [dict keys $references] {
      if {[regexp "\\\$(::)?$name\\M" $line]} { error "cannot write '[string trim $line]' without the sign-off tool's sdc.tcl" }
    }
    lappend lines $line
  }
  return "[join $lines \n]\n"
}

# the reference pin arrivals and input driver delays that a view's constraints give
proc view_pin_references {text} {
  set references {}
  if {[regexp {\nset pin_references \{\n(.*?)\n\}\n} $text -> body]} {
    foreach line [split $body \n] {
      if {![regexp {^  (\S+) \{(\S+) (-?[0-9.]+) (-?[0-9.]+)\}$} $line -> clock pin early late]} { error "cannot read '$line' of pin_references" }
      dict set references $clock [list $pin $early $late]
    }
  }
  return $references
}
proc view_driver_delays {text} {
  set delays {}
  if {[regexp {\nset pin_driver_delays \{\n(.*?)\n\}\n} $text -> body]} {
    foreach line [split $body \n] {
      if {![regexp {^  \{(\S+)\} \{(-?[0-9.]+) (-?[0-9.]+)\}$} $line -> port early late]} { error "cannot read '$line' of pin_driver_delays" }
      dict set delays $port [list $early $late]
    }
  }
  return $delays
}

# the figures that a view's constraints give, from its own comments
proc view_arrivals {text} {
  set arrivals {}
  foreach {- clock pin late early library} [regexp -all -line -inline {^\s*# (\S+) reaches (\S+), the register nearest its mean arrival, ([0-9.]+) ns late and\n\s*# ([0-9.]+) ns early at (\S+), and these figures} $text] {
    dict set arrivals $clock [list $pin $late $early]
  }
  return $arrivals
}

if {[info exists ::env(VIEW_CORNER)] && [info exists ::env(VIEW_MODE)]} {
  # constraints of one mode at one corner, read as sign-off reads them, on the view's parasitics
  set corner $::env(VIEW_CORNER)
  set mode $::env(VIEW_MODE)
  set library [dict get $corners $corner]
  set corners [dict create $corner $library]
  set committed constraints/${design}_$mode.sdc
  read_kit
  read_db $final.odb
  read_spef $views_dir/${design}_$library.spef
  set ::clock_tree_built 1
  read_sdc $committed

  set in [open $committed]
  set text [read $in]
  close $in
  set arrivals {}
  foreach {- clock} [regexp -all -line -inline {^\s*set\s+\w+\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { error "$committed: at_mean_arrival $clock gave no reference pin" }
    set pin [lindex $words $at+1]
    set vertex [lindex [$pin vertices] 0]
    set edge [[sta::find_clock $clock] time rise]
    set figures {}
    foreach side {max min} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      if {$path eq "NULL" || ![regexp "\\m$clock \\^ \\(clock prop\\)" [$path tag]]} {
        error "no propagated $clock arrival at [get_full_name $pin]"
      }
      lappend figures [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
    }
    dict set arrivals $clock [list [get_full_name $pin] {*}$figures]
    puts [format "%s %s: %s at %s, %.3f ns late, %.3f ns early" $mode $library $clock [get_full_name $pin] {*}$figures]
  }
  set pin_references {}
  set driver_delays {}
  if {[info commands clock_pin_reference] ne ""} {
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      set pin [clock_pin_reference $clock]
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} { error "no $clock arrival at [get_full_name $pin]" }
      dict set pin_references $clock [list [get_full_name $pin] $early $late]
      puts [format "%s %s: %s reference pin %s, %.4f ns early, %.4f ns late" $mode $library $clock [get_full_name $pin] $early $late]
    }
    if {[info commands pin_driver_delay] eq ""} { error "$committed has no pin_driver_delay" }
    foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
      dict set driver_delays $port [pin_driver_delay [get_ports $port]]
    }
    puts "$mode $library: driver delays of [dict size $driver_delays] inputs"
  }
  set out [open $views_dir/${design}_${mode}_$library.sdc w]
  puts -nonewline $out [view_constraints $text $library $arrivals $pin_references $driver_delays]
  close $out

} elseif {[info exists ::env(VIEW_CORNER)]} {
  # extraction and timing model of one corner, alone in its session
  set corner $::env(VIEW_CORNER)
  set library [dict get $corners $corner]
  set rules [dict get $rcx_rules $corner]
  if {![file readable $rules]} { error "no extraction rules $rules" }
  set corners [dict create $corner $library]
  read_kit
  read_db $final.odb

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $views_dir/${design}_$library.spef

  set ::clock_tree_built 1
  read_sdc $model_sdc
  read_spef $views_dir/${design}_$library.spef

  # an input with a driving cell would carry the cell's delay into every arc of the model
  foreach port [all_inputs] {
    set pin [sta::find_pin [get_full_name $port]]
    foreach edge {rise fall} {
      if {[get_property $pin slew_max_$edge] != 0} { error "input port [get_full_name $port] has a driving cell" }
    }
  }
  write_timing_model -library_name ${design}_$library -cell_name $design $views_dir/${design}_$library.lib

} else {
  set check_only [expr {[info exists ::env(VIEWS_CHECK_ONLY)] && $::env(VIEWS_CHECK_ONLY)}]
  set inputs [list $final.odb]
  if {!$check_only} {
    lappend inputs $final.v $final.gds
    foreach mode $modes { lappend inputs constraints/${design}_$mode.sdc }
  }
  foreach file $inputs {
    if {![file exists $file] || [file size $file] == 0} { error "missing or empty $file" }
  }
  read_db $final.odb

  if {!$check_only} {
    file mkdir $views_dir [file dirname $model_sdc]
    foreach view $views { file delete $views_dir/$view }

    # write_timing_model counts an input's driving cell into every arc from that input, and the
    # chip's timing counts the real driver again, which on a data input makes hold at the chip
    # kinder by the driver's delay. the model's constraints therefore drive no input.
    set in [open $func_sdc]
    set text [read $in]
    close $in
    if {![regexp -line {^\s*set_driving_cell\s[^\n]*\[get_ports[^\]]*(core_clk|hclk|lane_clk)[^\]]*\]\s*$} $text]} {
      error "$func_sdc: no set_driving_cell on the clock ports found"
    }
    if {![regsub -all -line {^\s*set_driving_cell\s[^\n]*$} $text "" text]} { error "$func_sdc: no set_driving_cell found" }
    set out [open $model_sdc w]
    puts -nonewline $out $text
    close $out

    # one session a corner: with several loaded, the fast model would take the slow clock-to-output;
    # then one session for each mode's constraints on that corner's parasitics
    dict for {corner library} $corners {
      set ::env(VIEW_CORNER) $corner
      exec openroad -no_init -no_splash -exit flow/views.tcl >@ stdout 2>@ stderr
      foreach mode $modes {
        set ::env(VIEW_MODE) $mode
        exec openroad -no_init -no_splash -exit flow/views.tcl >@ stdout 2>@ stderr
      }
      unset ::env(VIEW_MODE)
    }
    unset ::env(VIEW_CORNER)

    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    cover_outline $views_dir/$design.lef [ord::get_db_block]
    file copy $final.v $views_dir/$design.v
    # fill cells hold no devices; decap, taps and diodes stay for the chip's LVS
    write_verilog -include_pwr_gnd -remove_cells $fill_cells $views_dir/$design.pwr.v
    file link -symbolic $views_dir/$design.gds [file normalize $final.gds]

    # expr would read a hash such as 34490e0 as the number 34490.0
    set commit unknown
    if {![catch {exec git rev-parse --short HEAD} found]} { set commit $found }

    # the list of views with their corner and checksum, and the database that they come from
    set lines [list "$design hand-off views" \
      "database     [file normalize $final.odb]" \
      "md5          [lindex [exec md5sum $final.odb] 0]" \
      "generator    flow/views.tcl at $commit" \
      "" [format "%-34s %-14s %-32s %s" view corner md5 contents]]
    set rows [list $design.gds - "layout stream of the final stage" \
      $design.v - "gate netlist, no fill or decap cells" \
      $design.pwr.v - "gate netlist with power pins, no fill cells" \
      $design.lef - "abstract, whole outline blocked"]
    dict for {corner library} $corners {
      lappend rows ${design}_$library.lib $library "timing model, no derates, inputs undriven" \
        ${design}_$library.spef $library "parasitics, [file tail [dict get $rcx_rules $corner]]"
      foreach mode $modes {
        lappend rows ${design}_${mode}_$library.sdc $library "$mode constraints, mean arrivals as figures"
      }
    }
    foreach {view corner contents} $rows {
      lappend lines [format "%-34s %-14s %-32s %s" $view $corner [lindex [exec md5sum $views_dir/$view] 0] $contents]
    }
    set out [open $views_dir/$design.views w]
    puts $out [join $lines \n]
    close $out
  }

  foreach view $views {
    set file $views_dir/$view
    if {![file exists $file] || [file size $file] == 0} { error "view $view is missing or empty" }
    puts [format "%-32s %12d bytes" $view [file size $file]]
  }

  # abstract pins against the block's ports
  set block [ord::get_db_block]
  set ports {}
  foreach bterm [$block getBTerms] {
    dict set ports [string map {\\ ""} [$bterm getName]] [$bterm getIoType]
  }
  set in [open $views_dir/$design.lef]
  set text [read $in]
  close $in
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  if {![regexp "\nMACRO $design\n" $text]} { error "$design.lef has no macro $design" }
  if {![regexp {\n\s*SIZE (\S+) BY (\S+) ;} $text -> width height]
      || abs($width * $dbu - [$die dx]) > 1 || abs($height * $dbu - [$die dy]) > 1} {
    error "$design.lef: the size is not the die's"
  }
  set pins {}
  set pin ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$pin eq "" && [regexp {^PIN (\S+)$} $line -> pin]} {
      set name [string map {\\ ""} $pin]
      dict set pins $name {direction none shapes 0}
    } elseif {$pin ne "" && $line eq "END $pin"} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^DIRECTION (\w+) ;$} $line -> direction]} {
      dict set pins $name direction $direction
    } elseif {$pin ne "" && [regexp {^(RECT|POLYGON) } $line]} {
      dict set pins $name shapes [expr {[dict get $pins $name shapes] + 1}]
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} { error "$design.lef: no pin for port $name" }
    if {[dict get $pins $name direction] ne $direction} {
      error "$design.lef: pin $name is [dict get $pins $name direction], the port is $direction"
    }
    if {![dict get $pins $name shapes]} { error "$design.lef: pin $name has no shape" }
  }
  dict for {name values} $pins {
    if {![dict exists $ports $name]} { error "$design.lef: pin $name is not a port" }
  }
  puts "[dict size $pins] abstract pins match the ports"

  # netlists: the same module, power pins only in the one with them
  set power_ports {}
  foreach name [dict keys $ports] {
    if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} { lappend power_ports $name }
  }
  if {![llength $power_ports]} { error "the block has no supply ports" }
  foreach {view powered} [list $design.v 0 $design.pwr.v 1] {
    set in [open $views_dir/$view]
    set text [read $in]
    close $in
    if {![regexp "(^|\n)module $design\[ (\]" $text]} { error "$view has no module $design" }
    set connections [regexp -all {\.VPWR\(} $text]
    if {$powered && $connections < [llength [$block getInsts]] / 2} {
      error "$view: $connections power pin connections for [llength [$block getInsts]] instances"
    }
    if {!$powered && $connections} { error "$view has $connections power pin connections" }
    if {$powered && [regexp {sky130_fd_sc_hd__fill_\d} $text]} { error "$view has fill cells" }
  }
  puts "netlists: power pins on [llength $power_ports] supply ports in $design.pwr.v only"

  # the abstract blocks the whole outline
  if {[catch {exec scripts/check_lef.sh $views_dir/$design.lef} result]} { error "$design.lef: $result" }
  puts $result

  # constraints as committed but for the mean-arrival budgets, whose figures fall from slow to fast
  foreach mode $modes {
    set committed constraints/${design}_$mode.sdc
    if {![file exists $committed]} { error "no committed constraints $committed" }
    set in [open $committed]
    set text [read $in]
    close $in
    set late {}
    dict for {corner library} $corners {
      set view ${design}_${mode}_$library.sdc
      set in [open $views_dir/$view]
      set written [read $in]
      close $in
      if {[regexp -line {^.*(/opt/signoff|sdc\.tcl|at_mean_arrival|mean_clock_arrival).*$} $written found]} {
        error "$view needs the sign-off tool's sdc.tcl: [string trim $found]"
      }
      set arrivals [view_arrivals $written]
      set references [view_pin_references $written]
      set driver_delays [view_driver_delays $written]
      if {[catch {view_constraints $text $library $arrivals $references $driver_delays} expected]} { error "$view: $expected" }
      if {$written ne $expected} { error "$view differs from $committed with the figures that it gives" }
      dict for {clock figures} $arrivals {
        lassign $figures pin high low
        if {$high < $low || $low <= 0} { error "$view: $clock arrives $high ns late and $low ns early" }
        dict set late $clock $corner $high
      }
      dict for {clock figures} $references {
        lassign $figures pin early arrival
        if {$early <= 0 || $arrival < $early} { error "$view: $clock arrives $early ns early and $arrival ns late at its reference pin" }
        dict set late "$clock reference" $corner $arrival
      }
      # a driver delay for every input port and no other
      set inputs [lsort [dict keys [dict filter $ports value INPUT]]]
      if {[lsort [dict keys $driver_delays]] ne $inputs} {
        error "$view: driver delays of [dict size $driver_delays] ports for [llength $inputs] inputs"
      }
      dict for {port figures} $driver_delays {
        lassign $figures early delay
        if {$early < 0 || $delay < 0} { error "$view: $port driver delays $figures" }
      }
    }
    dict for {clock figures} $late {
      if {!([dict get $figures slow] > [dict get $figures typ] && [dict get $figures typ] > [dict get $figures fast])} {
        error "$mode: the $clock arrival does not fall from slow to typ to fast: $figures"
      }
      puts "$mode constraints: $clock late arrival [join [lmap {corner value} $figures {string cat "$value ns $corner"}] {, }]"
    }
  }

  # parasitics of every net, and more capacitance at the slower rules
  set totals {}
  set net_counts {}
  dict for {corner library} $corners {
    set view ${design}_$library.spef
    set in [open $views_dir/$view]
    set nets 0
    set total 0.0
    set named 0
    while {[gets $in line] >= 0} {
      if {[string match {\*D_NET *} $line]} {
        incr nets
        set total [expr {$total + [lindex $line 2]}]
      } elseif {[string match {\*DESIGN *} $line]} {
        set named [expr {[string trim [lindex $line 1] \"] eq $design}]
      }
    }
    close $in
    if {!$named} { error "$view is not a SPEF of $design" }
    if {$nets < [llength [$block getNets]] / 2} { error "$view has $nets nets for [llength [$block getNets]] in the block" }
    dict set totals $corner $total
    dict set net_counts $corner $nets
    puts [format "%-32s %8d nets %14.1f total capacitance" $view $nets $total]
  }
  if {[llength [lsort -unique [dict values $net_counts]]] != 1} { error "the SPEFs differ in their nets: $net_counts" }
  if {!([dict get $totals slow] > [dict get $totals typ] && [dict get $totals typ] > [dict get $totals fast])} {
    error "SPEF capacitance does not fall from slow to typ to fast: $totals"
  }

  # timing model pins against the ports, and clock-to-output falling from slow to fast
  set clock_to_output {}
  dict for {corner library} $corners {
    set file $views_dir/${design}_$library.lib
    set in [open $file]
    set text [read $in]
    close $in
    if {![regexp "library \\(${design}_$library\\)" $text]} { error "$file is not the $library library" }
    if {![regexp "\n\\s*cell \\(\"$design\"\\)" $text]} { error "$file has no cell $design" }
    set names [lsort [lmap {-> name} [regexp -all -inline {\n\s*pin\("([^"]+)"\)} $text] {string map {\\ ""} $name}]]
    if {$names ne [lsort [dict keys $ports]]} { error "$file: pins do not match the ports" }
    set start [string first {pin("eg_valid")} $text]
    if {$start < 0 || ![regexp -start $start {cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([0-9.]+)} $text -> delay]} {
      error "$file: no clock-to-output on eg_valid"
    }
    dict set clock_to_output $corner $delay
  }
  if {!([dict get $clock_to_output fast] < [dict get $clock_to_output typ] && [dict get $clock_to_output typ] < [dict get $clock_to_output slow])} {
    error "eg_valid clock-to-output does not fall from slow to fast: $clock_to_output"
  }
  puts "eg_valid clock-to-output: [join [lmap {corner delay} $clock_to_output {string cat "$delay ns $corner"}] {, }]"
  puts "views: PASS"
}

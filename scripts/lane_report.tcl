source flow/common.tcl
source flow/backend.tcl

set corner $::env(LANE_CORNER)
set db_file $::env(LANE_DB)
set sdc_file $::env(LANE_SDC)
set spef_file $::env(LANE_SPEF)
set extract [expr {$::env(LANE_EXTRACT) eq "1"}]
set report_file $::env(LANE_REPORT)

if {![dict exists $corners $corner] || ![dict exists $rcx_rules $corner]} { error "unknown corner $corner" }
set library [dict get $corners $corner]
set rules [dict get $rcx_rules $corner]

# lane window at the pins, in ns
set valid_before 3.5
set valid_after 1.0
set lanes {0 1 2 3}

proc without_warnings {what script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} message]
  set output [utl::teeStringEnd]
  if {$failed} { error "$what: $message" }
  if {[regexp {WARNING [A-Z]+-\d+[^\n]*} $output found]} { error "$what: $found" }
  return $output
}

proc ns {seconds} { sta::time_sta_ui $seconds }

proc pin_time {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e3} { error "no $property at [get_full_name $pin]" }
  return $value
}

proc has_loads {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  if {$slash < 0} {
    set term [$block findBTerm $name]
  } else {
    set inst [$block findInst [string range $name 0 $slash-1]]
    set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name $slash+1 end]]}]
  }
  if {$term eq "NULL"} { error "unknown driver $name in the parasitic annotation report" }
  set net [$term getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { return 1 }
  }
  return 0
}

# one corner alone, since several loaded corners share latencies
set corners [dict create $corner $library]
read_kit
read_db $db_file

if {$extract} {
  if {![file readable $rules]} { error "no extraction rules $rules" }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  file mkdir [file dirname $spef_file]
  write_spef $spef_file
  set parasitics "$spef_file, extracted with [file tail $rules]"
} else {
  set parasitics "$spef_file, read as given"
}

# parasitics first, since the constraints time the clock ports to set the earliest input arrivals
set ::clock_tree_built 1
without_warnings $spef_file { read_spef $spef_file }
without_warnings $sdc_file { read_sdc $sdc_file }

# every driver with a load has parasitics
set annotation [without_warnings "parasitic annotation" { report_parasitic_annotation -report_unannotated }]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "cannot parse the parasitic annotation report"
}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] || [string trim $line] eq ""} continue
  if {![regexp {^ (\S+)$} $line -> name]} { error "cannot parse '$line' in the parasitic annotation report" }
  if {[has_loads $name]} { error "driver $name has loads and no parasitics" }
}

set lines [list "$design lane report at $corner ($library)" \
  "database     $db_file" \
  "parasitics   $parasitics" \
  "constraints  $sdc_file, propagated clocks" \
  "unannotated  $unannotated drivers, none with a load" ""]

# the first cell past the clock port, which the constraints take as the reference of the input delays
proc clock_pin_load {clock_port} {
  set net [[[ord::get_db_block] findBTerm $clock_port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] eq "DIODE"} continue
    lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if {![llength $loads]} { error "$clock_port drives no cell" }
  return [sta::find_pin [lindex [lsort $loads] 0]]
}

# the input delays must give the window at the pins as the constraints state it: each port's delay
# counts from the clock's arrival at the first cell past the clock port, less the delay of the
# port's own driving cell into its pin, which the port budgets bound by the clock's early arrival
# there on the latest arrival and by its late arrival on the earliest. the driving cell's delay is
# measured here from the arrivals, at the port and at each cell on its net
# port arrivals that count from a reference pin stay unset until the timing is updated
sta::find_timing 1
lappend lines "window (ns), input delays of the lane inputs against the specification's window at the pins" \
  [format "%-5s %6s %8s %8s %8s %8s  %s" lane inputs period "-max" "-min" before/after verdict]
set window_errors 0
foreach lane $lanes {
  set clock [get_clocks -quiet lane_clk$lane]
  if {$clock eq "" || ![$clock is_propagated]} { error "no propagated clock lane_clk$lane" }
  set period [ns [$clock period]]
  set inputs [get_ports -quiet lane${lane}_*]
  if {[llength $inputs] != 11} { error "lane $lane has [llength $inputs] inputs, not 11" }
  set reference [clock_pin_load lane_clk$lane]
  set clock_late [pin_time $reference arrival_max_rise]
  set clock_early [pin_time $reference arrival_min_rise]
  set stated_max {}
  set stated_min {}
  set latest {}
  set earliest {}
  foreach port $inputs {
    set pin [sta::find_pin [get_full_name $port]]
    set port_late [lmap edge {rise fall} {pin_time $pin arrival_max_$edge}]
    set port_early [lmap edge {rise fall} {pin_time $pin arrival_min_$edge}]
    set driver_early ""
    set driver_late ""
    foreach load [lmap arc [get_timing_edges -from $port] {get_property $arc to_pin}] {
      foreach edge {rise fall} late $port_late early $port_early {
        set value [expr {[pin_time $load arrival_min_$edge] - $early}]
        set driver_early [expr {$driver_early eq "" ? $value : max($driver_early, $value)}]
        set value [expr {[pin_time $load arrival_max_$edge] - $late}]
        set driver_late [expr {$driver_late eq "" ? $value : min($driver_late, $value)}]
      }
    }
    if {$driver_late eq ""} { error "[get_full_name $port] drives no cell" }
    set max_delay [expr {[tcl::mathfunc::min {*}$port_late] - $clock_late}]
    set min_delay [expr {[tcl::mathfunc::max {*}$port_early] - $clock_early}]
    lappend stated_max $max_delay
    lappend stated_min $min_delay
    lappend latest [expr {$max_delay + min($driver_late, $clock_early)}]
    lappend earliest [expr {$min_delay + max($driver_early, $clock_late)}]
  }
  set before [expr {$period - [tcl::mathfunc::max {*}$latest]}]
  set after [tcl::mathfunc::min {*}$earliest]
  set exact [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$latest] < 1e-4
    && [tcl::mathfunc::max {*}$earliest] - [tcl::mathfunc::min {*}$earliest] < 1e-4
    && abs($before - $valid_before) < 1e-3 && abs($after - $valid_after) < 1e-3}]
  if {!$exact} { incr window_errors }
  lappend lines [format "%-5s %6d %8.3f %8.3f %8.3f %4.3f/%.3f  %s" $lane [llength $inputs] $period \
    [tcl::mathfunc::min {*}$stated_max] [tcl::mathfunc::max {*}$stated_min] $before $after [expr {$exact ? "exact" : "WRONG"}]]
}

# capture flops, clock from the lane clock pin, data from each lane input pin
set columns [format "%-5s %5s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s" \
  lane flops ins-min ins-max clk-e clk-l d-c-min d-c-max spread dat-l setup hold setup@p hold@p]
lappend lines "" "lane capture (ns)" \
  "ins: late clock arrival at the capture flops from the ideal edge" \
  "clk-e, clk-l: early and late delay of the driving cell and pin wire to the capture clock's first cell" \
  "dat-l: late delay of the driving cell and pin wire to the data pin's first load" \
  "d-c: late data minus early clock, each from its pin" \
  "setup, hold: slack as constrained; setup@p, hold@p: slack against the window at the pins" \
  $columns
set figures {}
foreach lane $lanes {
  set clock lane_clk$lane
  set inputs [get_ports lane${lane}_*]
  set data_pins [get_pins -quiet u_lane_rx$lane.capture_*/D]
  set clock_pins [get_pins -quiet u_lane_rx$lane.capture_*/CLK]
  if {[llength $data_pins] != 11 || [llength $clock_pins] != 11} {
    error "lane $lane: [llength $data_pins] capture D pins and [llength $clock_pins] clock pins, not 11"
  }

  # insertion at the capture flops
  set edge [ns [lindex [[get_clocks $clock] waveform] 0]]
  set period [ns [[get_clocks $clock] period]]
  set insertion [lmap pin $clock_pins {
    set found [lmap item [get_property $pin clocks] {get_name $item}]
    if {$found ne [list $clock]} { error "[get_full_name $pin] is clocked by {$found}, not by $clock" }
    expr {[pin_time $pin arrival_max_rise] - $edge}
  }]

  set rows {}
  set clock_early {}
  set clock_late {}
  foreach data_pin $data_pins {
    set row {}
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -from $inputs -to $data_pin -path_delay $delay]
      if {[llength $ends] != 1} { error "lane $lane $check: no path from the pins to [get_full_name $data_pin]" }
      # every figure of the path is read before any pin property, which can leave the path stale
      set end [lindex $ends 0]
      set path [$end path]
      set start [ns [[$path start_path] arrival]]
      set arrival [ns [$path arrival]]
      set first_load [lindex [$path pins] end-1]
      set target_clock [ns [$end target_clk_delay]]
      set required [ns [$end data_required_time]]
      set slack [ns [$end slack]]
      set clock_load [lindex [[$end target_clk_path] pins] end-1]
      if {abs($slack) > 1e3} { error "lane $lane $check: [get_full_name $data_pin] is unconstrained" }

      # the pessimistic edge at the data pin's first load
      set arrivals [lmap transition {rise fall} {pin_time $first_load arrival_${delay}_$transition}]
      set data_pin_delay [expr {($delay eq "max" ? [tcl::mathfunc::min {*}$arrivals] : [tcl::mathfunc::max {*}$arrivals]) - $start}]
      set data [expr {$arrival - $start - $data_pin_delay}]

      # the capture clock at the first cell past the clock pin, early for setup and late for hold
      set clock_pin_delay [expr {[pin_time $clock_load arrival_[expr {$delay eq "max" ? "min" : "max"}]_rise] - $edge}]
      set clock_delay [expr {$target_clock - $clock_pin_delay}]
      lappend [expr {$delay eq "max" ? "clock_early" : "clock_late"}] $clock_pin_delay

      # the window at the pins against the clock edge at its pin
      if {$delay eq "max"} {
        set pin_slack [expr {$required - $clock_pin_delay - ($edge + $period - $valid_before + $data)}]
      } else {
        set pin_slack [expr {($edge + $valid_after + $data) - ($required - $clock_pin_delay)}]
      }
      dict set row $check [list $slack $pin_slack [expr {$data - $clock_delay}] $data_pin_delay]
    }
    lappend rows $row
  }
  set clock_pin_early [tcl::mathfunc::min {*}$clock_early]
  set clock_pin_late [tcl::mathfunc::max {*}$clock_late]

  set setup_margin [lmap row $rows {lindex [dict get $row setup] 2}]
  set setup [tcl::mathfunc::min {*}[lmap row $rows {lindex [dict get $row setup] 0}]]
  set hold [tcl::mathfunc::min {*}[lmap row $rows {lindex [dict get $row hold] 0}]]
  set setup_pin [tcl::mathfunc::min {*}[lmap row $rows {lindex [dict get $row setup] 1}]]
  set hold_pin [tcl::mathfunc::min {*}[lmap row $rows {lindex [dict get $row hold] 1}]]
  set data_pin [tcl::mathfunc::max {*}[lmap row $rows {lindex [dict get $row setup] 3}]]
  set low [tcl::mathfunc::min {*}$setup_margin]
  set high [tcl::mathfunc::max {*}$setup_margin]
  lappend lines [format "%-5s %5d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" \
    $lane [llength $data_pins] [tcl::mathfunc::min {*}$insertion] [tcl::mathfunc::max {*}$insertion] \
    $clock_pin_early $clock_pin_late $low $high [expr {$high - $low}] $data_pin $setup $hold $setup_pin $hold_pin]
  dict set figures $lane [list $setup $hold $setup_pin $hold_pin]
}

# constrained slack against slack at the pins, which differ by the derates on the port drivers
set agreement_limit 0.030
lappend lines "" "agreement (ns), slack as constrained minus slack at the pins, within $agreement_limit" \
  [format "%-5s %8s %8s  %s" lane setup hold verdict]
set disagreements 0
foreach lane $lanes {
  lassign [dict get $figures $lane] setup hold setup_pin hold_pin
  set setup_difference [format %.3f [expr {$setup - $setup_pin}]]
  set hold_difference [format %.3f [expr {$hold - $hold_pin}]]
  set within [expr {abs($setup_difference) <= $agreement_limit && abs($hold_difference) <= $agreement_limit}]
  if {!$within} { incr disagreements }
  lappend lines [format "%-5s %8s %8s  %s" $lane $setup_difference $hold_difference [expr {$within ? "within" : "OVER"}]]
}

# the other inputs that the constraints time from their clock's first cell past the port, in the
# same terms as the lanes: on each endpoint's worst path, the slack as constrained against the
# slack at the pins, whose window is the budget against the clock edge at the clock pin and the
# data at the data pin
set other_inputs {
  eg_ready   core_clk 0.0 8.7 {eg_ready}
  ahb_inputs hclk     0.0 9.0 {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
}
# the figures of each path end, all read before any pin property, which can leave the paths stale
proc path_figures {ends} {
  lmap end $ends {
    set path [$end path]
    set figures [list [ns [[$path start_path] arrival]] [ns [$path arrival]] [lindex [$path pins] end-1] \
      [ns [$end data_required_time]] [ns [$end slack]] [lindex [[$end target_clk_path] pins] end-1] \
      [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]]
    if {abs([lindex $figures 4]) > 1e3} { error "[get_full_name [$end pin]] is unconstrained" }
    set figures
  }
}
proc window_figures {figures delay launch earliest latest} {
  lassign $figures start arrival first_load required slack clock_load transition
  set arrivals [lmap edge {rise fall} {pin_time $first_load arrival_${delay}_$edge}]
  set data_pin_delay [expr {($delay eq "max" ? [tcl::mathfunc::min {*}$arrivals] : [tcl::mathfunc::max {*}$arrivals]) - $start}]
  set data [expr {$arrival - $start - $data_pin_delay}]
  set clock_pin_delay [expr {[pin_time $clock_load arrival_[expr {$delay eq "max" ? "min" : "max"}]_$transition] - $launch}]
  if {$delay eq "max"} {
    set pin_slack [expr {$required - $clock_pin_delay - ($launch + $latest + $data)}]
  } else {
    set pin_slack [expr {($launch + $earliest + $data) - ($required - $clock_pin_delay)}]
  }
  list $slack $pin_slack
}
lappend lines "" "other pin-timed inputs (ns), worst slack as constrained and at the pins, and the largest difference on one path, within $agreement_limit" \
  [format "%-10s %-8s %4s %7s %7s %7s %7s %7s %7s  %s" group clock ends setup setup@p s-diff hold hold@p h-diff verdict]
set other_within 0
foreach {group clock earliest latest names} $other_inputs {
  set inputs [get_ports -quiet $names]
  if {![llength $inputs]} { error "$group: no ports $names" }
  set launch [ns [lindex [[get_clocks $clock] waveform] 0]]
  set row {}
  set counts {}
  foreach {check delay} {setup max hold min} {
    set ends {}
    foreach end [find_timing_paths -from $inputs -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
      if {![$end is_check] || [get_name [$end target_clk]] ne $clock} continue
      lappend ends $end
    }
    if {![llength $ends]} { error "$group $check: no check on $clock from the pins" }
    set worst ""
    set worst_pin ""
    set difference 0.0
    foreach end_figures [path_figures $ends] {
      lassign [window_figures $end_figures $delay $launch $earliest $latest] slack pin_slack
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$worst_pin eq "" || $pin_slack < $worst_pin} { set worst_pin $pin_slack }
      if {abs($slack - $pin_slack) > abs($difference)} { set difference [expr {$slack - $pin_slack}] }
    }
    lappend counts [llength $ends]
    lappend row [format %.3f $worst] [format %.3f $worst_pin] [format %.3f $difference]
  }
  lassign $row setup setup_pin setup_difference hold hold_pin hold_difference
  set within [expr {abs($setup_difference) <= $agreement_limit && abs($hold_difference) <= $agreement_limit}]
  if {$within} { incr other_within }
  lappend lines [format "%-10s %-8s %4d %7s %7s %7s %7s %7s %7s  %s" $group $clock [tcl::mathfunc::max {*}$counts] \
    $setup $setup_pin $setup_difference $hold $hold_pin $hold_difference [expr {$within ? "within" : "OVER"}]]
}

# judged on the printed figure, so that the verdict can be checked from the report
set target_lines {}
set missed 0
foreach lane $lanes {
  foreach name {"setup slack" "hold slack" "setup slack at the pins" "hold slack at the pins"} figure [dict get $figures $lane] {
    set figure [format %.3f $figure]
    set pass [expr {$figure > 0}]
    if {!$pass} { incr missed }
    lappend target_lines [format "%-40s %8s  %s %7s  %s" "lane $lane $name" $figure ">" 0.000 [expr {$pass ? "PASS" : "MISS"}]]
  }
}
lappend lines "" "targets" [format "%-40s %8s  %s %7s  %s" target figure " " limit verdict] {*}$target_lines
set verdict [expr {$missed ? "MISS, $missed targets missed" : "PASS"}]
if {$window_errors} { set verdict "WRONG WINDOW, $window_errors lanes" }
lappend lines "" "verdict: $verdict" "agreement: [expr {4 - $disagreements}] of 4 lanes within $agreement_limit" \
  "other inputs: $other_within of [expr {[llength $other_inputs] / 5}] groups within $agreement_limit"

file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out [join $lines \n]
close $out
puts "report written to $report_file"

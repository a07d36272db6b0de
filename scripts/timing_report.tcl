source flow/common.tcl
source flow/backend.tcl

set corner $::env(REPORT_CORNER)
set db_file $::env(REPORT_DB)
set spef_file $::env(REPORT_SPEF)
set sdc_file $::env(REPORT_SDC)
set report_file $::env(REPORT_FILE)

# targets in ns
set targets {
  core_clk_insertion 3.0
  core_clk_skew 0.6
  core_clk_residual 0.6
  hclk_insertion 3.5
  lane_insertion 3.0
  lane_skew 0.5
  slack 0.0
}
if {$::env(REPORT_TARGETS) ne ""} { source $::env(REPORT_TARGETS) }

set clock_names {core_clk hclk lane_clk0 lane_clk1 lane_clk2 lane_clk3}
set lanes {0 1 2 3}

# a leaf of a built tree drives about one sink cluster, and a net with many times that
# many clock pins means the tree is missing
set leaf_limit [expr {3 * $clock_cluster_size}]

# run a command and stop on any warning that it prints
proc without_warnings {what script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} message]
  set output [utl::teeStringEnd]
  if {$failed} { error "$what: $message" }
  if {[regexp {WARNING [A-Z]+-\d+[^\n]*} $output found]} { error "$what: $found" }
  return $output
}

# a driver by its escaped name, as the database and the annotation report spell it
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

# register clock pins of a clock, srams left out
proc register_clock_pins {clock} {
  global macros
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macros} { lappend pins $pin }
  }
  if {![llength $pins]} { error "no register clock pins on $clock" }
  return $pins
}

proc check_tree {clock pins} {
  global leaf_limit
  set loads {}
  foreach pin $pins { dict incr loads [get_full_name [get_nets -of_objects $pin]] }
  dict for {net count} $loads {
    if {$count > $leaf_limit} { error "no clock tree on $clock: net $net reaches $count clock pins" }
  }
}

# late arrival of the rising edge at each pin, from the clock's edge
proc insertion {clock pins} {
  if {![llength $pins]} { error "no pins for $clock" }
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  lmap pin $pins {
    set found [lmap item [get_property $pin clocks] {get_name $item}]
    if {$found ne [list $clock]} { error "[get_full_name $pin] is clocked by {$found}, not by $clock" }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} { error "no arrival at [get_full_name $pin]" }
    expr {$arrival - $edge}
  }
}

# core_clk sinks below a region driver, through buffers, inverters, delay cells and clock gates,
# with the region's kind: gate, egress or register (leaves and sram buffers)
proc region_sinks {driver sinks egress} {
  set found {}
  set kind register
  set output [$driver findITerm [expr {[$driver findITerm X] ne "NULL" ? "X" : "Y"}]]
  set queue [list [$output getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(clkbuf_\d+|clkinv_\d+|clkdlybuf\w+)$} $master]} {
        set next [[$inst findITerm [expr {[string match *clkinv* $master] ? "Y" : "X"}]] getNet]
        if {$next ne "NULL"} { lappend queue $next }
      } elseif {[string match *sdlclkp* $master]} {
        if {$net eq [$output getNet]} { set kind gate }
        lappend queue [[$inst findITerm GCLK] getNet]
      } else {
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {[dict exists $sinks $pin]} { lappend found $pin }
      }
    }
  }
  foreach pin $found {
    if {[dict exists $egress $pin]} { set kind egress }
  }
  list $kind $found
}

# min max mean spread count
proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}] [llength $values]
}

proc worst_slack {what delay args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -path_delay $delay -sort_by_slack -group_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq "" || abs($worst) > 1e3} { error "no constrained path for $what" }
  return $worst
}

# judged on the printed figure, so that the verdict can be checked from the report
set target_lines {}
set missed 0
proc target {name figure relation limit} {
  set figure [format %.3f $figure]
  set limit [format %.3f $limit]
  set pass [expr {$relation eq "<=" ? $figure <= $limit : $figure >= $limit}]
  if {!$pass} { incr ::missed }
  lappend ::target_lines [format "%-40s %8s  %s %7s  %s" $name $figure $relation $limit [expr {$pass ? "PASS" : "MISS"}]]
}

# one corner only, since OpenSTA mixes the latencies of several loaded corners
if {![dict exists $corners $corner]} { error "unknown corner $corner" }
set corners [dict create $corner [dict get $corners $corner]]
read_kit
read_db $db_file
set block [ord::get_db_block]

# the constraints as written, scan_en held at 0, after the parasitics, since the constraints
# time the clock ports to set the earliest input arrivals
set ::clock_tree_built 1
if {$spef_file eq ""} {
  without_warnings $sdc_file { read_sdc $sdc_file }
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
  estimate_parasitics -placement
  set parasitics "estimated from placement (development only)"
} else {
  without_warnings $spef_file { read_spef $spef_file }
  set parasitics $spef_file
}
without_warnings $sdc_file { read_sdc $sdc_file }
foreach name $clock_names {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} { error "$sdc_file defines no clock $name" }
  if {![$clock is_propagated]} { error "clock $name is not propagated" }
}
if {[sta::pin_case_logic_value [sta::find_pin scan_en]] ne "0"} { error "scan_en is not held at 0 by case analysis" }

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

set lines [list "$design timing report at $corner ([dict get $corners $corner])" \
  "database     $db_file" \
  "parasitics   $parasitics" \
  "constraints  $sdc_file, propagated clocks" \
  "unannotated  $unannotated drivers, none with a load" ""]

# clock insertion
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macro_count }
}
set sram_pins [get_pins -quiet [lmap pin $sram_clock_pins {string cat *u_macro/ $pin}]]
if {[llength $sram_pins] != [llength $sram_clock_pins] * $macro_count} {
  error "[llength $sram_pins] sram clock pins found on $macro_count macros"
}

set egress_pins {}
foreach iterm [egress_clock_pins] {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { error "no pin $name" }
  lappend egress_pins $pin
}

lappend lines "clock insertion (ns), late arrival of the rising edge at the clock pins" \
  [format "%-10s %-20s %6s %8s %8s %8s %8s" clock pins count min max mean skew]
set insertion_rows {}
set figures {}
foreach name $clock_names {
  set registers [register_clock_pins $name]
  check_tree $name $registers
  set values [insertion $name $registers]
  lappend insertion_rows $name registers $values
  if {$name eq "core_clk"} {
    set sram_values [insertion $name $sram_pins]
    set core_pins [concat $registers $sram_pins]
    set core_values [concat $values $sram_values]
    lappend insertion_rows $name srams $sram_values
    lappend insertion_rows $name "registers and srams" $core_values
    lappend insertion_rows $name "egress registers" [insertion $name $egress_pins]
  }
}
foreach {name group values} $insertion_rows {
  lassign [spread $values] low high mean skew count
  dict set figures $name $group [list $low $high $mean $skew]
  lappend lines [format "%-10s %-20s %6d %8.3f %8.3f %8.3f %8.3f" $name $group $count $low $high $mean $skew]
}

# core_clk regions: the residual is how far a region's latest sink lies before the latest
# region's, which the balance leaves where no delay cell fits the deficit. the specification
# sets it no limit of its own, so it is held to the skew's
set arrival_of {}
set egress_of {}
foreach pin $core_pins value $core_values { dict set arrival_of $pin $value }
foreach pin $egress_pins { dict set egress_of $pin 1 }
set regions {}
set owner {}
foreach inst [$block getInsts] {
  if {![regexp {^clock_(region|split)\d+$} [$inst getName]]} continue
  lassign [region_sinks $inst $arrival_of $egress_of] kind pins
  if {![llength $pins]} continue
  foreach pin $pins {
    if {[dict exists $owner $pin]} { error "[get_full_name $pin] is below both [dict get $owner $pin] and [$inst getName]" }
    dict set owner $pin [$inst getName]
  }
  lassign [spread [lmap pin $pins {dict get $arrival_of $pin}]] low high
  lappend regions [list [$inst getName] $kind [llength $pins] [format %.3f $low] [format %.3f $high]]
}
if {![llength $regions]} { error "no core_clk region driver found" }
if {[dict size $owner] != [llength $core_pins]} {
  error "[expr {[llength $core_pins] - [dict size $owner]}] core_clk registers and srams are below no region driver"
}

# residuals from the printed figures, so that the check can work them out again
set latest_region [tcl::mathfunc::max {*}[lmap region $regions {lindex $region 4}]]
set regions [lmap region $regions {linsert $region end [format %.3f [expr {$latest_region - [lindex $region 4]}]]}]
set regions [lsort -decreasing -real -index 5 [lsort -dictionary -index 0 $regions]]
dict set figures core_clk residual [lindex $regions 0 5]
lappend lines "" "core_clk regions (ns), late arrival at each region's registers and srams, residual behind the latest region" \
  [format "%-18s %-9s %6s %9s %8s %9s" region kind sinks earliest latest residual]
foreach region $regions {
  lappend lines [format "%-18s %-9s %6d %9s %8s %9s" {*}$region]
}

# lanes
lappend lines "" "lane capture (ns), data minus clock from the lane pins to the capture flops" \
  [format "%-5s %6s %9s %9s %8s %8s %8s %8s %8s" lane flops insertion skew check min max spread slack]
foreach lane $lanes {
  set clock lane_clk$lane
  set inputs [get_ports -quiet lane${lane}_*]
  set data_pins [get_pins -quiet u_lane_rx$lane.capture_*/D]
  set clock_pins [get_pins -quiet u_lane_rx$lane.capture_*/CLK]
  if {![llength $inputs]} { error "no lane $lane input pins" }
  if {![llength $data_pins] || [llength $data_pins] != [llength $clock_pins]} {
    error "lane $lane: [llength $data_pins] capture D pins and [llength $clock_pins] clock pins"
  }
  lassign [spread [insertion $clock $clock_pins]] low high mean skew count
  dict set figures lane$lane insertion $high
  dict set figures lane$lane skew $skew

  foreach {check delay} {setup max hold min} {
    set margins {}
    set ends [find_timing_paths -from $inputs -to $data_pins -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $ends] != [llength $data_pins]} {
      error "lane $lane $check: [llength $ends] paths from the pins to [llength $data_pins] capture flops"
    }
    foreach end $ends {
      set path [$end path]
      set data [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[$path start_path] arrival]]}]
      lappend margins [expr {$data - [sta::time_sta_ui [$end target_clk_delay]]}]
    }
    lassign [spread $margins] margin_low margin_high -> margin_spread
    set slack [worst_slack "lane $lane $check" $delay -from $inputs]
    dict set figures lane$lane $check $slack
    lappend lines [format "%-5s %6d %9.3f %9.3f %8s %8.3f %8.3f %8.3f %8.3f" \
      $lane $count $high $skew $check $margin_low $margin_high $margin_spread $slack]
  }
}

# egress
set outputs [get_ports -quiet eg_* -filter "direction == output"]
if {![llength $outputs]} { error "no egress outputs" }
lappend lines "" "egress outputs (ns)" [format "%-8s %8s %8s" check outputs slack]
foreach {check delay} {setup max hold min} {
  set slack [worst_slack "egress $check" $delay -to $outputs]
  dict set figures egress $check $slack
  lappend lines [format "%-8s %8d %8.3f" $check [llength $outputs] $slack]
}

# clock gates: the enable's setup and hold at each gate's GATE pin, which the
# gate's early clock (it leads its registers) makes the tightest of its paths
set gate_pins {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
  set pin [sta::find_pin [$inst getName]/GATE]
  if {$pin eq "NULL" || $pin eq ""} { error "no pin [$inst getName]/GATE" }
  lappend gate_pins $pin
}
if {![llength $gate_pins]} { error "no clock gates" }
lappend lines "" "clock gates (ns), enable at the GATE pins" [format "%-8s %8s %8s" check gates slack]
foreach {check delay} {setup max hold min} {
  set slack [worst_slack "clock gate $check" $delay -to $gate_pins]
  dict set figures gates $check $slack
  lappend lines [format "%-8s %8d %8.3f" $check [llength $gate_pins] $slack]
}

lappend lines "" "all paths (ns)" [format "%-8s %8s" check slack]
foreach {check delay} {setup max hold min} {
  set slack [worst_slack "all paths $check" $delay]
  dict set figures all $check $slack
  lappend lines [format "%-8s %8.3f" $check $slack]
}

# utilization
set groups {cells {0 0.0} taps {0 0.0} decap {0 0.0} fill {0 0.0} macros {0 0.0}}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set group [expr {[$master isBlock] ? "macros" : $name eq $tap_cell ? "taps" : $name in $decap_cells ? "decap" : $name in $fill_cells ? "fill" : "cells"}]
  dict set groups $group [list [expr {[lindex [dict get $groups $group] 0] + 1}] \
    [expr {[lindex [dict get $groups $group] 1] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} { error "the database has no core area" }
lappend lines "" "utilization" [format "%-40s %8s %14s" group count "area (um2)"]
foreach {group label} {cells "standard cells, no taps, decap or fill" taps taps decap decap fill fill macros macros} {
  lappend lines [format "%-40s %8d %14.1f" $label {*}[dict get $groups $group]]
}
lappend lines [format "%-40s %8s %14.1f" core "" $core_area]
set area 0.0
foreach {label parts} {"cells and macros" {cells macros} "cells and macros, taps and decap" {taps decap} "cells and macros, taps, decap and fill" {fill}} {
  foreach part $parts { set area [expr {$area + [lindex [dict get $groups $part] 1]}] }
  lappend lines [format "%-40s %23.1f%%" $label [expr {100.0 * $area / $core_area}]]
}

# targets
target "core_clk insertion, registers and srams" [lindex [dict get $figures core_clk "registers and srams"] 1] <= [dict get $targets core_clk_insertion]
target "core_clk skew, registers and srams" [lindex [dict get $figures core_clk "registers and srams"] 3] <= [dict get $targets core_clk_skew]
target "core_clk residual between regions" [dict get $figures core_clk residual] <= [dict get $targets core_clk_residual]
target "hclk insertion" [lindex [dict get $figures hclk registers] 1] <= [dict get $targets hclk_insertion]
foreach lane $lanes {
  target "lane $lane capture insertion" [dict get $figures lane$lane insertion] <= [dict get $targets lane_insertion]
  target "lane $lane capture clock skew" [dict get $figures lane$lane skew] <= [dict get $targets lane_skew]
}
foreach lane $lanes {
  foreach check {setup hold} {
    target "lane $lane $check slack" [dict get $figures lane$lane $check] >= [dict get $targets slack]
  }
}
foreach group {egress gates all} {
  foreach check {setup hold} {
    target "[dict get {egress egress gates "clock gate" all "all paths"} $group] $check slack" [dict get $figures $group $check] >= [dict get $targets slack]
  }
}
lappend lines "" "targets" [format "%-40s %8s  %s %7s  %s" target figure "  " limit verdict] {*}$target_lines
lappend lines "" "verdict: [expr {$missed ? "MISS, $missed targets missed" : "PASS"}]"

file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out [join $lines \n]
close $out
puts "report written to $report_file"

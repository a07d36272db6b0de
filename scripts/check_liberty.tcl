source flow/common.tcl
source flow/backend.tcl

set corner $::env(LIB_CORNER)
set db_file $::env(LIB_DB)
set lib_file $::env(LIB_FILE)
set sdc_file $::env(LIB_SDC)
set spef_file $::env(LIB_SPEF)
set extract [expr {$::env(LIB_EXTRACT) eq "1"}]
set report_file $::env(LIB_REPORT)

# the view's constraints are scalar figures from the same extraction and constraints, so they agree
# to the Liberty's rounding; a clock-to-output is the output driver's table shifted by its delay at
# the internal load, which leaves out the driver's resistance into the pin wire (up to 0.010 ns
# below the database at ss in r15)
set tolerance {input 0.002 output 0.020}
set output_load 0.010

if {![dict exists $corners $corner] || ![dict exists $rcx_rules $corner]} { error "unknown corner $corner" }
set library [dict get $corners $corner]
set rules [dict get $rcx_rules $corner]
if {[file tail $lib_file] ne "${design}_$library.lib"} { error "$lib_file is not the $library view" }

# port groups and their clocks
set groups {
  "lane inputs"        input  {lane0_* lane1_* lane2_* lane3_*}
  "egress input"       input  {eg_ready}
  "egress outputs"     output {eg_*}
  "AHB-Lite inputs"    input  {ahb_* hresetn}
  "AHB-Lite outputs"   output {ahb_* irq}
}

proc ns {seconds} { sta::time_sta_ui $seconds }

# three decimals, or a dash for a figure that is absent
proc figure {value} {
  if {$value eq "" || $value eq "-"} { return - }
  format %.3f $value
}

# setup and hold constraints and clock-to-output tables, by pin, type and edge
proc read_model {file cell} {
  set in [open $file]
  set found {}
  set depth 0
  set in_cell 0
  set pin ""
  set timing_depth 0
  set table ""
  set number 0
  while {[gets $in line] >= 0} {
    incr number
    set line [string trim $line]
    set opens [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]
    if {[regexp {^cell \("?([^")]+)"?\) \{$} $line -> name]} {
      set in_cell [expr {$name eq $cell}]
    } elseif {$in_cell && [regexp {^pin\("([^"]+)"\) \{$} $line -> name]} {
      set pin [string map {\\ ""} $name]
      set pin_depth [expr {$depth + 1}]
    } elseif {$pin ne "" && $line eq "timing() \{"} {
      set timing_depth [expr {$depth + 1}]
      set related ""
      set type ""
    } elseif {$timing_depth && [regexp {^related_pin : "([^"]+)";$} $line -> related]} {
    } elseif {$timing_depth && [regexp {^timing_type : (\w+);$} $line -> type]} {
    } elseif {$timing_depth && [regexp {^(rise|fall)_constraint\(scalar\) \{$} $line -> edge]} {
      set table [list constraint $edge]
      set index {}
    } elseif {$timing_depth && [regexp {^cell_(rise|fall)\((\w+)\) \{$} $line -> edge]} {
      set table [list delay $edge]
      set index {}
    } elseif {$table ne "" && [regexp {^index_1\("([^"]+)"\);$} $line -> values]} {
      set index [split [string map {" " ""} $values] ,]
    } elseif {$table ne "" && [regexp {^values\("([^"]+)"\);$} $line -> values]} {
      if {$type eq "" || ($related eq "" && ![string match *clock_tree_path $type])} {
        error "$file line $number: a table before its timing type and related pin"
      }
      dict set found $pin [list $type $related [lindex $table 1]] [list $index [split [string map {" " ""} $values] ,]]
      set table ""
    } elseif {$timing_depth && [regexp {^timing_type : } $line]} {
      error "$file line $number: cannot read '$line'"
    }
    incr depth [expr {$opens - $closes}]
    if {$timing_depth && $depth < $timing_depth} { set timing_depth 0 }
    if {$pin ne "" && $depth < $pin_depth} { set pin "" }
  }
  close $in
  if {$depth != 0} { error "$file: braces do not balance" }
  if {![dict size $found]} { error "$file: no timing of cell $cell" }
  return $found
}

# linear in the load, within the table
proc table_value {index values load} {
  if {[llength $index] != [llength $values] || [llength $index] < 2} { error "a table of [llength $index] loads and [llength $values] values" }
  if {$load < [lindex $index 0] || $load > [lindex $index end]} { error "load $load outside the table" }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set low [lindex $index $i-1]
    set high [lindex $index $i]
    if {$load <= $high} {
      return [expr {[lindex $values $i-1] + ([lindex $values $i] - [lindex $values $i-1]) * ($load - $low) / ($high - $low)}]
    }
  }
}

proc through_macro {pins} {
  set block [ord::get_db_block]
  foreach pin $pins {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} continue
    set inst [$block findInst [string range $name 0 $slash-1]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { return 1 }
  }
  return 0
}

# worst setup and hold requirement of an input, or clock-to-output of an output, by edge at the port,
# as the model defines them: data from the port, clock insertion and the check's own margin
proc port_figures {port direction clock} {
  set figures {}
  set sram 0
  foreach edge {rise fall} {
    if {$direction eq "input"} {
      foreach {check delay} {setup max hold min} {
        set worst ""
        foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 10000 -endpoint_path_count 1] {
          if {![$end is_check] || [get_name [$end target_clk]] ne $clock} continue
          set path [$end path]
          set data [expr {[ns [$path arrival]] - [ns [[$path start_path] arrival]]}]
          set latency [ns [$end target_clk_delay]]
          set margin [ns [$end margin]]
          set value [expr {$delay eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
          if {[through_macro [$path pins]]} { set sram 1 }
          if {$worst eq "" || $value > $worst} { set worst $value }
        }
        if {$worst ne ""} { dict set figures [list $check $edge] $worst }
      }
    } else {
      foreach delay {max min} {
        set ends [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} continue
        set end [lindex $ends 0]
        if {[$end is_unconstrained] || [get_name [$end target_clk]] ne $clock} continue
        set path [$end path]
        set value [ns [$path arrival]]
        if {[through_macro [$path pins]]} { set sram 1 }
        dict set figures [list [expr {$delay eq "max" ? "clock-to-output" : "min clock-to-output"}] $edge] $value
      }
    }
  }
  list $figures $sram
}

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

# the committed constraints with no input driven, as the views are written
set in [open $sdc_file]
set text [read $in]
close $in
if {![regexp -line {^\s*set_driving_cell\s[^\n]*\[get_ports[^\]]*(core_clk|hclk|lane_clk)[^\]]*\]\s*$} $text]} {
  error "$sdc_file: no set_driving_cell on the clock ports found"
}
if {![regsub -all -line {^\s*set_driving_cell\s[^\n]*$} $text "" text]} { error "$sdc_file: no set_driving_cell found" }
# the view's tables are read at the load that the constraints put on every output
if {![regexp -line {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$} $text -> load] || $load != $output_load} {
  error "$sdc_file: no set_load of $output_load pF on all outputs"
}
set model_sdc [file rootname $report_file].sdc
set out [open $model_sdc w]
puts -nonewline $out $text
close $out

set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $spef_file
foreach port [all_inputs] {
  if {[get_property [sta::find_pin [get_full_name $port]] slew_max_rise] != 0} { error "input port [get_full_name $port] has a driving cell" }
}

set model [read_model $lib_file $design]

# ports of each group, each in one group only
set block [ord::get_db_block]
set taken {}
set members {}
foreach {group direction patterns} $groups {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      set name [get_full_name $port]
      if {[get_property $port direction] ne $direction || [dict exists $taken $name]} continue
      dict set taken $name $group
      lappend ports $port
    }
  }
  if {![llength $ports]} { error "no ports in group $group" }
  dict set members $group $ports
}

# the direct figures, derated as constrained and then without derates as the views are written
set direct {}
set srams {}
foreach derates {with without} {
  if {$derates eq "without"} { unset_timing_derate }
  foreach {group direction patterns} $groups {
    foreach port [dict get $members $group] {
      set name [get_full_name $port]
      set clock [expr {[string match lane* $name] ? "lane_clk[string index $name 4]" : [string match eg_* $name] ? "core_clk" : "hclk"}]
      lassign [port_figures $port $direction $clock] figures sram
      dict set direct $derates $name $figures
      if {$sram} { dict set srams $name 1 }
    }
  }
}

set lines [list "$design liberty check at $corner ($library)" \
  "view         $lib_file" \
  "database     $db_file" \
  "parasitics   $parasitics" \
  "constraints  $sdc_file, clock ports undriven, propagated clocks" \
  "load         $output_load pF on every output, as constrained" \
  "tolerance    [dict get $tolerance input] ns on input constraints, [dict get $tolerance output] ns on clock-to-output" ""]

# port by port; the view has no derates and no min clock-to-output, both shown for the record
lappend lines "ports (ns), the view against the database without derates; derated and min for the record" \
  [format "%-22s %-17s %-4s %9s %9s %9s %9s  %s" port figure edge view direct derated difference verdict]
set results {}
set unread 0
foreach {group direction patterns} $groups {
  foreach port [dict get $members $group] {
    set name [get_full_name $port]
    set clock [expr {[string match lane* $name] ? "lane_clk[string index $name 4]" : [string match eg_* $name] ? "core_clk" : "hclk"}]
    set figures [dict get $direct without $name]
    set arcs [expr {[dict exists $model $name] ? [dict get $model $name] : {}}]
    dict for {key values} $arcs {
      lassign $key type related edge
      if {$type in {min_clock_tree_path max_clock_tree_path}} continue
      if {$related ne $clock || $type ni {setup_rising hold_rising rising_edge}} {
        error "$name: unexpected arc $type from $related in the view"
      }
    }
    set kinds [expr {$direction eq "input" ? {setup setup_rising hold hold_rising} : {clock-to-output rising_edge}}]
    foreach {figure type} $kinds {
      foreach edge {rise fall} {
        set key [list $figure $edge]
        set arc [list $type $clock $edge]
        set in_view [dict exists $arcs $arc]
        set in_database [dict exists $figures $key]
        if {!$in_view && !$in_database} continue
        set derated -
        if {[dict exists $direct with $name $key]} { set derated [figure [dict get $direct with $name $key]] }
        if {!$in_view || !$in_database} {
          lappend lines [format "%-22s %-17s %-4s %9s %9s %9s %9s  %s" $name $figure $edge \
            [expr {$in_view ? "arc" : "none"}] [expr {$in_database ? "path" : "none"}] $derated - MISSING]
          dict lappend results $group [list $figure 1e9]
          continue
        }
        lassign [dict get $arcs $arc] index values
        set view [expr {$type eq "rising_edge" ? [table_value $index $values $output_load] : [lindex $values 0]}]
        set value [dict get $figures $key]
        set difference [expr {$view - $value}]
        set allowed [dict get $tolerance $direction]
        set verdict [expr {abs($difference) <= $allowed ? "PASS" : "MISS"}]
        lappend lines [format "%-22s %-17s %-4s %9.3f %9.3f %9s %9.3f  %s" $name $figure $edge $view $value $derated $difference $verdict]
        dict lappend results $group [list $figure $difference $view $value $derated]
      }
    }
    if {$direction eq "output"} {
      foreach edge {rise fall} {
        set key [list "min clock-to-output" $edge]
        if {[dict exists $figures $key]} {
          lappend lines [format "%-22s %-17s %-4s %9s %9.3f %9s %9s  %s" $name "min clock-to-out" $edge - [dict get $figures $key] \
            [figure [dict get $direct with $name $key]] - "not in the view"]
        }
      }
    }
  }
}

# groups
lappend lines "" "groups (ns), worst of the group: the largest requirement or clock-to-output" \
  [format "%-18s %-16s %5s %9s %9s %9s %10s %9s  %s" group figure arcs view direct derated "difference" tolerance verdict]
set missed 0
foreach {group direction patterns} $groups {
  if {![dict exists $results $group]} { error "no arc compared in group $group" }
  set kinds [expr {$direction eq "input" ? {setup hold} : {clock-to-output}}]
  foreach figure $kinds {
    set rows [lmap row [dict get $results $group] {expr {[lindex $row 0] eq $figure ? $row : [continue]}}]
    if {![llength $rows]} { error "no $figure arc in group $group" }
    set worst_view ""
    set worst_direct ""
    set worst_derated ""
    set largest 0.0
    foreach row $rows {
      lassign $row -> difference view value derated
      if {abs($difference) > abs($largest)} { set largest $difference }
      if {$difference >= 1e9} continue
      if {$worst_view eq "" || $view > $worst_view} { set worst_view $view }
      if {$worst_direct eq "" || $value > $worst_direct} { set worst_direct $value }
      if {$derated ne "-" && ($worst_derated eq "" || $derated > $worst_derated)} { set worst_derated $derated }
    }
    set allowed [dict get $tolerance $direction]
    set pass [expr {abs($largest) <= $allowed}]
    if {!$pass} { incr missed }
    set estimate [expr {[llength [lmap port [dict get $members $group] {expr {[dict exists $srams [get_full_name $port]] ? 1 : [continue]}}]] ? " (SRAM, estimate)" : ""}]
    set difference missing
    if {$largest < 1e9} { set difference [figure $largest] }
    lappend lines [format "%-18s %-16s %5d %9s %9s %9s %10s %9.3f  %s" $group $figure [llength $rows] \
      [figure $worst_view] [figure $worst_direct] [figure $worst_derated] $difference $allowed "[expr {$pass ? "PASS" : "MISS"}]$estimate"]
  }
}
lappend lines "" "verdict: [expr {$missed ? "MISS, $missed figures beyond tolerance" : "PASS"}]"

file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out [join $lines \n]
close $out
puts "report written to $report_file"

source flow/common.tcl
source flow/backend.tcl

set corner $::env(SDC_CORNER)
set sdc_file $::env(SDC_FILE)
set netlist $::env(SDC_NETLIST)
set spef_file $::env(SDC_SPEF)
set kit_copy_dir $::env(SDC_KIT)
set committed [expr {$::env(SDC_COMMITTED) eq "1"}]
set figures_file $::env(SDC_FIGURES)

if {![dict exists $corners $corner]} { error "unknown corner $corner" }
set corners [dict create $corner [dict get $corners $corner]]

# the view's constraints are read with no file of the sign-off tool at hand
if {!$committed} {
  rename ::source ::check_view_sdc_source
  proc ::source {args} {
    set file [file normalize [lindex $args end]]
    if {[string match /opt/signoff/* $file]} { error "the constraints source $file" }
    uplevel 1 [list ::check_view_sdc_source {*}$args]
  }
}

read_kit
read_verilog $netlist
link_design $design
read_spef $spef_file

# the committed constraints are read as sign-off reads them, after the parasitics
if {$committed} { set ::clock_tree_built 1 }
read_sdc $sdc_file
if {!$committed && ([namespace exists ::clock_arrival] || [info commands at_mean_arrival] ne "")} {
  error "the constraints loaded the sign-off tool's sdc.tcl"
}

# worst slack from or to a group of ports, max for setup and recovery, min for hold and removal
proc worst {direction ports delay} {
  set worst ""
  foreach end [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack [get_full_name [$end pin]]] }
  }
  if {$worst eq ""} { return "none -" }
  format "%.4f %s" {*}$worst
}

set ahb_inputs [get_ports -quiet -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -quiet -filter "direction == output" ahb_*]
if {![llength $ahb_inputs] || ![llength $ahb_outputs] || ![llength [get_ports -quiet hresetn]]} {
  error "$netlist has no hresetn or AHB-Lite ports"
}
set lane_inputs [get_ports -quiet {lane0_* lane1_* lane2_* lane3_*}]
set ready [get_ports -quiet eg_ready]
if {[llength $lane_inputs] != 44 || ![llength $ready]} { error "$netlist has no lane inputs or eg_ready" }
set lines {}
foreach {name direction ports} [list hresetn from [get_ports hresetn] ahb_inputs from $ahb_inputs ahb_outputs to $ahb_outputs \
    lane_inputs from $lane_inputs eg_ready from $ready] {
  foreach {check delay} {setup max hold min} {
    lappend lines "figure $name $check [worst $direction $ports $delay]"
  }
}
set out [open $figures_file w]
puts $out [join $lines \n]
close $out
puts "figures written to $figures_file"

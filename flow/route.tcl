source flow/common.tcl
source flow/backend.tcl

read_kit
read_db $build_dir/cts/$design.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

# slew, capacitance and timing repair on the global routes: repair reroutes the nets that it
# changes itself, and the cells that it added or resized are legalized, with the nets that
# legalization moved routed again, as in the platform flow's global route script
# transition and load are repaired with a margin: r18's routed nets came out with 1.13 to 1.23
# times the wire capacitance that the estimates gave (up to 3.3 times on nets that the router
# took round the macros), and its slowest nets read 1.0 to 1.4 ns at ss against 0.75; a second
# repair after antenna repair stopped r19 with EST-0104 (inconsistent parasitics state)
set route_slew_margin 20
set route_cap_margin 20
proc repair_on_global_routes {} {
  global route_slew_margin route_cap_margin
  estimate_parasitics -global_routing
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  repair_setup_hold
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

# global route; the overflow left is at sram pins in gcells that the macros almost cover,
# where the detailed router finds room, so antenna repair must accept it too
file mkdir $build_dir/global_route
route_globally $build_dir/route/congestion.rpt
estimate_parasitics -global_routing
report_slack global_route
# repair against the global routes' wires, which r09's clock-tree stage estimate missed by
# 0.2 ns of setup at ss
repair_on_global_routes
report_stage global_route slow
report_stage global_route fast
report_slack global_route

# antennas; the short nets at the SRAM pins were kept from timing repair, and antenna repair
# must be free to put a diode on them (ODB-0373 stopped r11's first route on a read-data net)
unset_dont_touch [get_nets -of_objects [get_pins {*.u_macro/dout0* *.u_macro/dout1*}]]
unset_dont_touch [get_nets sram_pin_driver*_net]
# two iterations: in r19's first route, iterations 3 to 5 put 343 diodes on the same few nets
# and mended 5 of the 33 violations left, which is how diodes stack up on one net
set antenna_iterations 2
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin -allow_congestion

# decap and fill before detailed routing, where they cannot break spacing to wires
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose
save_stage global_route

# detailed route, then antenna repair and routing again while violations remain
set drc_file $build_dir/route/drc.rpt
detailed_route -droute_end_iter $detailed_route_iterations -output_drc $drc_file -verbose 1
write_db $build_dir/route/$design.first.odb
set round 0
while {[set antennas [check_antennas -report_file $build_dir/route/antenna.rpt]] && $round < $antenna_rounds} {
  puts "antenna round [incr round]: $antennas violating nets"
  remove_fillers
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin -allow_congestion
  filler_placement [concat $decap_cells $fill_cells]
  global_connect
  detailed_route -droute_end_iter $detailed_route_iterations -output_drc $drc_file -verbose 1
}
set violations [count_violations $drc_file]
puts "route: $violations router violations, $antennas antenna violations"

global_connect
check_placement -verbose
check_supplies
save_stage route

extract_corners $build_dir/route/$design.spef
report_stage route slow
report_stage route fast
report_slack route
report_clocks route

# what is left goes to the eco stage, which fails if it cannot mend it
set out [open $build_dir/route/violations.rpt w]
puts $out "router $violations\nantenna $antennas"
close $out

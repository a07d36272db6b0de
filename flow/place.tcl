source flow/common.tcl

read_kit
read_db $build_dir/global/$design.odb
read_constraints $func_sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# port buffers; buffer_ports leaves out inputs under case analysis
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set scan_mode [[$block findBTerm scan_mode] getNet]
set box [[$block findBTerm scan_mode] getBBox]
insert_cell $port_buffer_cell scan_mode_buffer $scan_mode [$scan_mode getITerms] \
  [list [$box xMin] [expr {[$box yMin] - 10 * $dbu}]]

# lane capture flops beside their pins, each data input through a delay cell so that data
# arrives about 0.6 ns after the capture clock at both corners
proc port_location {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set db [ord::get_db]
set captures 0
foreach inst [$block getInsts] {
  if {![regexp {^u_lane_rx(\d)\.capture_} [$inst getName] -> lane] || ![[$inst getMaster] isSequential]} continue
  set d [$inst findITerm D]
  set net [$d getNet]
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__(buf|clkbuf)_\d+$} [[[$driver getInst] getMaster] getName]]} { error "[$inst getName]: D is not driven from a port" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  lassign [port_location [lindex [$net getBTerms] 0]] x y
  set x [expr {[$core xMin] + 20 * $dbu}]
  set y [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setLocation $x $y

  insert_cell $lane_delay_cell lane${lane}_capture_delay$captures [$d getNet] [list $d] \
    [list [expr {$x - 10 * $dbu}] $y]
  incr captures
}
if {!$captures} { error "no lane capture flop found" }

# egress output registers at drive strength 4 beside their pins; each register's Q drives its
# port buffer alone, and its other loads (its own hold logic, the next scan flop) go through a
# buffer beside it, since in r15 those loads put 71 fF on Q and the clock-to-port path took 2.02 ns at ss
set egress_fanout_cell sky130_fd_sc_hd__buf_2
set egress 0
set chain_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match eg_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  # the port buffer is the buffer on the port's net; buffers that global placement's repair put
  # between it and the register go, and their other loads join Q (r30: a buf_2 there carried a
  # hold-logic gate 200 um west, and the chain took the egress outputs 0.3 ns late at ss)
  set port_buffer [[[$bterm getNet] getFirstOutput] getInst]
  if {![regexp {__(buf|clkbuf)_\d+$} [[$port_buffer getMaster] getName]]} { error "[$bterm getName] has no port buffer" }
  while 1 {
    set inst [[[[$port_buffer findITerm A] getNet] getFirstOutput] getInst]
    if {![regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} break
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {[llength [$output getBTerms]]} { error "[$inst getName] drives a port" }
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr chain_buffers
  }
  if {![[$inst getMaster] isSequential]} { error "[$bterm getName] is not driven by a register" }
  set strong [$db findMaster [regsub {_\d+$} [[$inst getMaster] getName] _$egress_register_drive]]
  if {$strong eq "NULL"} { error "[$inst getName] has no drive $egress_register_drive variant" }
  $inst swapMaster $strong
  lassign [port_location $bterm] x y
  set x [expr {[$core xMax] - 30 * $dbu}]
  set y [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setLocation $x $y

  set q [[$inst findITerm Q] getNet]
  set others {}
  foreach iterm [$q getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $port_buffer} continue
    lappend others $iterm
  }
  if {[[[$port_buffer findITerm A] getNet] getName] ne [$q getName]} { error "[$bterm getName]: port buffer is not on Q" }
  if {[llength $others]} {
    insert_cell $egress_fanout_cell egress_fanout$egress $q $others [list [expr {$x - 10 * $dbu}] $y]
  }
  $port_buffer setLocation [expr {$x + 15 * $dbu}] $y
  # and no later repair buffers Q again
  $q setDoNotTouch 1
  incr egress
}
puts "$captures lane capture flops with delay cells, $egress egress registers at drive $egress_register_drive, $chain_buffers buffers between them and their port buffers removed"

# sram address and write-mask pins, each driven by a strong buffer beside it outside the halo;
# a dont_touch on the short net keeps repair from removing the buffer or adding one after it
set driver_master [$db findMaster $sram_pin_driver_cell]
set driver_width [$driver_master getWidth]
set driver_height [$driver_master getHeight]
set offset [expr {round(($macro_halo + 0.5) * $dbu)}]
set drivers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $driver_width / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $driver_height / 2}]
    set edges [list \
      [expr {[$pin xMin] - [$box xMin]}] [list [expr {[$box xMin] - $offset - $driver_width}] $y] \
      [expr {[$box xMax] - [$pin xMax]}] [list [expr {[$box xMax] + $offset}] $y] \
      [expr {[$pin yMin] - [$box yMin]}] [list $x [expr {[$box yMin] - $offset - $driver_height}]] \
      [expr {[$box yMax] - [$pin yMax]}] [list $x [expr {[$box yMax] + $offset}]]]
    set nearest [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
    insert_cell $sram_pin_driver_cell sram_pin_driver$drivers [$iterm getNet] [list $iterm] $nearest
    incr drivers
  }
}
if {!$drivers} { error "no sram address or write-mask pin found" }

# sram read-data pins: their Liberty allows 27.6 fF, which r07's nets exceeded up to 149 fF, so
# each drives one buffer beside it outside the halo, and the buffer drives the net's loads;
# r18's buf_4 buffers drove their routed nets (about 430 um to the logic) at 0.79 to 0.90 ns at ss
set sram_dout_buffer_cell sky130_fd_sc_hd__buf_8
set buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![regexp {^dout[01]\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    if {![llength $loads]} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $driver_width / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $driver_height / 2}]
    set edges [list \
      [expr {[$pin xMin] - [$box xMin]}] [list [expr {[$box xMin] - $offset - $driver_width}] $y] \
      [expr {[$box xMax] - [$pin xMax]}] [list [expr {[$box xMax] + $offset}] $y] \
      [expr {[$pin yMin] - [$box yMin]}] [list $x [expr {[$box yMin] - $offset - $driver_height}]] \
      [expr {[$box yMax] - [$pin yMax]}] [list $x [expr {[$box yMax] + $offset}]]]
    set nearest [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
    insert_cell $sram_dout_buffer_cell sram_dout_buffer$buffers $net $loads $nearest
    incr buffers
  }
}
if {!$buffers} { error "no sram read-data pin with a load found" }
puts "$buffers sram read-data buffers ([string map {sky130_fd_sc_hd__ ""} $sram_dout_buffer_cell])"
set_dont_touch [get_nets sram_pin_driver*_net]
set_dont_touch [get_nets -of_objects [get_pins {*.u_macro/dout0* *.u_macro/dout1*}]]
puts "$drivers sram pin drivers ([string map {sky130_fd_sc_hd__ ""} $sram_pin_driver_cell])"

# scan_en is held by case analysis in both signed-off modes, so here it is only bounded by
# the shift period
set_max_delay 40.0 -from [get_ports scan_en]

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
global_connect
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
estimate_parasitics -placement
check_placement -verbose
check_supplies
check_constraints
save_stage place

report_stage place slow
report_stage place fast
report_stage place fast min

# sram address and write-mask pins: worst transition over the corners
set worst 0.0
set worst_pin ""
foreach pin [get_pins {*.u_macro/addr0* *.u_macro/addr1* *.u_macro/wmask0*}] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "sram pins: %d drivers, worst transition %.3f ns at %s" [llength [get_cells sram_pin_driver*]] $worst $worst_pin]

# lane window: data arrival at the capture flops, and setup and hold slack, per lane and corner
set out [open $build_dir/place/lanes.rpt w]
puts $out "lane  corner  data min (ns)  data max (ns)  setup slack (ns)  hold slack (ns)"
foreach lane {0 1 2 3} {
  set pins [get_pins u_lane_rx$lane.capture_*/D]
  foreach corner {slow fast} {
    set arrivals {}
    foreach pin $pins {
      lappend arrivals [sta::time_sta_ui [[[find_timing_paths -to $pin -path_delay max -corner $corner] path] arrival]]
    }
    set setup [[lindex [find_timing_paths -to $pins -path_delay max -corner $corner] 0] slack]
    set hold [[lindex [find_timing_paths -to $pins -path_delay min -corner $corner] 0] slack]
    puts $out [format "%4d  %-6s  %13.3f  %13.3f  %16.3f  %15.3f" $lane $corner \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
  }
}
close $out

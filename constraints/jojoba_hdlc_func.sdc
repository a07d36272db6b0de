set lanes {0 1 2 3}

# clocks
create_clock -name core_clk -period 13.333 [get_ports core_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
foreach lane $lanes {
  create_clock -name lane_clk$lane -period 51.44 [get_ports lane_clk$lane]
}

set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -setup 1.1 [get_clocks lane_clk*]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# scan_mode is tied low in functional mode, which selects the reset synchronizers and the clock gate enables
set_case_analysis 0 [get_ports scan_mode]
# scan_en is tied low in functional mode, which selects the functional data inputs
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 [get_ports {core_clk hclk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 [get_ports lane_clk*]
foreach lane $lanes {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [get_ports lane${lane}_*]
}
set_load 0.010 [all_outputs]

set_max_transition 0.75 [current_design]

# derates
set derate_early 0.95
set derate_late 1.05
set_timing_derate -early $derate_early
set_timing_derate -late $derate_late
# the SRAMs have a typical view only, so they carry twice the cell derate at every corner
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# a pin-timed input's budget is the window at the pins: the data at its pin against the clock edge
# at its pin. the input delays count from the clock's arrival at the first cell past its port, so
# that the port's driving cell and pin wire delay the window as they delay the clock, and each
# port's delay is less the delay that its own driving cell adds into the pin's load, which puts the
# data at the pin where the budget has it. the port budgets read the delays against the ideal
# edge, which bounds what may be taken off: on the latest arrival at most the clock's early
# arrival at that first cell, and on the earliest at least its late arrival, so that the earliest
# is harsher than at the pins where the clock's driving cell is slower than the data's.
# before the tree the clocks are ideal and both count from the edge. the tree is there when the flow
# says so and the clock port drives only buffers and inverters (antenna diodes aside); sign-off's
# check of the constraints before routing says so on a placed database whose port drives registers.
proc clock_pin_reference {clock_port} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} { return {} }
  set net [get_nets -quiet $clock_port]
  if {![llength $net] || [get_full_name [get_ports -of_objects $net]] ne $clock_port} {
    error "no net of the clock port $clock_port"
  }
  set loads {}
  set untreed {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "DIODE"} continue
    lappend loads [get_full_name $pin]
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} { lappend untreed [get_full_name $pin] }
  }
  if {![llength $loads]} { error "clock port $clock_port drives no cell" }
  if {[llength $untreed]} {
    puts "clock_pin_reference: $clock_port drives [llength $untreed] of [llength $loads] cells other than a buffer or inverter, first [lindex [lsort $untreed] 0]: no tree, inputs count from the edge"
    return {}
  }
  return [get_pins [lindex [lsort $loads] 0]]
}

# the delay that a port's driving cell adds into the pin's load and pin wire, with the derates, early
# and late: the largest early and the smallest late delay to any cell on the port's net at either
# edge, which are the harsher to take off the earliest and the latest arrival
proc pin_driver_delay {port} {
  set early 0.0
  set late ""
  foreach edge [get_timing_edges -from $port] {
    foreach transition {rise fall} {
      set early [expr {max($early, [get_property $edge delay_min_$transition] * $::derate_early)}]
      set value [expr {[get_property $edge delay_max_$transition] * $::derate_late}]
      set late [expr {$late eq "" ? $value : min($late, $value)}]
    }
  }
  # an input that reaches no cell has no delay to take off
  if {$late eq ""} { set late 0.0 }
  list $early $late
}

proc pin_timed_input_delay {clock_port earliest latest inputs} {
  set reference [clock_pin_reference $clock_port]
  if {$reference eq ""} {
    set_input_delay -clock $clock_port -min $earliest $inputs
    set_input_delay -clock $clock_port -max $latest -add_delay $inputs
    return
  }
  sta::worst_slack_cmd max
  set late [get_property $reference arrival_max_rise]
  set early [get_property $reference arrival_min_rise]
  foreach arrival [list $early $late] {
    if {![string is double -strict $arrival] || $arrival < 0 || $arrival > 5} {
      error "no clock arrival at [get_full_name $reference]"
    }
  }
  foreach port $inputs {
    lassign [pin_driver_delay $port] data_early data_late
    set_input_delay -clock $clock_port -reference_pin $reference -min [expr {$earliest - max($data_early, $late)}] $port
    set_input_delay -clock $clock_port -reference_pin $reference -max [expr {$latest - min($data_late, $early)}] -add_delay $port
  }
}

# lanes
foreach lane $lanes {
  set inputs [get_ports lane${lane}_*]
  pin_timed_input_delay lane_clk$lane 1.0 47.94 $inputs
}

# egress stream
pin_timed_input_delay core_clk 0.0 8.7 [get_ports eg_ready]
set egress [get_ports {eg_valid eg_data* eg_chan* eg_sof eg_eof eg_bytes* eg_status*}]
set_output_delay -clock core_clk -max 8.7 $egress
set_output_delay -clock core_clk -min 0.0 $egress

# ahb-lite and interrupt
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
pin_timed_input_delay hclk 0.0 9.0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set_output_delay -clock hclk -max 9.0 $ahb_outputs
set_output_delay -clock hclk -min 0.0 $ahb_outputs

# ahb reset, whose budget counts from the mean hclk arrival at the registers that it reaches
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival hclk]
set_input_delay {*}$fabric -max 9.0 [get_ports hresetn]
set_input_delay {*}$fabric -min 0.0 [get_ports hresetn]

# scan ports
set_input_delay -clock core_clk 0.0 [get_ports scan_in*]
set_output_delay -clock core_clk 0.0 [get_ports scan_out*]
# scan_in is never selected in functional mode, so its delay to the chain heads is only bounded
set_max_delay 10.0 -ignore_clock_latency -from [get_ports scan_in*]
# an input that functional mode never selects has no hold relation
set_false_path -hold -from [get_ports scan_in*]
# scan_out is not sampled in functional mode, so its delay from the chain tails is only bounded
set_max_delay 10.0 -ignore_clock_latency -to [get_ports scan_out*]
# an output that functional mode never samples has no hold relation
set_false_path -hold -to [get_ports scan_out*]

# asynchronous resets
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
foreach lane $lanes {
  set_input_delay -clock lane_clk$lane 0.0 [get_ports lane_rst_n$lane]
}
set resets [get_ports {core_rst_n lane_rst_n*}]
# core_rst_n and the lane resets are asserted asynchronously and released through reset
# synchronizers, so only their delay to the first stages is bounded.
set_max_delay 10.0 -ignore_clock_latency -from $resets
# no hold relation exists between a reset from outside and any clock of the block
set_false_path -hold -from $resets

# clock domain crossings
foreach lane $lanes {
  # write pointers and held FIFO entries reach the core through synchronizers, so their skew is bounded and not their phase
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
  # the read pointer and the overflow toggle return to the lane through synchronizers
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
  # the lane and core clocks are asynchronous and have no hold relation
  set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
  # the core and lane clocks are asynchronous and have no hold relation
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
}

# register requests, held words and their toggles cross to the core through synchronizers
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# acknowledges, read data and the interrupt level cross back to hclk through synchronizers
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# hclk and core_clk are asynchronous and have no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# core_clk and hclk are asynchronous and have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

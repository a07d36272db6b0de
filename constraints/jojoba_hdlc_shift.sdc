set lanes {0 1 2 3}

# clocks
# the tester drives every clock pin from one 25 MHz source in shift mode, so the clocks are timed together
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
foreach lane $lanes {
  create_clock -name lane_clk$lane -period 40.0 [get_ports lane_clk$lane]
}

set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -setup 1.1 [get_clocks lane_clk*]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
# scan_mode is held high through the test, which bypasses the reset synchronizers and enables every clock gate
set_case_analysis 1 [get_ports scan_mode]
# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 [get_ports {core_clk hclk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 [get_ports lane_clk*]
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

# scan ports
set scan_inputs [get_ports {scan_mode scan_en scan_in*}]
pin_timed_input_delay core_clk 0.0 16.0 $scan_inputs
set_output_delay -clock core_clk -max 16.0 [get_ports scan_out*]
set_output_delay -clock core_clk -min 0.0 [get_ports scan_out*]

# functional ports
set functional_inputs [get_ports {lane0_* lane1_* lane2_* lane3_* eg_ready ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set functional_outputs [get_ports {eg_valid eg_data* eg_chan* eg_sof eg_eof eg_bytes* eg_status* ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set_input_delay -clock core_clk 0.0 $functional_inputs
set_output_delay -clock core_clk 0.0 $functional_outputs
# the tester holds the functional inputs steady while the chains shift, so their delay is only bounded
set_max_delay 10.0 -ignore_clock_latency -from $functional_inputs
# inputs held steady by the tester have no hold relation
set_false_path -hold -from $functional_inputs
# the tester samples only scan_out while the chains shift, so the other outputs are only bounded
set_max_delay 10.0 -ignore_clock_latency -to $functional_outputs
# outputs that the tester does not sample have no hold relation
set_false_path -hold -to $functional_outputs

# ahb reset, whose budget counts from the mean hclk arrival at the registers that it reaches
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival hclk]
set_input_delay {*}$fabric -max 9.0 [get_ports hresetn]
set_input_delay {*}$fabric -min 0.0 [get_ports hresetn]

# functional data between clock domains
set clocks {core_clk hclk lane_clk0 lane_clk1 lane_clk2 lane_clk3}
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} continue
    set data_inputs [get_pins -of_objects [all_registers -clock $capture -edge_triggered] -filter "lib_pin_name == D"]
    # scan_en holds every scan flop on SCD while the chains shift, so a D input fed from another
    # clock's register captures nothing; the chains cross domains through SCD and the lockup
    # latches, which stay timed
    set_false_path -hold -from [all_registers -clock $launch -edge_triggered] -to $data_inputs
  }
}

# asynchronous resets
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
foreach lane $lanes {
  set_input_delay -clock lane_clk$lane 0.0 [get_ports lane_rst_n$lane]
}
set resets [get_ports {core_rst_n lane_rst_n*}]
# core_rst_n and the lane resets are held inactive by the tester while the chains shift and
# reach the registers directly through the synchronizer bypass, so only their delay is bounded
set_max_delay 10.0 -ignore_clock_latency -from $resets
# no hold relation exists between a reset from outside and any clock of the block
set_false_path -hold -from $resets

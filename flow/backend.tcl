set corners $backend_corners

# clock tree
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_cluster_size 20
set clock_cluster_diameter 60
set sram_clock_pins {clk0 clk1}
# lane capture branch from the clock pin, planned near 0.8 ns at the slow corner
set lane_capture_buffers {sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkbuf_4}

# clock-pin transition: the limit is 150 ps at the typical corner, which the flow does not load;
# a clkbuf_16's transition at tt is about two thirds of its value at ss
set clock_slew_slow 0.2
set clock_gate_strong sky130_fd_sc_hd__sdlclkp_4

# core_clk tree from the floorplan: loads in pF from the liberty pins and the flow's met3 clock wire
set clock_wire_cap 0.000215
set clock_pin_cap 0.002
set gate_pin_cap 0.004
# an sdlclkp_4 switches in about 0.14 ns at tt into 0.04 pF
set gate_load 0.04
set leaf_buffer sky130_fd_sc_hd__clkbuf_16
set leaf_cap 0.0075
set leaf_load 0.08
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_16
# region drivers invert, which saves 0.2 ns at ss against a clkbuf_16 and counts in the parity
set region_driver sky130_fd_sc_hd__clkinv_8
# the egress registers' region driver: on r30's placement a clkinv_8 put them 0.58 ns ahead of the
# latest region at ss (trial t9), and the smallest delay cell (0.28 ns there) would put the egress
# outputs at 0.00 ns of slack (trial t10); a clkinv_4 takes them 0.06 ns later (trial t11)
set egress_region_driver sky130_fd_sc_hd__clkinv_4
set region_input_cap 0.02
# the clock gates count as clock pins at tt, where a clkinv_8 switches in about 0.14 ns into 0.1 pF
set region_load {register 0.15 egress 0.15 gate 0.1}
set trunk_inverter sky130_fd_sc_hd__clkinv_16
set trunk_input_cap 0.038
set trunk_load 0.36
set parity_inverter sky130_fd_sc_hd__clkinv_8
# the core_clk port's only load, beside the pin, in front of the trunk's root
set clock_port_inverter sky130_fd_sc_hd__clkinv_4
# delay cells for balancing, with their delay at ss from a slow trunk transition into a region driver (ns)
set clock_pad_cells {
  sky130_fd_sc_hd__clkbuf_2 0.30 sky130_fd_sc_hd__clkdlybuf4s15_2 0.48
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.64 sky130_fd_sc_hd__clkdlybuf4s50_2 1.04
}
set pad_tolerance 0.05
# The egress registers' leaves are balanced at least this far ahead of the regions, by delay cells
# that do not pass that goal. The egress outputs leave 4.6 ns of the period inside the block, and
# eg_ready's hold repair at ff costs about three times its delay at ss on the same paths, so both
# gain from an early egress clock (r28: regions at 3.29 ns at ss put the outputs 0.45 ns late).
set egress_lead 0.45

# scan_in pins are timed against the pin in shift mode, so the chain heads need the whole
# register insertion as delay; delay cells are added in front of the port buffer
set chain_head_delay_cell sky130_fd_sc_hd__dlygate4sd3_1
# the scan flops' hold time on SCD at ss, from r09's chain-head paths, for heads whose hold is
# estimated outside the timer
set chain_head_hold_time 0.45
# for heads on other clocks: the port buffer and wire, and one delay cell, at ss (r09)
set chain_head_port_delay 0.3
set chain_head_cell_delay 0.95
set clock_repair_limits {-repair_tns 100 -max_passes 20}

# clock pins of the egress output registers, found through the port buffers
proc egress_clock_pins {} {
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match eg_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
    set inst [[[$bterm getNet] getFirstOutput] getInst]
    while {[regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
      set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    }
    if {![[$inst getMaster] isSequential]} { error "[$bterm getName] is not driven by a register" }
    lappend pins [$inst findITerm CLK]
  }
  return $pins
}

# clock latency at a group of endpoints, taken from their hold checks, where the capture
# clock carries the late derate, as min max mean count
proc clock_latency {pins corner} {
  set latencies {}
  foreach end [find_timing_paths -to $pins -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1] {
    lappend latencies [sta::time_sta_ui [$end target_clk_delay]]
  }
  if {[llength $latencies] != [llength $pins]} { error "[llength $latencies] hold checks at [llength $pins] endpoints" }
  list [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
    [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [llength $latencies]
}

# insertion and skew by clock and corner, and at the lane capture flops, egress registers and srams
proc report_clocks {stage} {
  global build_dir
  set groups {}
  foreach lane {0 1 2 3} {
    lappend groups "lane$lane capture" [get_pins u_lane_rx$lane.capture_*/D]
  }
  set clocks [get_pins -of_objects [get_nets egress_clock*_net] -filter "direction == input"]
  set egress [get_pins -of_objects [get_cells -of_objects $clocks] -filter "lib_pin_name == D"]
  if {[llength $egress] != [llength [egress_clock_pins]]} { error "egress registers are not all on their branch" }
  lappend groups "egress registers" $egress
  lappend groups "sram port 0" [get_pins {*u_macro/addr0[0]}]
  lappend groups "sram port 1" [get_pins {*u_macro/addr1[0]}]
  set lines [list "group                  corner  min (ns)  max (ns)  mean (ns)  spread (ns)  pins"]
  foreach corner {slow fast} {
    foreach {name pins} $groups {
      lassign [clock_latency $pins $corner] low high mean count
      lappend lines [format "%-20s   %-6s %9.3f %9.3f %10.3f %12.3f %5d" $name $corner $low $high $mean [expr {$high - $low}] $count]
    }
  }
  set file $build_dir/$stage/clocks.rpt
  set out [open $file w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
  sta::redirect_file_append_begin $file
  foreach corner {slow fast} {
    foreach clock {core_clk hclk lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
      puts "\n$clock at $corner"
      report_clock_latency -clocks $clock -scenes $corner
    }
  }
  sta::redirect_file_end
}

# routing
# the packer's horizontal overflow in r07 went over the pack macros at 0.6 and 0.2 on met1 and met3
set layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
# fewer rounds left r07's guides for three nets straight through slot map macros, which the
# detailed router could not mend
set congestion_iterations 50
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_iterations 5
# at 30, 84 nets broke the antenna rule again after detailed routing in r07
set antenna_margin 50
set antenna_rounds 3
set detailed_route_iterations 64
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
# extraction rules of the PDK, as sign-off extracts: max RC at ss, nominal at tt, min RC at ff;
# the platform's single pattern set read as one SPEF for both corners gave r15 +0.091 ns of setup
# at ss where sign-off found -0.180 ns
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rcx_rules [dict create slow $rcx_dir/rules.openrcx.sky130A.max.calibre \
  typ $rcx_dir/rules.openrcx.sky130A.nom.calibre fast $rcx_dir/rules.openrcx.sky130A.min.calibre]

# finishing
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# markers in a detailed router's report
proc count_violations {file} {
  set in [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
  return $count
}

# parasitics of the routed block, one SPEF a corner (base.CORNER.spef, and base.spef as the slow
# one); the database must be written first, since extraction drops the router's patches
proc extract_corners {spef} {
  global rcx_rules
  set base [file rootname $spef]
  dict for {corner rules} $rcx_rules {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $base.$corner.spef
  }
  file copy -force $base.slow.spef $spef
  read_corner_spefs $base
}

proc read_corner_spefs {base} {
  global rcx_rules
  foreach corner [dict keys $rcx_rules] {
    if {![file exists $base.$corner.spef]} { error "no parasitics $base.$corner.spef" }
    read_spef -corner $corner $base.$corner.spef
  }
}

# layout stream of a DEF with the kit's cells and the srams merged, and its picture
proc write_gds {def gds} {
  global tech_lef cell_lef cell_dir sram_dir macros kit_copy_dir design
  set lefs [list $tech_lef $cell_lef]
  set streams [list $cell_dir/gds/sky130_fd_sc_hd.gds]
  foreach macro $macros {
    lappend lefs $kit_copy_dir/$macro.lef
    lappend streams $sram_dir/gds/$macro.gds
  }
  exec klayout -zz -r flow/gds.py -rd def_file=$def -rd top_name=$design -rd out_file=$gds \
    -rd lefs=[join $lefs] -rd gds_files=[join $streams] >@ stdout 2>@ stderr
}

proc write_picture {gds png} {
  exec klayout -zz -r flow/picture.py -rd gds_file=$gds -rd png_file=$png >@ stdout 2>@ stderr
}

# setup and hold repair at both corners; scan_en is held by case analysis in both signed-off
# modes, so its own paths are left out here, while the shift paths through the scan data pins
# stay timed
proc repair_setup_hold {} {
  global setup_margin hold_margin clock_repair_limits
  set_false_path -from [get_ports scan_en]
  repair_timing -setup -setup_margin $setup_margin {*}$clock_repair_limits
  repair_timing -hold -hold_margin $hold_margin {*}$clock_repair_limits
  unset_path_exceptions -from [get_ports scan_en]
}

# global route with the flow's layer adjustments
proc route_globally {report} {
  global layer_adjustments congestion_iterations
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $report -verbose
}

# slew, capacitance and timing repair on the global routes, whose guides follow each change;
# cells that repair added or resized are legalized and their nets routed again
proc repair_on_global_routes {} {
  global_route -start_incremental
  estimate_parasitics -global_routing
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} { repair_design }
  repair_setup_hold
  global_route -end_incremental -allow_congestion
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

# worst and total slack of setup and hold at each corner, scan_en's own paths left out as in
# repair, with the endpoints that still fail
proc report_slack {stage} {
  global build_dir
  set_false_path -from [get_ports scan_en]
  set lines [list "corner  check   wns (ns)   tns (ns)  failing"]
  set failing {}
  foreach corner [dict keys $::corners] {
    foreach {check delay} {setup max hold min} {
      set worst [sta::time_sta_ui [[lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0] slack]]
      set total 0.0
      set count 0
      foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set slack [sta::time_sta_ui [$end slack]]
        set total [expr {$total + $slack}]
        if {[incr count] <= 5} { lappend failing [format "%-6s %-5s %8.3f %s" $corner $check $slack [get_full_name [$end pin]]] }
      }
      lappend lines [format "%-6s  %-5s %9.3f %10.3f %8d" $corner $check $worst $total $count]
    }
  }
  unset_path_exceptions -from [get_ports scan_en]
  set text [join [concat $lines [list "" "worst failing endpoints"] $failing] \n]
  puts $text
  set out [open $build_dir/$stage/slack.rpt w]
  puts $out $text
  close $out
}

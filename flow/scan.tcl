proc scan_config {} {
  global scan_chains
  set_dft_config -max_chains $scan_chains -clock_mixing clock_mix \
    -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern {scan_in\[{}\]} \
    -scan_out_name_pattern {scan_out\[{}\]}
}

# scan_replace picks flops with both outputs, which have no drive 4 variant: where Q_N is
# unused, they go back to the single-output flop of the same drive
proc scan_swap {} {
  scan_config
  scan_replace
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__sdf[rsx])bp_(\d)$} $master -> stem drive]} continue
    set q_n [$inst findITerm Q_N]
    if {[$q_n getNet] ne "NULL"} continue
    replace_master $inst ${stem}tp_$drive
  }
}

# release scan_out from its tie cells, then stitch by placement
proc scan_stitch {} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[llength [$inst getITerms]] > 0 && [[$inst getMaster] getName] eq $::tie_cell} {
        set used 0
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $inst }
      }
    }
  }
  scan_config
  execute_dft_plan
  report_dft_plan
}

proc port_net {name} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string map {\\ ""} [$bterm getName]] eq $name} { return [$bterm getNet] }
  }
  error "no port $name"
}

# the scan data pin that a net reaches, through buffers
proc next_scan_pin {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
    if {[string match *__dlxtn_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      set found [next_scan_pin [[$inst findITerm Q] getNet]]
      if {$found ne ""} { return $found }
    }
    if {[regexp {__(buf|clkbuf|inv|clkinv|dlygate\w*)_\d+$} [[$inst getMaster] getName]]} {
      set found [next_scan_pin [[lindex [$inst getITerms] end] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

proc chain_flops {index} {
  set flops {}
  set pin [next_scan_pin [port_net "scan_in\[$index\]"]]
  while {$pin ne ""} {
    set flop [$pin getInst]
    lappend flops $flop
    set pin [next_scan_pin [[$flop findITerm Q] getNet]]
  }
  if {[llength $flops] < 2} { error "scan chain $index is not stitched" }
  return $flops
}

# expect: scan: 8 chains of .* spread .* planned 5
source tests/cases/scan_chain.tcl
set flops [chain_flops 5]
set cut [expr {[llength $flops] / 2}]
[[lindex $flops $cut] findITerm SCD] disconnect
set out [port_net "scan_out\[5\]"]
foreach bterm [$out getBTerms] {
  if {[string map {\\ ""} [$bterm getName]] eq "scan_out\[5\]"} {
    $bterm disconnect
    $bterm connect [[[lindex $flops [expr {$cut - 1}]] findITerm Q] getNet]
  }
}

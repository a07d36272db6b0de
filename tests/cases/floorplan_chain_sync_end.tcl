# expect: scan chain 2 ends on synchronizer first stage
source tests/cases/scan_chain.tcl
set block [ord::get_db_block]
set flops [chain_flops 2]
set last [lindex $flops end]
set sync ""
foreach chain {0 1 3 4 5 6 7} {
  set members [chain_flops $chain]
  for {set i 1} {$i < [llength $members] - 1} {incr i} {
    if {[string match *sync_stage1* [[lindex $members $i] getName]]} {
      set sync [lindex $members $i]
      set previous [lindex $members [expr {$i - 1}]]
      set next [lindex $members [expr {$i + 1}]]
      break
    }
  }
  if {$sync ne ""} break
}
if {$sync eq ""} { error "no synchronizer first stage inside a chain" }

# take the synchronizer out of its chain and hang it after the last flop of chain 2
set previous_net [[$previous findITerm Q] getNet]
[$next findITerm SCD] disconnect
[$sync findITerm SCD] disconnect
[$next findITerm SCD] connect $previous_net
[$sync findITerm SCD] connect [[$last findITerm Q] getNet]
foreach bterm [$block getBTerms] {
  if {[string map {\\ ""} [$bterm getName]] eq "scan_out\[2\]"} {
    $bterm disconnect
    $bterm connect [[$sync findITerm Q] getNet]
  }
}

# expect: scan chain 3: 10 flops, then 0 scan inputs and 0 scan outputs
source tests/cases/scan_chain.tcl
[[lindex [chain_flops 3] 10] findITerm SCD] disconnect

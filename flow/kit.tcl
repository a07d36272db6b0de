source flow/config.tcl
file mkdir $kit_copy_dir

# sram liberty without the 40 ps transition limit that no cell meets at the slow corner
foreach macro $macros {
  set in [open $sram_dir/lib/${macro}_$macro_view.lib]
  set text [read $in]
  close $in
  set count [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text]
  if {$count == 0} { error "$macro: no 0.04 ns transition limit found" }
  set out [open $kit_copy_dir/$macro.lib w]
  puts -nonewline $out $text
  close $out
}

# sram lef with a gate area on every input, so that antenna repair protects the macro pins
foreach macro $macros {
  set in [open $sram_dir/lef/$macro.lef]
  set text [read $in]
  close $in
  set count [regsub -all {(\n\s*DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA 0.06 ;" text]
  if {$count == 0} { error "$macro: no input pin found" }
  set out [open $kit_copy_dir/$macro.lef w]
  puts -nonewline $out $text
  close $out
}

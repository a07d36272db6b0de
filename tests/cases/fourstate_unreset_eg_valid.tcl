lassign $argv input output
set file [open $input]
set text [read $file]
close $file

proc instance_around {text position} {
  set start [string last "\n  sky130_fd_sc_hd__" $text $position]
  set end [string first ");" $text $position]
  if {$start < 0 || $end < 0} { error "no cell around offset $position" }
  list [expr {$start + 1}] [expr {$end + 1}]
}

# the register behind eg_valid, through an output buffer if there is one
set net eg_valid
set position [string first ".Q($net)" $text]
if {$position < 0} {
  set position [string first ".X($net)" $text]
  if {$position < 0} { error "nothing drives $net" }
  lassign [instance_around $text $position] start end
  if {![regexp {\.A\(([^)]+)\)} [string range $text $start $end] -> net]} { error "no input on the buffer of eg_valid" }
  set position [string first ".Q($net)" $text]
  if {$position < 0} { error "$net is not driven by a register" }
}
lassign [instance_around $text $position] start end
set cell [string range $text $start $end]
set count [regsub {\.RESET_B\([^)]*\)} $cell {.RESET_B(1'b1)} cell]
if {$count != 1} { error "the register of eg_valid has no RESET_B pin:\n$cell" }
puts "tied off: [lindex [split [string trim $cell] \n] 0]"

set file [open $output w]
puts -nonewline $file [string replace $text $start $end $cell]
close $file

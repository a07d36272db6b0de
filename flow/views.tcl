source flow/common.tcl

set final $build_dir/final/$design
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set model_sdc $build_dir/timing_model/$design.sdc
set views [list $design.lef $design.v $design.spef $design.sdc]
dict for {corner library} $corners { lappend views ${design}_$library.lib }

if {[info exists ::env(VIEW_CORNER)]} {
  # timing model of one corner, alone in its session
  set corner $::env(VIEW_CORNER)
  set library [dict get $corners $corner]
  set corners [dict create $corner $library]
  read_kit
  read_db $final.odb
  set ::clock_tree_built 1
  read_sdc $model_sdc
  read_spef $final.spef
  write_timing_model -library_name ${design}_$library -cell_name $design $views_dir/${design}_$library.lib

} else {
  set check_only [expr {[info exists ::env(VIEWS_CHECK_ONLY)] && $::env(VIEWS_CHECK_ONLY)}]
  set inputs [expr {$check_only ? [list $final.odb] : [list $final.odb $final.v $final.spef $func_sdc]}]
  foreach file $inputs {
    if {![file exists $file] || [file size $file] == 0} { error "missing or empty $file" }
  }
  read_db $final.odb

  if {!$check_only} {
    file mkdir $views_dir [file dirname $model_sdc]
    foreach view $views { file delete $views_dir/$view }

    # write_timing_model adds each input's driving cell to its arcs, the clock ports' drivers
    # included, so the model is written with the driving cells removed
    set in [open $func_sdc]
    set text [read $in]
    close $in
    set count [regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text]
    if {!$count} { error "$func_sdc: no set_driving_cell found" }
    set out [open $model_sdc w]
    puts -nonewline $out $text
    close $out

    # with both corners loaded the fast model would take the slow clock-to-output
    dict for {corner library} $corners {
      set ::env(VIEW_CORNER) $corner
      exec openroad -no_init -no_splash -exit flow/views.tcl >@ stdout 2>@ stderr
    }
    unset ::env(VIEW_CORNER)

    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    file copy $final.v $views_dir/$design.v
    file copy $final.spef $views_dir/$design.spef
    file copy $func_sdc $views_dir/$design.sdc
  }

  foreach view $views {
    set file $views_dir/$view
    if {![file exists $file] || [file size $file] == 0} { error "view $view is missing or empty" }
    puts [format "%-32s %12d bytes" $view [file size $file]]
  }

  # abstract pins against the block's ports
  set block [ord::get_db_block]
  set ports {}
  foreach bterm [$block getBTerms] {
    dict set ports [string map {\\ ""} [$bterm getName]] [$bterm getIoType]
  }
  set in [open $views_dir/$design.lef]
  set text [read $in]
  close $in
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  if {![regexp "\nMACRO $design\n" $text]} { error "$design.lef has no macro $design" }
  if {![regexp {\n\s*SIZE (\S+) BY (\S+) ;} $text -> width height]
      || abs($width * $dbu - [$die dx]) > 1 || abs($height * $dbu - [$die dy]) > 1} {
    error "$design.lef: the size is not the die's"
  }
  set pins {}
  set pin ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$pin eq "" && [regexp {^PIN (\S+)$} $line -> pin]} {
      set name [string map {\\ ""} $pin]
      dict set pins $name {direction none shapes 0}
    } elseif {$pin ne "" && $line eq "END $pin"} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^DIRECTION (\w+) ;$} $line -> direction]} {
      dict set pins $name direction $direction
    } elseif {$pin ne "" && [regexp {^(RECT|POLYGON) } $line]} {
      dict set pins $name shapes [expr {[dict get $pins $name shapes] + 1}]
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} { error "$design.lef: no pin for port $name" }
    if {[dict get $pins $name direction] ne $direction} {
      error "$design.lef: pin $name is [dict get $pins $name direction], the port is $direction"
    }
    if {![dict get $pins $name shapes]} { error "$design.lef: pin $name has no shape" }
  }
  dict for {name values} $pins {
    if {![dict exists $ports $name]} { error "$design.lef: pin $name is not a port" }
  }
  puts "[dict size $pins] abstract pins match the ports"

  # timing model pins against the ports, and the fast clock-to-output below the slow one
  set clock_to_output {}
  dict for {corner library} $corners {
    set file $views_dir/${design}_$library.lib
    set in [open $file]
    set text [read $in]
    close $in
    if {![regexp "\n\\s*cell \\(\"$design\"\\)" $text]} { error "$file has no cell $design" }
    set names [lsort [lmap {-> name} [regexp -all -inline {\n\s*pin\("([^"]+)"\)} $text] {string map {\\ ""} $name}]]
    if {$names ne [lsort [dict keys $ports]]} { error "$file: pins do not match the ports" }
    set start [string first {pin("eg_valid")} $text]
    if {$start < 0 || ![regexp -start $start {cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([0-9.]+)} $text -> delay]} {
      error "$file: no clock-to-output on eg_valid"
    }
    dict set clock_to_output $corner $delay
  }
  if {[dict get $clock_to_output fast] >= [dict get $clock_to_output slow]} {
    error "eg_valid clock-to-output is [dict get $clock_to_output fast] ns fast and [dict get $clock_to_output slow] ns slow"
  }
  puts "eg_valid clock-to-output: [dict get $clock_to_output slow] ns slow, [dict get $clock_to_output fast] ns fast"
  puts "views: PASS"
}

source flow/common.tcl
source flow/backend.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set base $build_dir/$stage/$design
read_db $base.odb
write_def $base.def
write_gds $base.def $base.gds
write_picture $base.gds $base.png

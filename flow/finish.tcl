source flow/common.tcl
source flow/backend.tcl

read_kit
read_db $build_dir/trim/$design.odb
set ::clock_tree_built 1
read_constraints $func_sdc

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

set final $build_dir/final/$design
save_stage final
write_def $final.def
write_verilog -remove_cells [concat $fill_cells $decap_cells] $final.v
write_gds $final.def $final.gds
write_picture $final.gds $final.png

extract_corners $final.spef
report_stage final slow
report_stage final fast
report_slack final
report_clocks final

source flow/common.tcl
source flow/scan.tcl

read_kit
read_db $build_dir/pdn/$design.odb
read_constraints $func_sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

# pins follow a first placement of the cells, then the cells follow the pins
global_placement -skip_io -density $place_density
pin_constraints
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2
# routability-driven: the packer entry arrays otherwise pack into clusters whose gcells
# overflow by one track (r06)
global_placement -timing_driven -routability_driven -density $place_density

scan_stitch

# legal at this stage, so that the keep-out and row checks judge it
detailed_placement
global_connect
check_macros
check_supplies 0
check_constraints
save_stage global

source flow/common.tcl

read_kit
read_db $build_dir/floorplan/$design.odb

# supplies
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# core grid: met1 rails, met4 vertical and met5 horizontal straps, fed at the met5 ends
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
lassign $strap_met4 width pitch offset
add_pdn_stripe -grid core -layer met4 -width $width -pitch $pitch -offset $offset
lassign $strap_met5 width pitch offset
add_pdn_stripe -grid core -layer met5 -width $width -pitch $pitch -offset $offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# sram grid: the macros' met4 rings join the met5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros \
  -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

check_supplies
save_stage pdn

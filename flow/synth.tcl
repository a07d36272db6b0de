yosys -import
source flow/config.tcl
set out_dir $build_dir/synth
file mkdir $out_dir

set slow_lib $cell_dir/lib/sky130_fd_sc_hd__[dict get $corners $synth_lib].lib
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# cells, macros and the clock gate as black boxes
read_liberty -lib $slow_lib
foreach macro $macros { read_liberty -lib $kit_copy_dir/$macro.lib }

read_slang --top $design --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

synth -top $design -flatten -run :fine
# parallel-prefix carries, since a ripple adder at the slow corner takes 1.2 ns a bit pair
synth -top $design -run fine:check -noabc -extra-map +/choices/kogge-stone.v

# register names from their RTL signals
opt_clean -purge
splitnets
yosys rename -wire t:*DFF*

dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01 -cell {$_DFFSR_PNN_} 01
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt_clean
abc -script $abc_script -liberty $slow_lib -D $synth_delay_ps {*}$dont_use_args
opt_clean -purge

hilomap -hicell $tie_cell HI -locell $tie_cell LO
setundef -zero
splitnets
opt_clean -purge
insbuf -buf sky130_fd_sc_hd__buf_2 A X
check -assert

set area_args [list -liberty $slow_lib]
foreach macro $macros { lappend area_args -liberty $kit_copy_dir/$macro.lib }
tee -o $out_dir/stat.rpt stat {*}$area_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v

include = "signoff/jojoba_hdlc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/jojoba_hdlc.v"
odb = "build/flow/final/jojoba_hdlc.odb"
gds = "build/flow/final/jojoba_hdlc.gds"

[[mode]]
name = "func"
sdc = ["constraints/jojoba_hdlc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jojoba_hdlc_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[timing.port]]
name = "hresetn"
input_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAMs' typical Liberty sets a 0.04 ns transition limit on address and write-mask pins that no sky130hd cell meets at the slow corner with the 10% derate; they are driven by strong cells beside the macro and held to the constraints' transition limit"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain passes from a lane clock or hclk into core_clk"

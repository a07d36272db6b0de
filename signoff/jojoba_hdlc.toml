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

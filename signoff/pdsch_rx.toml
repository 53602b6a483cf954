include = "signoff/pdsch_rx.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pdsch_rx.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

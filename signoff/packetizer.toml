include = "signoff/packetizer.limits.toml"
design = "design.json"

[files]
synth = "build/packetizer/synth/packetizer.v"
def = "build/packetizer/final/packetizer.def"
gds = "build/packetizer/final/packetizer.gds"

[[mode]]
name = "func"
sdc = ["constraints/packetizer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/packetizer_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

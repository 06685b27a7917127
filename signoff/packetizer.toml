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

# The layout's copy of the abstract opens the met4 supply columns to the macro
# edges and adds antenna gate areas (flow/sram_views.py); sizes, signal pins
# and the rest of the obstructions are the kit's.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/packetizer/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM's Liberty limits these pins to 0.04 ns of slew, below what any sky130hd cell drives; they are held to the SDC's limit instead"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan, and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain, added by the scan stitch"

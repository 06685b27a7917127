include = ["signoff/packetizer.limits.toml", "signoff/power_sources.toml"]
name = "packetizer-eco2"
design = "build/packetizer_eco2/src/design.json"

# cfg_clk is core_clk divided by two outside the block, with its rising edges
# on every second core_clk edge, so paths between them are synchronous.
related_clocks = [["cfg_clk", "core_clk"]]

[files]
synth = "build/packetizer_eco2/synth/packetizer.v"
def = "build/packetizer_eco2/final/packetizer.def"
gds = "build/packetizer_eco2/final/packetizer.gds"

# The ECO edits the routed database of ECO 1. Its new flops join existing
# clock leaves, so each is named here; make eco2 lists them in
# build/packetizer_eco2/final/added.txt among the other new cells.
[frozen]
start = "build/packetizer_eco1/final/packetizer.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_register_file.drop_crc$_DFFE_PP_", "u_register_file.copy_drop_crc$_DFF_PP0_", "u_ingress.end_crc_bad$_DFF_P_"]
reason = "DROP_CRC and its core copy, new sinks on the gate outputs that clock drop_corrected and copy_drop_corrected (g_register_gate[4] and g_copy_gate[4]), each right after its sibling in scan chain 0; the packet end record's CRC test, a new sink on end_long's clock leaf and after it in its scan chain"

# Limits of an ECO
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 200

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

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "address bits 1:0 are ignored (aligned 32-bit accesses only), and bits 31:24 of a write reach only WEIGHT_A's byte for stream 3, which is not built with three streams"

# Back-channel crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_back_channel.write_gray", "u_back_channel.read_gray", "u_back_channel.crc_error_gray", "u_back_channel.drop_gray", "u_back_channel.clear_request", "u_back_channel.clear_acknowledge"]
reason = "Gray-coded FIFO pointers and back-channel counters, and the toggle and its acknowledge that clear the FIFO's write side after a core reset, each bit into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_back_channel.g_entry[*].word"]
reason = "command FIFO words, read only once the write pointer that covers them has passed its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_bc_fifo_reset.stage1", "u_bc_reset.stage1"]
reason = "the core reset is sampled by a reset synchronizer in core_clk, and in bc_clk for the FIFO write side and the receiver, which assert and release it on a clock edge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["cfg_rst_n"]
to = ["u_cfg_reset.stage1"]
reason = "the cfg reset is sampled by its reset synchronizer, which asserts and releases it on a cfg_clk edge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["bc_rst_n"]
to = ["u_bc_reset.stage1", "u_back_channel.u_bc_reset_sync.stage1"]
reason = "the back-channel reset is sampled by its reset synchronizer, which asserts and releases it on a bc_clk edge, and reaches the core side of the command FIFO only through a two-stage synchronizer that starts the flush"

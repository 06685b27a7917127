Crossings, clock balance and the read capture registers
=======================================================

Correction (run record 19): overflow figures in this record were counted as
the sum of usage less capacity over the congestion report, where items under
capacity cancelled the rest. They are lower bounds of the router's own count.

These runs follow run record 14 on the same netlist (RTL with run record
12's fixes, 42,195 cells), each from synthesis to global route and its
repair in build/packetizer on 8 threads, except run H (a scratch copy with
a wider middle channel, 6 threads).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route: setup (ns), overflow
     - After repair: setup (ns), overflow
   * - D
     - rows back in the horizontal channels, capped at 20%
     - -1.156, 2,624
     - -1.672, 4,229
   * - E
     - wire-only horizontal channels again, west channel cap 35%, global
       route keeps a tenth of met3 and met4
     - -1.458, 96
     - +0.021, 638
   * - F
     - as E, soft blockages 60 um deep at the mouths and 25 um around the
       crossings, a tenth kept on met2 to met4
     - -0.719, 74
     - -0.999, 75
   * - G (flow 12fa0a1)
     - as F, the cfg_clk tree delayed at its root to meet core_clk
     - -0.409, 54
     - -0.068, 72
   * - G0 (flow 12fa0a1)
     - as G, nothing kept back on met2 to met4
     - -0.139, 78
     - +0.044, 78
   * - H
     - as G with the middle channel 66 um (scratch copy)
     - -0.711, none
     - -0.183, 231
   * - I
     - as G0, the read capture registers moved to the east column
     - -1.055, none
     - -0.357, 2
   * - J
     - as I, the cfg_clk chain in front of every first-level buffer
     - -0.757, 1
     - +0.025, 1
   * - K
     - as J, a fresh global route of the repaired layout where repair left
       overflow (flow at the commit of this record)
     - -0.757, 1
     - +0.025, 1; fresh route -0.100, none

Run D showed that rows in the horizontal channels cost more tracks than
they give: 2,767 tracks of horizontal overflow in the channel between rows 1
and 2 over the east column of macros. The channels stay wire-only.

Run F's worst path after repair was a read of a core-side count by the
register file, -0.999 ns:

.. code-block:: text

   u_back_channel.u_crc_error_sync.stage2[15] (core_clk, tree 3.859 ns)
     -> 16 XOR stages of the Gray decode -> read mux
     -> u_register_file.read_data[2] (cfg_clk, tree 1.330 ns)       -0.999

The two clocks are in phase at the pins, but the tree builder built the
cfg_clk tree (111 registers, 1.28 ns mean arrival at the slow corner) apart
from the core_clk tree (8,590 registers, 3.29 ns), so every core-to-cfg
path lost 2 ns. The clock tree stage now adds clock buffers at the cfg_clk
root until the mean arrivals agree within 0.15 ns: 12 buffers, 0.078 ns
apart in run G, where the path went away and setup after repair came to
-0.068 ns.

The overflow left in runs F, G and G0 sits in the gcells at the crossings
of the middle channel with the channels between rows, just below the top
edges of rows 0 and 1 and at the bottom edge of row 2. A fresh global route
of run G's repaired layout without the met2 to met4 reserve had none, but
the route stage's own global route of run G0 read 78 tracks, with a
capacity of 17 to 18 in those gcells against 22 in run G. More congestion
iterations (200) left 76 to 87.

At run G's upper crossing 181 nets cross with a pin in the middle channel.
34 of them are the SRAMs' read data of bank 1 running down into the middle
channel, where global placement had put 25 of bank 1's 64 capture
registers and 23 of its 64 row-end registers (10 and 10 of bank 2's). Their
data then crossed the junction a second time on its way east. The
placement stage now moves any capture or row-end register that lands west
of the east column to the east column's west edge, level with its bank's
top edge (68 registers in run I), before legalization.

Run I's global route had no overflow, and its repair left 2 tracks. Its
clock tree stage, however, reported 16 buffers at the cfg_clk root with the
mean arrivals still 1.889 ns apart. In this tree the cfg_clk port drives
eight first-level buffers directly, and the balancing step had put its
chain in front of the first of them only, so one branch of cfg_clk ran
about 2 ns late: -1.85 ns of hold and -1.055 ns of setup at global route.
The chain now takes every load of the port net at its first buffer (run J).

Run J's clock tree stage put 10 buffers at the cfg_clk root, with the mean
arrivals 0.082 ns apart, and its repair met setup (+0.025 ns) but left one
track of overflow in one gcell of the east column (capacity 14, usage 15
at 1,525, 821 um). The route stage's rounds after repair reroute only the
nets that repair touched. Run K adds a global route of the whole repaired
layout where they leave overflow: none, with setup -0.100 ns on its routes,
so the gate to detailed routing passed at its defaults (no overflow, setup
at least -0.25 ns). Detailed routing then took 1 min 51 s and ended with 31
router markers: 24 between the straps over the SRAMs' VPWR columns and the
macros' met4 obstructions within 4 um of their top and bottom edges, and 7
on met3 and met4 beside the east SRAMs' top-edge pins.

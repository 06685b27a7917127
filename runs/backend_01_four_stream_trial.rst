Back end on the four-stream trial placement
===========================================

These runs took the stitched placement of the first full RTL (STREAMS = 4,
46,641 cells, the trial layout of record 05) through the clock tree, routing,
ECO and finish stages, to try the back-end scripts on the real design before
the three-stream build existed. The scripts ran as copies in a scratch folder,
with the changes named below. The layout is not the one being built now, so
its figures decide flow settings, not sign-off.

Global route against the SRAM abstract
--------------------------------------

With the kit's obstructions the global route after the clock tree overflowed
by 82,242 tracks (a lower bound, since the report lists 20,000 gcells):

.. code-block:: text

   [WARNING GRT-9012] 30% of the die asks for more than detailed routing can fill,
   up to 392% near (800.4, 993.6) um.

.. list-table::
   :header-rows: 1

   * - Region
     - Overflow (tracks)
   * - over the SRAMs
     - 19,796
   * - inner channels (mostly horizontal)
     - 27,765
   * - middle channel (mostly vertical)
     - 12,216
   * - south, north, west, east
     - 22,465

The SRAM abstract blocks met1 to met4 over 97% of each macro, and the macros
cover 71% of the core, so every crossing has to find a 39 um channel. The
macro's GDS holds met3 over 14% and met4 over 7% of its area, once each shape
is grown by 0.5 um. A copy of the abstract with met3 and met4 obstructions
taken from those grown GDS shapes (met1 and met2 unchanged) brought the same
layout to 3,243 tracks, and to 1,995 with the met3 and met4 adjustments at
0.1 in place of 0.15. Detailed routing then ended with 47 markers, all at the
copied obstructions beside the macro pins, which the kit's strips there avoid.
Opening the macros is a choice for the SRAM views and the floorplan, and the
front stages have since cut the channel congestion by density caps instead.

The lockup latch between cfg_clk and bc_clk
-------------------------------------------

In func mode the only setup miss after the clock tree was a scan path:

.. code-block:: text

   Startpoint: scan_lockup_0_0 (negative level-sensitive latch clocked by cfg_clk)
   Endpoint: u_bc_fifo_reset.stage1$_DFF_PN0_ (rising edge-triggered flip-flop clocked by bc_clk)
   -2.171   slack (VIOLATED)

The func constraints bound the paths between core_clk and bc_clk, but not
those between cfg_clk and bc_clk, and chain 0 changes from cfg_clk to bc_clk
through this latch. Sign-off times the path in func too, since the SCD check
does not depend on scan_en. A trial copy of the func SDC with the same bound
in both directions between cfg_clk and bc_clk took the worst setup slack to
+0.352 ns after the tree. The constraints need that bound.

Sign-off of the trial layout
----------------------------

The second column is the first routed trial; the third followed a tree built
to 200 ps of sink slew at the slow corner, repair at global route keeping a
fifth of the slew and load limits, and slew and load repair in the routed ECO.
Both used the opened abstract and the trial SDC.

.. list-table::
   :header-rows: 1

   * - Figure
     - First
     - Second
   * - largest clock sink slew at the tree, slow (ps)
     - 201
     - 168
   * - sign-off setup / hold slack (ns)
     - +0.250 / +0.093
     - +0.414 / +0.087
   * - sign-off worst clock pin slew at typical (ps)
     - 179 (27 pins over 150)
     - 146
   * - limit misses after the routed ECO, flow
     - 73
     - 0
   * - sign-off slew misses over 0.75 ns, slow
     - 107
     - 18 (0.887 ns)
   * - antenna nets, flow / sign-off
     - not run
     - 8 / 15

The flow's antenna check reads smaller ratios than sign-off's on long met4
wires: on the net into ``addr1[2]`` of one SRAM the flow gave a met4 side
ratio of 1,561 and sign-off 12,871, against 3,843 allowed. The flow's
figure is therefore no proof, and a routed layout needs sign-off's antenna
check.

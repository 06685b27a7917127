Routed base on the new floorplan and its sign-off
================================================

This is run K of run record 15 carried to GDS and signed off: the flow at
commit 4c6c43c, RTL with the fixes of run record 12, 8 threads. It is the
first routed layout whose gate to detailed routing passed at the defaults
(no global-route overflow, setup at least -0.25 ns at global route).

Correction (run record 19): the route stage then counted overflow as the sum
of usage less capacity over the congestion report, in which items under
capacity cancelled the rest. Counted as the router does, the fresh global
route of this layout had 10 tracks of overflow on 9 edges (three in the
gcell row along the south edge under the AXI and tunnel pins, the rest in
the east column), so the gate at its defaults should have stopped it. The
figures below stand as measured, on a layout that was routed past that
gate.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at ss (ns)
     - Hold WNS at ff (ns)
     - Other
   * - placement, after repair
     - +0.381 (-1.911 before)
     - +0.203
     - overflow 43 tracks; 68 read capture registers moved east
   * - clock trees
     - +0.021
     - +0.101
     - 10 buffers at the cfg_clk root, mean arrivals 0.082 ns apart
   * - global route, after repair
     - +0.025
     - +0.439 (ss)
     - overflow 1 track
   * - fresh global route
     - -0.100
     - 
     - recorded as no overflow; 10 tracks by the corrected count
   * - detailed route
     - -0.154 (the flow's extraction)
     - +0.087
     - 31 router markers, 1 min 51 s
   * - routed ECO, three rounds
     - -0.799 (the flow's extraction)
     - +0.102
     - 31 markers; 107 antenna violations by the router's own check

The routed ECO stage's rounds of antenna repair made setup worse at each
round (-0.154, -0.606, -0.799 ns in the flow's own figures).

Sign-off
--------

``signoff run signoff/packetizer.toml -j 8 --record`` on this layout:
SIGNOFF FAIL, 22 checks passed, failed: routing, lvs, clocks, record; open: antenna, drc, slack, electrical. The lvs and record items failed only on stale rows of the open list (LVS is clean, the record was written), and the routing item on a stale row for the grid short; those rows are removed and the clock slew is listed, so the next run of this layout reads SIGNOFF OPEN.

.. code-block:: text

   FAIL  slack        setup/func/ss_100C_1v60: -0.36647 ns, g_stream[1].u_stream_buffer
                      .g_slot[8].word_stored[63] to u_stream_mux.fetch_word[63];
                      2 of 18565 endpoints miss, by 0.4951 ns in all (hold met)
   FAIL  electrical   capacitance: 190 pins over, worst g_stream[1]...u_sram_high.u_macro
                      /dout1[2] 114.4 fF (at most 27.56); slew: 93 pins over at ss,
                      worst load_slew29508/A 1.746 ns (at most 0.75)
   FAIL  antenna      110 nets, _00099_ on met1 at rebuffer156/A (side ratio 1700.26,
                      at most 400)
   FAIL  clocks       slew at tt: 170.89 ps (at most 150), u_ingress.stage_valid/CLK;
                      3 of 9050 pins over
   FAIL  routing      met3 spacing 8 and met4 spacing 3, beside the top-edge pins of
                      the east SRAMs of rows 0 and 1
   PASS  grid, ir, lvs, equiv, rtl, gatesim, bench, coverage, mutants, crossings,
         structure, placement, power, corners, macros, sdc, constrained, exceptions
   FAIL  drc          m4.2 2 at (1,400.30, 932.87) and (1,300.53, 470.48) um; npc.2 16

What changed against run 11
---------------------------

The met4 short between VGND and VPWR at the west SRAMs' vccd1 columns is
gone: the grid now keeps its core straps 3 um from every supply column, and
the hand-off views' check found no overlap of the two nets' pins. LVS is
clean. The channels no longer overflow; the 10 tracks left are in the east
column and along the south edge.

Causes of what is left
----------------------

- npc.2: each of the 16 markers sits at the left edge of an ``and2_0``
  that abuts an ``o21ai``, ``buf_1`` or ``clkbuf_1`` (found in run record
  19; this record first put them beside tie cells).

- Capacitance and slew: the horizontal channels hold no rows, so each SRAM
  read-data net runs from the macro's top edge to the capture register at
  the east column's west edge unbuffered, up to about 1.3 mm (review
  finding F-1). The 93 slew pins are the far ends of other such long nets.
  The fix is a strip of rows along the read edge of each macro for the
  capture registers and drivers, which costs about a tenth of the channel's
  tracks; it was not run.
- Setup: the two endpoints are the stream mux's fetch register, fed from a
  read-ahead slot, after the routed ECO's rounds lost 0.65 ns against the
  detailed route.
- Antenna: long met1 wires along the wire-only channels. The route stage's
  own antenna check reads side ratios about four times lower than sign-off's
  on these pins. Taking half of met1 from the channels in global routing
  (a scratch run) pushed the buses to met3 but left 489 tracks of overflow
  and -0.266 ns, so it was not kept.
- Clock slew: the ingress's registers in the west channel sit at the end
  of a core_clk branch that crosses the array.
- Routing markers: beside the top-edge read pins of the east SRAMs, where
  the read buses leave on met3 and met4.

The ECO room check on this layout (``checks/eco_room.tcl``, SPEF of the
hand-off views): ingress commit 1.956 ns and ingress control register
5.419 ns of setup slack pass; the grant loop reads -0.120 ns and the three
density items 99.4 to 100% (mean 73.8 to 93.5%), against 1.5 ns and 60%.

Figures written by ``--record`` to runs/signoff.csv: setup -0.366 ns, hold
+0.085 ns, 577,720 um2 of cells, 42,189 synthesized cells, 102.43 mW,
3.35 m of wire, die 2,817,300 um2 (the frozen outline). The run took
30 minutes on 8 threads.

Second sign-off run
-------------------

The same layout was signed off again at commit 6495d08, whose flow and open
list differ from 4c6c43c's but whose RTL, netlist, DEF and GDS are run 16's
(``signoff run signoff/packetizer.toml -j 4``, 44 minutes, not recorded with
``--record``). With the stale rows gone it read:

.. code-block:: text

   SIGNOFF OPEN packetizer (not signed off): 24 passed; open: routing, antenna,
   drc, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults
   figures: setup_slack_ns=-0.36647 hold_slack_ns=0.084681 synth_cells=42189
   cell_area_um2=5.7772e+05 wire_length_um=3.3523e+06 power_mw=102.43

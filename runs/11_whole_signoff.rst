First whole sign-off run
========================

The layout came from ``make gds`` in the working tree at commit caebdd2, with
the route stage's gate widened (``MOST_OVERFLOW=10000 LEAST_SETUP_SLACK=-5``).
Global routing ended with 3,965 tracks of overflow and -1.449 ns on the AXI
read path, so the default gate stopped the stage; we widened it to get a
first routed database and a whole sign-off run, not because the layout was
closed. The routed ECO stage ended at -0.312 ns (slow corner, flow's own
extraction) with 61 router markers and 35 antenna nets.

``signoff run signoff/packetizer.toml -j 8`` took 33 minutes and ended in
SIGNOFF FAIL, with 21 checks passed:

.. code-block:: text

   FAIL  structure    constant_output: axi_bresp[0], axi_rresp[0]; unread_input: 13
   FAIL  crossings    unlisted/func: 1273 crossings with no [[crossing]] entry
   FAIL  antenna      37 nets break an antenna rule: axi_wstrb[2] on met3 (ratio 3230.99, at most 400.00) ...
   FAIL  electrical   slew/func/ss_100C_1v60: 96 pins over; worst rebuffer22591/A 1.748 ns (at most 0.75)
   FAIL  slack        setup/func/ss_100C_1v60: -0.10072 ns, g_lane[1].u_framer.list_read[1] to u_stream_mux.fetch_word[75]
   FAIL  routing      Metal_Spacing met3: 17, met4: 35; shorts: VGND to VPWR on met4 at 71.880 72.860 um
   FAIL  lvs          shorts: VPWR [ANTENNA_1/VPB (313.72, 1434.80)] with VGND [ANTENNA_1/VNB]
   FAIL  drc          m4.2: 19 at y = 1402.09 (the top edge of row 2's SRAMs); npc.2: 6
   ERROR record       runs/signoff.csv has no row for packetizer

The checks that passed include bench, coverage, mutants, gatesim, equiv,
rtl, size, placement, macros, grid, clocks, sdc, constrained, exceptions,
corners, parasitics, power (102.3 mW), ir and goals (``link_payload_mbps``
5,898, ``ingress_mbps`` 5,120).

Causes and what followed:

- structure and crossings were gaps in the sign-off configuration. The
  response bits that are always 0 and the ignored address and data bits are
  now listed with their reasons, the back-channel crossings and resets have
  entries, and ``cfg_clk`` is declared related to ``core_clk``. Both checks
  passed on the same layout afterwards (``--only crossings,structure``).
- the slew misses sat on the ``scan_en`` buffer tree, which the flow's
  repair skipped because both modes hold ``scan_en`` constant. The route
  and ECO stages now repair with the test inputs freed (commit 6216470).
- the met3 and met4 spacing faults and the m4.2 markers lie along the SRAMs'
  top and bottom edges, where vias onto the met4 pins came too close to the
  macros' obstruction strips, and where the core grid's VGND straps run up to
  the pin columns. A met3 blockage over that band (commit 5628c90) made the
  router short into it and was taken out again (commit 4be889a); these
  markers are open, and their cause lies in the power grid.
- the setup miss is the framer's list read into the stream mux, the path the
  placement records flagged. Setup margins of 0.3 and 0.15 ns in the clock
  tree and global-route repair (commit 9d3fe64) raised overflow and router
  markers and were taken out again (commit 94c3387); the path is open.
- the power short and the LVS short come from the same place near the core
  corner and an antenna diode on the north edge; they are open.
- ``record`` needs a run with ``--record``, which we make only on a layout
  that passes.

The static IR drop was 0.766% of the supply (13.8 mV), inside the block's 2%
share (``checks/ir_share.py``). The reset check passed. The ECO room check
(``checks/eco_room.tcl``) failed on the same layout: grant-loop setup slack
0.025 ns against 1.5 ns, ingress commit 0.489 ns, and local density up to
99.8% near the scheduler against 60%, because the east column holds 76.8%
cell density.

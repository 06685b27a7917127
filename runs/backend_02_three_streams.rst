Back end on the three-stream layout
===================================

These runs took the three-stream design from synthesis to GDS and hand-off
views with ``make backend``, each in a clean clone of the repository at the
commit named, so that work in progress in the shared tree stayed out. The
clone's sign-off ran ``--only slack,electrical,clocks,antenna,routing``.
Run 1 built the RTL of commit 31274e3; runs 2 and 3 took the reworked
scheduler and the constraints that bound the cfg_clk to bc_clk lockup path.

Run 1 (flow a587e6d)
--------------------

The clock tree put the registers of core_clk 3.12 to 3.25 ns from the port,
with 131 ps of skew and 160 ps of largest sink slew at the slow corner. The
one miss was the lockup path of record backend 01, -2.757 ns, which the
constraints did not bound yet. Global routing with the split capacity cuts
(0.45 on met1 down to 0.15 on met4) overflowed by 11,807 tracks, mostly
horizontal in the channels between the rows, and the detours cost 1.3 ns at
the ingress clock gates:

.. code-block:: text

   u_ingress.stage[33]$_DFF_P_  ->  u_ingress.u_skid0_gate.u_cell   -1.314 (VIOLATED)
   2   0.549   2.275   1.626   7.552 ^ _35486_/Y (sky130_fd_sc_hd__inv_4)

With a fifth of each layer cut, as the placement estimate does, the overflow
was 2,957 tracks and only the lockup path missed. The run went on to
detailed routing with the gate's bounds widened (``LEAST_SETUP_SLACK=-3
MOST_OVERFLOW=4000``), for the lockup path's cause lay in the constraints and
the router counted only 41 gcell edges short of free tracks. Detailed routing
left 61 markers, which no ECO round cleared. Sign-off then found:

.. code-block:: text

   FAIL  clocks   slew/func/tt_025C_1v80: 302.57 ps (at most 150), u_stream_mux.fetch_word[125]$_DFF_P_/CLK; 53 of 9000 pins over
   FAIL  electrical   slew/func/ss_100C_1v60: 2 pins over; worst g_stream[1].u_stream_buffer.u_sram_high.u_macro/clk1 0.8519 ns
   FAIL  routing  shorts: 1 shorts: VGND to VPWR on met4 at 71.880 72.860 um

Both clock findings came from the SRAM clock buffers. The one for a pin on a
macro's top edge was placed at the bottom edge, 416 um from its pin, and the
nearest register on the free tree lay up to 590 um from the buffer, whose
leaf then carried 0.14 pF of wire. The buffers now sit on the edge nearest
their pin and hang on the nearest register or clock gate of the tree (193 um
at most).

Run 2 (flow caebdd2)
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - func_slow setup WNS (ns)
     - func_fast hold WNS (ns)
     - Overflow (tracks)
     - Router markers
     - Antenna nets (flow)
   * - clock tree
     - +0.424
     - +0.100
     -
     -
     -
   * - global route, repaired
     - -0.175
     - +0.096
     - 3,965
     -
     -
   * - detailed route
     - -0.341
     - +0.065
     -
     - 61
     - 436
   * - routed ECO, 3 rounds
     - -0.312
     - +0.064
     -
     - 61
     - 35

Run 2 kept ``MOST_OVERFLOW=4000``. Sign-off:

.. code-block:: text

   PASS  clocks       19 of 19 items passed
   FAIL  slack        setup/func/ss_100C_1v60: -0.10072 ns, g_lane[1].u_framer.list_read[1]$_DFFE_PP0P_/Q to u_stream_mux.fetch_word[75]$_DFF_P_/D; 1 of 18594 endpoints miss
   FAIL  electrical   slew/func/ss_100C_1v60: 96 pins over; worst rebuffer22591/A 1.748 ns (at most 0.75)
   FAIL  antenna      37 nets break an antenna rule
   FAIL  routing      rules/Metal_Spacing/met3: 17, rules/Metal_Spacing/met4: 35, shorts: 1 (VGND to VPWR on met4 at 71.880 72.860 um)

The 96 slew misses are all on the scan_en tree. Both modes hold scan_en and
test_mode constant, so the flow's timer left their nets out of its slew
check, and its count was 0 against 96 with the case analysis lifted. Repair
of slew and load now runs with the two ports freed.

The setup miss lost 0.6 ns from the clock tree to global route and 0.17 ns
more to detailed routing. The repair after the tree now keeps 0.3 ns in hand
and the one at global route 0.15 ns.

Antenna repair with a margin of 75 left 35 nets after the ECO, where a margin
of 30 had left 8 in run 1, so the margin is back at 30. Sign-off counted 13
nets in run 1 and 37 here.

The met3 markers lie where a via onto a met4 pin on a macro's top or bottom
edge lands its met3 between the edge and the macro's met3 obstruction strip,
0.62 um inside the edge. The route stage now blocks met3 over that band.

Run 3 (flow 5628c90)
--------------------

With 0.3 ns of setup margin after the tree and 0.15 ns at global route, the
worst setup slack at global route rose from -0.175 to +0.100 ns, but the
repairs added cells to the channels and the overflow rose from 3,965 to
4,436 tracks, past the bound of 4,000. The run went on with
``MOST_OVERFLOW=5000``. Detailed routing did not converge: its marker count
fell from 410 to about 220 over 23 rounds and stopped at 222, against 61 in
run 2. The routed ECO left 106 markers, 25 antenna nets and -0.147 ns of
setup slack (flow), and the hand-off views refused to extract:

.. code-block:: text

   [ERROR RCX-0577] 12 faults of the layout; no parasitics are kept.

The met3 band blockage along the SRAM edges did not keep the vias out. The
router shorted its wires to the blockage at the same pins instead:

.. code-block:: text

   violation type: Short
      srcs: net:net19533 obstruction:
      bbox = (147.2550, 529.6950) - (147.6350, 530.0150) on Layer met3

The blockage is gone again (commit 4be889a), and the margins stay. A whole
sign-off of this layout was started and stopped after its first checks, to
leave the machine to run 4; record 11 has the whole run of the same flow at
commit caebdd2.

Findings for the power grid
---------------------------

Two kinds of marker come from the grid, not from routing, and stay until
the grid changes:

* The core grid's met4 VGND strap at x = 71.3 um (offset 13.8 um plus one
  pitch of 50.6 um from the core's edge) runs in each channel to 0.6 um from
  the macros of the west column, and the VPWR strap over each macro's vccd1
  column (71.66 to 73.40 um) runs 2 um past the macro edges. They overlap at
  the bottom of row 0 (VGND to VPWR on met4 at 71.880 72.860 um).
* The met4 spacing markers pair a core VGND strap with a wire leaving a met4
  pin on a macro edge at the same x (such as VGND and _00034_ at 222.315
  1402.095 um): the straps run up to the macro edges across the pin columns.

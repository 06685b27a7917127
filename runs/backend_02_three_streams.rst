Back end on the three-stream layout
===================================

.. image:: backend_02_routed.png


These runs took the three-stream design from synthesis to GDS and hand-off
views with ``make backend``, each in a clean clone of the repository at the
commit named, so that work in progress in the shared tree stayed out. The
clone's sign-off ran ``--only slack,electrical,clocks,antenna,routing``.
Run 1 built the RTL of commit 31274e3; runs 2 to 4 took the reworked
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

Run 4 (flow 4be889a)
--------------------

The same clock tree as run 3, routed without the band blockage. The gate
stopped the route stage first at -1.530 ns: the antenna repair after the
timing repair had rerouted the enable of the ingress stage gate, a net of
0.647 pF from the register file, which then took 0.946 ns of wire alone. The
run went on with ``LEAST_SETUP_SLACK=-2 MOST_OVERFLOW=5000``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
     - Run 4
   * - overflow after repair at global route (tracks)
     - 3,965
     - 4,436
     - 3,808
   * - router markers after detailed route
     - 61
     - 222
     - 63
   * - func_slow setup WNS after detailed route (ns, flow)
     - -0.341
     - -0.195
     - -0.541
   * - router markers after the ECO rounds
     - 61
     - 106
     - 80 (63, 66, 79, 80)
   * - func_slow setup WNS after the ECO rounds (ns, flow)
     - -0.312
     - -0.147
     - -0.555
   * - antenna nets after the ECO rounds (flow)
     - 35
     - 25
     - 22

Sign-off of run 4:

.. code-block:: text

   PASS  clocks       19 of 19 items passed
   OPEN  slack        setup/func/ss_100C_1v60: -0.18988 ns, g_lane[1].u_framer.list_read[0]$_DFFE_PP0P_/Q to g_stream[2].u_stream_buffer.head_ready$_DFF_PP0_/D; 6 of 18588 endpoints miss
   OPEN  electrical   slew/func/ss_100C_1v60: 1 pins over; worst load_slew53632/A 2.34 ns (at most 0.75)
   OPEN  antenna      27 nets break an antenna rule
   OPEN  routing      Metal_Spacing met3 11, met4 44; Short met1 1, met2 9, met3 7, met4 3; shorts: 15

The scan_en tree now meets its slew limit (96 pins over in run 2, none
here). The shorts lie at the south-east corner of the array (x 1,459 to
1,488 um, y 21 to 74 um), where the south channel meets the east column and
global routing had its worst gcells. Sign-off read the setup slack 0.37 ns
better than the flow's extraction (-0.190 against -0.555 ns); in run 2 the
gap was 0.21 ns.

The setup margins brought no steady gain in routed slack and added cells to
the channels, so they are gone (commit 94c3387). Each ECO round on run 4
added router markers, so a round that raises the count is now the last
(commit 3000d19). Between runs of nearly the same flow the routed slack moved
by 0.4 ns and the markers by a factor of three: the channels and the east
column are at the edge of what the router can close, and the long wires that
cross them (0.5 to 0.65 pF on clock-gate enables and on the scan_en tree)
decide the slack. The floorplan and the cell density of the east column are
the lever, not further settings of the back end.

Findings for the power grid
---------------------------

Two kinds of marker come from the grid, not from routing, and stay until
the grid changes. The LVS short of record 11 at the diode ANTENNA_1 is most
likely the first of these: with VPWR and VGND joined anywhere, the extractor
names some device on the merged net.

* The core grid's met4 VGND strap at x = 71.3 um (offset 13.8 um plus one
  pitch of 50.6 um from the core's edge) runs in each channel to 0.6 um from
  the macros of the west column, and the VPWR strap over each macro's vccd1
  column (71.66 to 73.40 um) runs 2 um past the macro edges. They overlap at
  the bottom of row 0 (VGND to VPWR on met4 at 71.880 72.860 um).
* The met4 spacing markers pair a core VGND strap with a wire leaving a met4
  pin on a macro edge at the same x (such as VGND and _00034_ at 222.315
  1402.095 um): the straps run up to the macro edges across the pin columns.

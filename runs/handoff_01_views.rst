Hand-off views
==============

We built the hand-off views with ``make handoff THREADS=4`` from a copy of
the base's final database, the layout of run 3 in the record "Back end on the
three-stream layout" (flow 5628c90, routed ECO at -0.147 ns with 106 router
markers). That layout is not the one to deliver, so this record is about the
views and their checks, not about the figures in them. The final DEF and GDS
were kept out of make's rebuilding with ``-o``.

Extraction refused the layout
-----------------------------

The first corner session stopped, as it had at the end of run 3, because
twelve nets touch the metal of another net and the extractor then keeps no
parasitics. The tool's lines are in the tool layer's log excerpts, section
"Record hand-off views". The twelve nets are router shorts that stay open in that layout. The
extraction now keeps its result despite connection faults, and the make rule
prints how many nets warned (12 at each corner here), so that a layout with
open shorts still gets its views and the count is seen.

Power pins of the LEF
---------------------

The first abstract carried 131 met4 shapes for each supply. The view check
compared them with the met4 stripes of the DEF's special nets and found 24
stripes that were no pins:

.. code-block:: text

   lef: met4 strap of VPWR at x 71.660, y 72.160 to 492.700 um is not a pin
   lef: met4 strap of VGND at x 68.260, y 72.160 to 492.700 um is not a pin

They are the straps that the power grid stage draws over each SRAM supply
column after the grid is built, four for each net in each of the three rows.
The sign-off IR analysis feeds them at the met5 crossings, so a chip mesh
that did not tap them would lose feed points over the whole array. The
abstract session now adds them to the supply pins before it writes the LEF
(143 shapes for each net). With them in, the check found the grid's known
short in six places, not one:

.. code-block:: text

   lef: VPWR and VGND pins overlap at x 71.660 to 72.100, y 72.160 to 73.560 um
   lef: VPWR and VGND pins overlap at x 71.660 to 72.100, y 491.300 to 492.700 um
   (and at y = 527.56, 946.7, 982.96 and 1,402.1 um)

Each is an end of a ``VPWR`` bridge over the west column, which runs 2 um
into the channel and meets the core's ``VGND`` strap at x = 71.3 um. The
router's check had reported the first. This is the only fault that the view
check finds on these views, so ``make handoff`` fails on it.

``checks/mesh_taps.tcl`` (``make check-mesh-taps``) then builds the assumed
chip mesh over the abstract: a test chip with the block placed 50 um in
from its corner, met5 stripes of the pitch, width and offsets of
``flow/power_sources.py``, and a macro grid that joins met5 to the block's
met4 pins. Every via onto the block must sit on a feed point of
``signoff/power_sources.toml`` and every feed point must get one:

.. list-table::
   :header-rows: 1

   * - Abstract
     - Vias onto the block, each net
     - Feed points without a via, each net
   * - first abstract, pins as in the database
     - 118
     - 28, all on the SRAM bridges, such as ``VPWR`` at (72.53, 225.0) um
   * - with the bridges as pins
     - 146
     - 0

So a chip built on the first abstract would have fed the block at 118 of
the 146 points that the IR figure assumes, with none over the SRAM array
between the channels.

Test controls in the timing views
---------------------------------

The Liberty views come from the ``func`` constraints, which hold
``scan_en`` and ``test_mode`` at 0, so those two inputs had no arc. We tried
the slow corner with the case analysis lifted and compared every arc of the
other ports with the view that keeps it:

.. list-table::
   :header-rows: 1

   * - Case analysis lifted
     - Arcs of other ports changed
     - Largest change
     - New arcs
   * - ``scan_en`` and ``test_mode``
     - 16 of 525
     - 10.14 ns (``core_rst_n`` setup to ``core_clk``)
     - setup and hold of both inputs, and combinational arcs from
       ``cfg_rst_n`` and ``test_mode`` to the AXI ready and valid outputs
   * - ``scan_en`` alone
     - 7 of 525
     - 32 ps (``axi_wstrb[1]`` hold, smaller than in ``func``)
     - setup and hold of ``scan_en``

With ``test_mode`` free the reset bypass reaches every flop, which moves the
reset arcs far from what ``func`` has. With ``scan_en`` free a few hold
requirements became smaller than the signed-off mode's, so the view would be
optimistic. Both modes of the block hold the two inputs constant, and we
kept the ``func`` views unchanged. The check accepts no arc on a port that
the ``func`` SDC holds by case analysis, and on the unread inputs and
constant outputs that the sign-off configuration lists, and prints them.

Results
-------

.. list-table::
   :header-rows: 1

   * - View
     - Session (s)
     - What the check found
   * - LEF abstract
     - 1
     - 358 signal pins equal to the DEF's in layer, shape and direction;
       143 met4 shapes for each supply cover every strap; met5 free; the six
       overlaps above
   * - SDC, func and shift
     - 2 and 2
     - three clocks each (12.5, 25.0 and 21.333 ns; 40 ns in shift),
       ``scan_en`` held at 0 and 1, no sourced file
   * - Liberty and SPEF, ss_100C_1v60
     - 16
     - every port present with its direction, 687 timing groups, every port
       with an arc but ``scan_en``, ``test_mode`` and the 15 listed unread
       or constant ports; 59,750 nets, 788.3 pF
   * - Liberty and SPEF, tt_025C_1v80
     - 16
     - the same, 708.2 pF
   * - Liberty and SPEF, ff_n40C_1v95
     - 18
     - the same, 619.9 pF
   * - netlist and GDS
     - copies
     - 358 port bits as in the DEF; one top cell, inside the die, a label
       for each of the 360 pins, every pin shape of the DEF covered on the
       pin datatype and on the drawing datatype

The corner sessions took 15 to 19 s in repeated runs on a loaded machine.
The whole target took 84 s, of which the copies and the first check took
about 30 s. With the views in place, ``make handoff`` runs its three checks
in 48 s: about 35 s for the views against the DEF (it reads the GDS's pin
shapes), 1 s for the mesh and 15 s for the Liberty views. A second revision folder made of
links to the same database (``make handoff REVISION=packetizer_trial``)
gave byte-equal LEF, SDC, Liberty and SPEF files in its own folder.
``make handoff-eco`` stops at once, since no ECO database exists:

.. code-block:: text

   make[1]: *** No rule to make target 'build/packetizer_eco2/final/packetizer.def', needed by 'build/packetizer_eco2/handoff/inputs.sha'.  Stop.

Liberty views against flat timing
---------------------------------

``make check-liberty`` puts the block into a wrapper with the same ports,
takes the clocks, loads, case analysis and port delays of the hand-off
``func`` SDC with each delay counted from the clock pin, and times every
data port twice at each corner: once with the block's Liberty view, once
flat with the block's netlist and SPEF and the block's own derates. The
first try gave the view no derate and showed its clock-to-output arcs to be
un-derated, although its checks were not:

.. code-block:: text

   lane0_data[0], ss_100C_1v60    model       flat
   arrival, late                  5.923 ns    6.212 ns  (5.916 ns without the 1.05 derate)
   arrival, early                 5.902 ns    5.607 ns  (5.902 ns without the 0.95 derate)

With a cell-delay derate of 0.95 and 1.05 on the view, as the chip sets on
its own cells, the two agree:

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest model minus flat, no derate on the view (ns)
     - Largest model minus flat, derated view (ns)
   * - ss_100C_1v60
     - +0.329 (``tun_cmd_data`` setup), +0.317 (``tun_rsp_ready`` hold)
     - -0.025 (``axi_wstrb[2]`` setup), +0.022 (its hold)
   * - tt_025C_1v80
     - not run
     - -0.017, +0.015
   * - ff_n40C_1v95
     - +0.116 (``tun_cmd_data`` setup)
     - -0.011, +0.010

The check times the derated view and passes within 30 ps at all three
corners (668 port slacks each, 15 s in all). The remaining 22 ps of hold
optimism on ``axi_wstrb[2]`` lies inside the 50 ps hold uncertainty. With
the clocks ideal at the block's pins the wrapper's slacks also show what a
chip tree that does not lead the block's pins would lose, such as -0.59 ns
of setup on ``lane0_data`` and -3.67 ns of hold on ``csi_data`` at the slow
corner.

Checks on bad inputs
--------------------

``checks/same_outline.py`` passed the base DEF against itself (360 pins:
west 75, east 87, south 196, and the two supplies inside) and failed on each
altered copy:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Made by
     - Result
   * - one pin moved along its edge
     - ``csi_data[3]`` placed at y = 466.140 in place of 463.420 um
     - exit 1, ``pin csi_data[3]: shapes met3(0.000, 463.270, 0.800, 463.570) against met3(0.000, 465.990, 0.800, 466.290)``
   * - one pin moved to another edge
     - ``lane0_data[0]`` placed at (1,000.000, 1,452.530) um
     - exit 1, ``edge east against north`` and its shapes
   * - a DEF cut inside its PINS section
     - the first 140,000 lines of the DEF
     - exit 2, ``PINS section without its END``

``checks/handoff_views.py`` failed on a copy of the views in which the LEF
had lost ``csi_valid``, the typical Liberty had lost the two timing groups
of ``csi_last``, the fast SPEF was the slow one, and the GDS had lost the
met3 drawing shapes at ``csi_data[3]``:

.. code-block:: text

   handoff_views: lef: pin csi_valid of the DEF is missing
   handoff_views: liberty tt_025C_1v80: port csi_last has no timing arc
   handoff_views: spef: total capacitance does not rise from the fast to the slow corner's rules: max 788.3 pF, nom 708.2 pF, min 788.3 pF
   handoff_views: gds: pin csi_data[3] is not covered on met3 datatype 20
   handoff_views: FAIL, 10 faults in build/bad/handoff

The mesh check failed on the first abstract, as the table above shows
(``mesh_taps: FAIL, the mesh does not tap the block where the IR analysis
feeds it``). The same copy of the views, timed by the sessions of ``make
check-liberty``, failed at the typical corner on ``csi_last`` and
``csi_valid`` (no path in the view, whose LEF had lost ``csi_valid``) and at
the fast corner on 577 port slacks, by up to 0.24 ns, since the flat timing
read the slow SPEF:

.. code-block:: text

   liberty_vs_flat: tt_025C_1v80 csi_last max: model None, flat 8.246225
   liberty_vs_flat: FAIL, 4 port slacks differ by more than 0.03 ns or have no path on one side
   liberty_vs_flat: ff_n40C_1v95 axi_awaddr[2] max: model +9.101, flat +8.930 ns
   liberty_vs_flat: FAIL, 577 port slacks differ by more than 0.03 ns or have no path on one side

SRAM paths
----------

For the integration notes we timed the paths through the macros with the
flow's timer on the final database, the ``func`` SDC and each corner's
hand-off SPEF (``report_checks`` from the macros' ``dout`` pins and to their
address, data, mask, select and write-enable pins). The SRAM view is typical
only and derated by 10%, so these are estimates:

.. list-table::
   :header-rows: 1

   * - Path
     - ss_100C_1v60 (ns)
     - ff_n40C_1v95 (ns)
   * - read data to capture registers, setup
     - +3.07
     - +4.57
   * - into the macros, setup
     - +6.36
     - +10.13
   * - into the macros, hold
     - +0.53
     - +0.17

Integration notes against the views
-----------------------------------

The integration notes still gave the clock tree delays of run 16's views, a
``core_clk`` minimum period of 12.647 ns from a layout that missed setup,
chains of 1,128 flops from an older scan stitch and wrapper slacks of an
older layout. ``checks/integration_notes.py`` (``make check-notes``, part of
``make signoff`` since this change) reads the notes' pin tables, clock table,
minimum period and scan table and holds them to the base's hand-off LEF,
Liberty views and the stitch stage's chain file. Its first run, on run 28's
views and the notes as they stood, found 19 faults and no fault in the pin
tables (so the south table of review finding F-4 matches the LEF):

.. code-block:: text

   integration_notes: core_clk tree delay at ss_100C_1v60: 1.82 to 3.50, view 2.67 to 4.02
   integration_notes: core_clk minimum period 12.647 ns, view 12.337
   integration_notes: chain 0: 1131 flops, listed 1,128
   FAIL integration_notes: 19 faults

With the notes taken from run 28's views it passes (358 signal pins, three
clocks at three corners, eight chains). On copies made bad on purpose it
failed each time: a south span moved by 0.46 um, ``csi_ready`` listed as an
input with ``csi_keep``'s row left out, a LEF with ``lane0_data[3]`` moved
to the north edge, and a chain file that does not exist:

.. code-block:: text

   integration_notes: ``axi_araddr``, ``axi_arready``, ``axi_arvalid``: from 1,504.43, LEF 1503.97
   integration_notes: csi_ready is output in the LEF, listed in
   integration_notes: csi_keep is in the LEF but in no pin table
   integration_notes: lane0_data[3] on the north edge in met3, listed east in met3
   integration_notes: lane0_data: bit 0 is not at the lower end
   FAIL integration_notes: cannot be checked: [Errno 2] No such file or directory: '.../none.txt'

The check reads the tables and the one sentence on the minimum period. The
other figures of the notes (power, SRAM paths, wrapper slacks) are taken
from the runs they name and are not checked by it. The wrapper slacks of
the Port budgets section now come from run 28's slow-corner view (-0.05 ns
setup on ``lane0_data``, -2.96 ns hold on ``csi_data``).

Not done
--------

The ECO revision's views and the outline comparison of the two revisions
wait for its final database. The Liberty views were compared with flat
timing only at their ports, not for the clock tree paths that a chip tree
builder reads. The GDS was read for its top cell, extent
and labels only, with no DRC or LVS of the copy. The abstract's antenna
figures were not reviewed.

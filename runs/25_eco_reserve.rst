ECO reserve and the ECO edits on it (trials 25A to 25Q and 27A to 27H, run 27)
==============================================================================

On run 26's base both ECO revisions missed setup by about 0.89 ns, through
ECO 1's edit on the scheduler's grant loop, and left up to 33 slew pins on
the new nets (run records 20 and 21). The new cells stood up to 85 um from
their first places, because the rows around the scheduler, the tunnel and
the register file are nearly full. This record follows two lines of work:
room for the new cells in the base layout, and an ECO 1 edit that adds as
little as it can to the paths it touches. Every layout run here is on 8
threads, and the ECO trials ran the ECO stage alone (``make
build/packetizer_eco1/final/packetizer.def``), with the project's proof and
a partial sign-off (parasitics, slack, electrical and, where named, clocks)
on the ones that looked closed.

ECO 1's paths on run 26's base
------------------------------

Three edits were tried on run 26's base first. Each moved the worst path
and none closed it, since every new cell had to go where the full rows had
a gap:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change to the edit
     - Flow setup (ns)
     - What the run showed
   * - 25A
     - lane 1's pointer and ready masks take the forced term's two halves
       (an ``o21a`` each) rather than the term through a buffer
     - -1.015
     - 140 cells added, 16 repair buffers taken back at the limit, a start
       cell moved 11.04 um, over the limit
   * - 25B
     - the count's taps of the tunnel's win and idle nets through buffers
       beside their drivers
     - -1.037
     - the repair buffers on the grant loop went; the worst path moved to
       the forced term's mask on ``request[0]``, and a new cell landed
       184.5 um from its first place
   * - 25C
     - the tunnel's ready flag read from the base's strong inverted copy
     - -1.105
     - the start cell moved 11.04 um again

So the base needs room beside the ECO logic before the edit can gain much.

Room in the base
----------------

The specification's ECO provisions ask for at most 60% cell density within
30 um of the ECO logic. Padding every marked cell by three sites had
overflowed global routing by about 71,000 tracks (trial fp-trial3, run
record 13), since the east column runs at 82% of its rows. What an ECO
needs is less: a gap of one flop's width within reach of each register that
it changes. The placement stage now holds such a stretch free in every
30 um square that contains a register of the ECO logic (the cells that the
ECO room check groups), and the final stage gives it back to fill. The
variants:

.. list-table::
   :header-rows: 1

   * - Trial
     - Reserve
     - Route gate
     - Result
   * - 27A
     - at the middle of the square's registers, ahead of legalizing, the
       tunnel's registers included
     - failed
     - 4 tracks of overflow after the antenna repair
   * - 27B
     - as 27A without the tunnel's response store
     - failed
     - 2 tracks, and setup -0.598 ns at global route on the tunnel's input
       paths from the south pins
   * - 27C
     - ECO logic registers only, ahead of legalizing
     - failed
     - 10 tracks (19 at the first global route) around the scheduler and
       register file
   * - run 27
     - after legalizing, over the emptiest stretch of the square's rows, so
       that legalizing again gathers the free sites there (82 stretches,
       1,328 um2 of cells moved out of them)
     - passed
     - 0 tracks, setup -0.092 ns at global route, -0.286 ns after the
       routed repair; SIGNOFF PASS (below)
   * - 27E
     - as run 27, with the ``ID`` read-back registers as anchors too
     - failed
     - 2 tracks
   * - 27F
     - as 27E, with a double stretch in the ingress control register's
       square for ECO 2's two flops
     - failed
     - 2 tracks, in the north of the east column beside a stretch
   * - 27G
     - as 27F, with half stretches for the read-back registers
     - passed
     - the routed repair's third round took setup from -0.249 to
       -1.476 ns and the limits round to -2.029 ns; not taken
   * - 27H
     - run 27 with the double stretch at the ingress control register only
     - passed
     - setup -0.315 ns in the flow; sign-off FAIL on port skew
       (0.520 ns against 0.5), clock slew (151.5 ps) and 4 npc.2 markers;
       ECO 2 on it still put one flop 39.6 um out; not taken

Runs 27E to 27H changed a few stretches each, and every one changed the
global route behind it by a few tracks, in places away from the change
(27F's two tracks lay beside a stretch in the north). The route gate stays
as sensitive to the placement as records 19 and 22 found. Run 27's
stretches put the east column's row use from 81.76 to 81.79%, and the ECO
room check's mean densities went from 91.5, 83.4 and 96.3% (run 26) to
90.9, 82.1 and 91.3% (review finding I-4): the reserve is room for the
ECOs' cells, not the specification's 60%, which stays open.

ECO 1 on run 27
---------------

The ECO 1 trials on run 27, by the stage's figures and, where run, the
partial sign-off:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Flow setup
     - Sign-off
   * - 25D
     - the edit of trial 25C; a sibling at the end of its scan chain hands
       its place to the last new flop
     - -1.227
     -
   * - 25E
     - the count's masks take the wait bit and the ready flag's copy
       directly, one gate each (``o21a``, ``o31a``)
     - -0.765
     -
   * - 25G
     - the masks' ready flag through an inverter beside its flop
     - -0.884
     - -0.510 ns at 6 endpoints, 17 slew pins
   * - 25H
     - the tunnel's grant gates take over an AND or inverter driver; 30%
       slew margin on every net of the edit
     - -0.785
     - -0.456 ns at 7 endpoints, 2 slew pins, and a chain of four repair
       buffers on one at-D gate's input
   * - 25I
     - lane 0's mask after the round robin's own ask gate (``o21ai`` on its
       inverted output), the start's two ask inverters taken out
     - -0.747
     - (proof passed)
   * - 25K
     - lane 1's masks as one ``a21boi`` each; the due flag on an
       ``sdfrtp_2``; the forced term with its own due gate
     - -0.747
     - -0.442 ns at 2 endpoints, the ``ID`` gates at the read registers'
       D pins 30 to 38 um away
   * - 25M
     - the ``ID`` value changed inside the read mux: bit 0's ``a21oi`` with
       the ID term becomes a ``nand2``, bit 1's ``a22oi`` an ``a221oi``
       with it, each in its place
     - -0.313
     - +0.017 ns, 6 slew pins on the count's far gates
   * - 25N
     - 30% slew margin on the new cells' own output nets only
     - -0.331
     - -0.023 ns at 2 endpoints, no slew pin
   * - 25O
     - two inverters on the ask gate, one for the round robin's masked ask
       and one for the forced term and lane 1's masks
     - -0.304
     - +0.154 ns, 2 slew pins on a start ``o21ai_0`` that drives an at-D
       gate 32 um away
   * - 25P
     - start drivers of the edit's nets take the strongest size of the
       same width in their place (16 cells)
     - -0.307 (-0.147 through the edit)
     - setup and slew pass (their pending rows reported as stale)

Trial 25L gave the stage's setup sizing a margin of 1 ns, to cover the
placement estimates' optimism on the new cells; it resized nothing on the
``ID`` path and was dropped. Trial 25F put the masks' inverter 20 um from its
flop and let the repair buffer the flop (-0.995 ns); 25G pinned it beside
the flop. Trial 25J (the masks as ``a21boi``) made the new due flag's
flop, an ``sdfrtp_1`` 25 um from its readers, the worst start; 25K gave it
an ``sdfrtp_2``.

The edit of trial 25P is committed (commit 96ef2d1). In it, lane 0's mask
acts after the round robin's own ask gate, so the tunnel's ready flag meets
the round robin one gate later than in the base; the request flop keeps its
mask only for the credit logic's readers. The tunnel's grant gates read the
inputs of the base's AND that drove the grant (an ``and3b`` in place of an
``and2`` and an ``and2b`` in series), and the ``ID`` value changes inside
the read mux, away from the read mux's longest paths (the back channel's
Gray counts), which end at the read registers with 0.04 to 0.12 ns of flow
slack in the base.

ECO 2 on run 27
---------------

ECO 2's points were found again in ECO 1's new netlist. ECO 1 leaves no
gate at ``read_data[0]``'s D pin now, so ECO 2 replaces ECO 1's ``nand2``
in bit 0's read mux by an ``a221oi`` that takes the CONTROL term, DROP_CRC
on an INGRESS read and the ID term (commit 032ffac). The stage's figures
and the partial sign-off:

.. code-block:: text

   eco2 cells_added 11 cells_removed 1 cells_resized 1 cells_moved 2 repair_cells 2 diodes 0
   eco2 largest_displacement_um 9.66 new_cell_largest_displacement_um 59.96
   eco2 setup_ns start -0.307 eco -0.652 through_edit -0.652 (placed estimate 0.002)
   OPEN  slack    fail setup/func/ss_100C_1v60: -0.63226 ns, u_ingress.crc[5]$_DFF_PP0_/Q to
                  u_ingress.write_pointer[9]$_DFFE_PP0P_/D; 8 of 18605 endpoints miss
   OPEN  clocks   fail slew/func/tt_025C_1v80: 186.81 ps (at most 150), u_register_file.copy_drop_crc$_DFF_PP0_/CLK

ECO 2's own path is now the worst. The packet's CRC registers stand in the
west channel beside the ``csi_*`` pins, and the commit and write pointer
in the east column, 1,450 um away. ECO 2's drop puts the CRC's zero test
ahead of the commit: the test takes 1.6 ns, the wire east 2.3 ns, ECO 2's
``a21o`` 0.56 ns, and the write pointer's logic behind the commit about
6 ns. The sign-off reads this path as the flow does (-0.632 against
-0.652 ns).

ECO 2 therefore takes the specification's fallback (ECO revisions, ECO 2):
the zero test moves into the packet end record for one more flip-flop
(commit a4c26a6). The patch loads ``end_crc_bad`` with the zero test of the
CRC register's next value as the last word is taken, and the drop reads it
with ``end_long``. The edit builds the test from the CRC flops' D pins with
four ``nor4`` and a ``nand4`` beside them in the west channel, puts the
flop on ``end_mismatch``'s clock leaf in the middle channel's end record
(whose rows are at 25%), right after it in scan chain 1, and an ``and2``
with ``end_long`` beside it. The patched RTL's testbench and the project's
proof pass, and the stage reads:

.. code-block:: text

   eco2 cells_added 26 cells_removed 1 cells_resized 2 cells_moved 3 repair_cells 10 diodes 0
   eco2 largest_displacement_um 9.66 new_cell_largest_displacement_um 59.96
   eco2 setup_ns start -0.307 eco -0.307 through_edit 1.606 (placed estimate -4.910)

The ten repair buffers carry the test's one wire from the west channel to
the end record (the placed estimate is before them).

.. image:: 25_eco2_cells.png
   :alt: ECO 2's new cells (red): the CRC test, the end record flop, and the register file

The picture shows ECO 2's new cells, from left to right: the zero test
beside the CRC flops in the west channel (0 to 80 um by 1,060 to
1,160 um), the new flop and its ``and2`` in the end record in the middle
channel (740 to 800 um by 350 to 420 um), and the register file's new flops
and gates (1,520 to 1,620 um by 20 to 120 um). It was drawn by
``runs/eco_cells.py`` from the ECO 2 stage's DEF.

Run 27's one stretch in the ingress control register's square holds one
flop (11.96 um against 9.66 and 11.5 um), and ECO 1's bit 1 read mux gate,
one site wider than the gate it replaces, and a repair buffer took 4.6 um
of it (review finding I-1). Both new flops stand 38 and 44 um from their
clock gates, and their clock pins read 186.8 ps at the typical corner.
Trial 27H doubled that stretch: there ECO 1's two read mux gates took
part of it again, one flop landed 11.8 um from its gate and the other
39.6 um.

.. image:: 25_eco1_cells.png
   :alt: ECO 1's new cells (red) among the start cells around the scheduler and the tunnel

The picture shows ECO 1's new cells on run 27 around the scheduler, the
tunnel and the wait count (1,640 to 1,900 um by 90 to 480 um). It was drawn
by ``runs/eco_cells.py`` from the ECO 1 stage's DEF.

Sign-off of run 27 and its ECOs
-------------------------------

``make handoff eco1 eco2 THREADS=8`` built the three levels at commit
032ffac, and each level's whole sign-off ran with ``--record``. The base
and ECO 1 read SIGNOFF PASS, and ECO 1 with ECO 2 SIGNOFF OPEN on its drop
path and its clock slew:

.. code-block:: text

   SIGNOFF PASS packetizer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS packetizer-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   OPEN  slack    fail setup/func/ss_100C_1v60: -0.63226 ns (at least 0), u_ingress.crc[5]$_DFF_PP0_/Q
                  to u_ingress.write_pointer[9]$_DFFE_PP0P_/D; 8 of 18605 endpoints miss, by 2.648 ns in all
   OPEN  clocks   fail slew/func/tt_025C_1v80: 186.81 ps (at most 150), u_register_file.copy_drop_crc$_DFF_PP0_/CLK; 2 of 9055 pins over
   SIGNOFF OPEN packetizer-eco2 (not signed off): 28 passed; open: slack, clocks

ECO 1's equivalence item, which run 26's ECO 1 left undecided at the
command's SAT limit (a ``tool:`` row, run record 20), is proved on run 27's
ECO 1, and the row is gone from the open list.

After ECO 2's fallback (commit a4c26a6), ``make eco2 eco2-synth`` rebuilt
ECO 2 on the same ECO 1, and its whole sign-off ran again with
``--record``. Setup now passes, and the equivalence check leaves one
register of the RS encoder undecided, which ECO 2's edit does not touch:

.. code-block:: text

   ERROR equiv    error registers: 1 of 9054 registers' next states are undecided: g_lane[1].u_framer.u_encoder.remainder[84]
   OPEN  clocks   fail slew/func/tt_025C_1v80: 185.46 ps (at most 150), u_register_file.copy_drop_crc$_DFF_PP0_/CLK; 4 of 9056 pins over
   SIGNOFF FAIL packetizer-eco2 (not signed off): 28 passed; failed: equiv; open: clocks

The check alone with ``patience = 4`` left the same register undecided.
The project's proof of the routed netlist against the patched RTL ends
EQUIVALENT, so the item stands as a ``tool:`` row on the open list, and the
sign-off ran once more with it there: SIGNOFF OPEN, 28 passed, open on
the equivalence item and the clock slew. The four clock pins are
the two new flops and their two siblings on the same gate outputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26: base, ECO 1, ECO 1 and 2
     - Run 27: base, ECO 1, ECO 1 and 2
   * - setup at ss (ns)
     - +0.140, -0.890, -0.892
     - +0.163, +0.150, +0.150
   * - hold (ns)
     - +0.103 at each
     - +0.073, +0.072, +0.074
   * - slew pins over 0.75 ns
     - 0, 29, 33
     - 0, 0, 0
   * - clock slew at tt (ps)
     - 123.3, 123.3, 178.35
     - 125.2, 125.2, 185.5
   * - static IR drop
     - 0.179%
     - 0.196% (3.53 mV) at each
   * - cells added, removed, resized, moved (largest move)
     - ECO 1 113 (115 with diodes), 0, 0, 168 (9.20 um); ECO 2 11, 1, 0, 7 (9.66 um)
     - ECO 1 106, 4, 16, 36 (8.28 um); ECO 2 26, 1, 2, 3 (9.66 um)
   * - largest move of a new cell from its first place
     - 85.0 and 83.3 um
     - 60.7 and 60.0 um
   * - ECO room check: grant loop setup, densities (means)
     - 0.024 ns; 91.5, 83.4, 96.3%
     - 0.044 ns; 90.9, 82.1, 91.3%

The project's checks on run 27 pass: floorplan, scan shift (8 chains),
reset, power sources, IR share (0.196% against the project's 2%), hand-off
views, mesh taps (111 and 114) and Liberty against flat timing (668 port
slacks within 30 ps at each corner), ``make check-eco1``, ``make
check-eco2`` (3 new flops, chains of 1,131 to 1,136), ``make
check-same-outline``, and the ECO revision's views. The ECO room check
fails, as above. ``make signoff THREADS=8`` from a clean checkout of commit
d81f8df, before ECO 2's fallback, rebuilt run 27 to the same layout and
read SIGNOFF PASS for the base and for ECO 1, and SIGNOFF OPEN for ECO 1
with ECO 2 on its slack and clocks, as the runs above (the lock check not
applicable beside the clone). The target failed on the ECO room check alone,
in 48 minutes. ECO 2's fallback came after that run and was not rebuilt
from a clean checkout.

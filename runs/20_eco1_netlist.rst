ECO 1 as a netlist edit
=======================

Run 17 laid ECO 1 into the routed base from a whole resynthesis and needed
about 3,569 cells. Here the edit is made on the routed netlist of run 16
itself, with cells added only where the patch changes what a register or the
tunnel sees. The edit is ``eco/eco1_edit.tcl``, written by
``eco/eco1_edit.py`` from the start netlist (commit 43cf52c).

Where the patch acts
--------------------

We first looked for nets of the start netlist that carry lane 0's outcome
(``winner0``, ``refill0``, ``grant0`` and the tunnel's credit win), by
simulating the start netlist and the base RTL from the same random register
and input values (1,024 to 2,048 states) and comparing every net with the
RTL signals. Such nets exist, up to twelve copies each, but they are not a
cut. Synthesis merged the lane 0 arbitration into its readers, so 1,423 nets
downstream of ``request[0]`` reach the credit, grant header, booking and
pointer registers without passing any net that equals a lane 0 outcome. A
substitution at those nets alone would leave most readers on the old
function.

The cut taken instead uses the register boundary, where every value needed
is known:

.. list-table::
   :header-rows: 1

   * - While the tunnel is forced
     - Edit
     - Cells
   * - lane 0 asks for nothing, so the base logic charges and refills no
       credit for lane 0 and grants no stream there
     - every reader of ``request[0]`` sees it cleared while the tunnel is due
       and ready (the forced term itself is rebuilt from the registers)
     - 4
   * - lane 1 decides as after lane 0's tunnel grant
     - the scheduler's readers of ``tunnel_ready[1]`` and of the four
       ``pointer`` bits see 0 (no tunnel on lane 1, search from stream 0, and
       the pointer's hold path gives stream 0)
     - 5
   * - lane 0's grant registers take the tunnel's segment
     - a gate at the D pin of ``segment_granted[0]``, ``granted_header``
       bits 0 to 31 and ``granted_slot`` bits 0 to 3, from the tunnel's
       ``number``, ``grant_pointer`` and count nets or constants
     - 37
   * - lane 0's booking behind the tunnel's segment
     - a mux at the D pin of ``booked[0]`` bits 0 to 7 and ``request[0]``,
       from the start's own per-source sums and comparisons (one bit of the
       late sum is rebuilt with an XOR)
     - 19
   * - the tunnel counts a lane 0 grant
     - its 20 reader pins of the four grant nets that lead only to tunnel
       registers
     - 4
   * - wait count
     - three scan flops on the clock leaf of ``booked[0]``, after it in
       chain 1, and their next state
     - 3 + 9
   * - ``ID`` low byte 0x02
     - two gates at the D pins of ``read_data[0]`` and ``read_data[1]``
       with the start's ``read_word == 0`` decode
     - 2
   * - total
     -
     - 83

The killed lane 0 is what makes the cut small. Every net of the start then
keeps its base function of a state in which lane 0 did not ask, which agrees
with the patched behaviour for the credits, the streams and lane 1, and only
the readers that must see the tunnel's grant are changed.

Checks
------

The same random-state simulation compared every register's next state of
the edited netlist with the patched RTL (4 x 1,024 states). Registers that
differ were compared with the base netlist against the base RTL from the
same kind of states.

.. code-block:: text

   eco1 test: 83 instances added
   flops 9051 constant 30
   differing 893 new []

The 893 registers that differ also differ between the base netlist and the
base RTL (framer queue and encoder, ``granted_header`` bits that are
constant in the tunnel's header, ``read_data``), so they come from the
simulation's model and not from the edit. The ``ID`` bits and the constant
header bits are among them and are not confirmed by simulation. Before the
tunnel's reader pins were added, the tunnel's ``outstanding``,
``grant_pointer``, ``count``, ``number``, ``segment_end`` and
``segment_ready`` registers differed, which showed that the check sees a
missing part of the edit.

The line ``eco1 test`` is from OpenROAD with the start's DEF read and the
edit sourced, and the comparison ran on the netlist written after it. The
random states include unreachable ones, so the check is stronger than a
bench run, but it is not a proof.

The equivalence checker then proved the edited netlist (before placement
and routing) equal to the patched RTL, with the project's proof script, the
base synthesis hints and three threads, in 4 min 56 s:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... mode replace ... scan_en=0 ... control_rule: off

That netlist was written by the simulation model of the edit. The netlist
that OpenROAD wrote after reading the start's DEF and sourcing
``eco/eco1_edit.tcl`` was proved the same way afterwards (EQUIVALENT, exit 0,
5 min 3 s). Neither proof covers placement, repair or routing of the edit.

The ECO stage
-------------

``make eco1`` now sources ``eco/eco1_edit.tcl`` on run 16's routed database
(``flow/eco_apply.tcl``) instead of copying cones from a resynthesis. The
base database is taken as it stands and never rebuilt from the ECO's rules.
The figures below are from the stage at commit 19b0c0a, four threads.

The first try left the start cells locked and let the legalizer place the
new cells. The rows around the scheduler are 98% full within 20 um of the
edit (run 16 has no ECO room there), so the legalizer sent the new cells
100 to 360 um away and the three flops 1,100 um away. Freeing the start
cells within 10 or 20 um of the targets moved 502 and 1,239 start cells.
The stage therefore finds room itself. Each new cell, widest first, takes
a gap in a row within 150 um of its first place, widened where needed by
sliding logic cells of that row (no flops, clock cells or taps) into the
gaps beside them. No start cell goes more than 10 um from its start place,
at most 200 move, and a moved start cell costs as much as 2 um of distance.
The legalizer then only confirms the places with every start cell locked.

Two runs were made with that placement. Without setup repair (run A) the
edit stayed within the limits but missed setup by 13 ns. The edit's gates
are the smallest of their kind and now sit up to 89 um from their loads,
so ``granted_header[6]`` took 2.9 ns in the start's ``and2_0`` and 2.3 ns
in ``eco1_header6``. With setup repair of the new cells and nets alone
(run B, the committed stage) the timing came back, but repair added 94
buffers and the cell count went over the limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (run 16)
     - Run A
     - Run B
   * - cells added (edit, repair, diodes)
     -
     - 123 (83, 0, 40)
     - 210 (83, 94, 33)
   * - start cells moved, largest move
     -
     - 140, 7.82 um
     - 196, 7.82 um
   * - new cells, farthest from first place
     -
     - 89.4 um
     - 106.8 um
   * - worst setup, four scenes, extracted
     - -0.799 ns
     - -13.273 ns (through the edit)
     - -1.556 ns (through the edit)
   * - worst hold, four scenes, extracted
     - +0.087 ns
     - not recorded (a fault in the report, mended for run B)
     - +0.087 ns (+0.322 ns through the edit)
   * - nets rerouted, router markers
     - 31 markers
     - 534, 31
     - 620, 31
   * - antenna misses on changed nets, routed and after three diode rounds
     -
     - 7, 1
     - 12, 4
   * - antenna misses in the block
     - 110 nets at sign-off
     - 117
     - 119

The new flops are on ``clknet_leaf_406_core_clk``, the leaf of
``u_frame_scheduler.booked[0]``, and follow it in scan chain 1 at positions
104 to 106. The setup and hold figures are the stage's own, from the kit's
extraction rules, and are not sign-off's. The start's -0.799 ns is that
measure of run 16's database, where sign-off gave -0.366 ns.

``make check-eco1`` on run B:

.. code-block:: text

   FAIL: eco displacement: cells_added 210 cells_removed 0 cells_resized 0 cells_moved 196 largest_displacement_um 7.82 (limits 10.0 um, 200 moved, 150 added)
   ok: eco frozen: 6 macros, 2 special nets with 30600 wires and vias unchanged
   eco scan and clock: chain 0 branches or stops after 937 flops (0 scan pins on u_frame_scheduler.request[0])
   FAIL: eco scan and clock: 199 faults; 3 new flops, 8 chains of 935 to 1134 flops (17.5%), 9051 scan flops

The routed netlist of run B was proved equal to the patched RTL with the
base synthesis hints and three threads, in 4 min 56 s:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... mode replace ... scan_en=0 ... control_rule: off

The scan fault is in the edit, not in the stage. In run 16,
``request[0]`` drives a single buffer (``load_slew20779``), which feeds both
the scheduler's logic and the next flop's scan input. The edit moves every
reader of ``request[0]`` except scan inputs to ``eco1_request0_kept``, and
so moves that buffer too: chain 0 then passes through an AND gate that
the wait count can close during shift. The proof holds ``scan_en`` at 0 and
cannot see this. The edit must keep a branch of ``request[0]`` for the
scan input (the same holds wherever it substitutes a net that a buffer
shares with a chain).

Run C
-----

Run C mends the three faults of run B in the edit itself and caps what the
stage may add. Figures are from ``make eco1`` at four threads with the edit
of commit 0fd03ed and the stage of commit d3109d5.

The scan fault came from moving ``load_slew20779`` with the other readers
of ``request[0]``. The edit now leaves scan inputs, and any buffer that also
feeds one, on the original net, and moves that buffer's functional readers
(four pins) to ``eco1_request0_kept`` instead. The new gate takes the
buffer's place in the logic, so the path loses a stage as well.

Most of run A's 13 ns was ``eco1_forced``, a ``nor2b_1`` that drove about
56 pins, from the pointer gates near y = 100 um up to the header flops at
930 um. It now drives only the ten gates that feed logic (pointers,
``tunnel_ready[1]``, the tunnel's grant pins and the wait count's clear).
A second copy of the gate drives one buffer for each 150 um square of the
D-pin gates (five buffers). The ``due_ready`` term became a ``nand2``, so
``forced`` and the request kill are a single stage each. Every new cell is
placed near the readers of its output with a smaller pull toward its
inputs, so a D-pin gate lands beside its flop, and takes a drive strength
for its pin count and the span of its wire. The edit has 89 cells.

In the stage, repair first only sizes the new cells. Buffers follow while
the edit, repair and a reserve of ten diodes stay within 150 cells, and
buffers past that are taken back. Diodes go only on nets whose pins the edit
or repair changed, so a start cell that only slid no longer gets one, and a
round of diodes that would pass 150 cells is taken back. With the site
kept left of each ``and2_0`` set as padding, the legality check failed with
184 padding faults even where no cell had moved, since run 16 predates that
padding. The stage therefore no longer sets it, and its own row search
keeps those sites free for new and slid cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (run 16)
     - Run B
     - Run C
   * - cells added (edit, repair, diodes)
     -
     - 210 (83, 94, 33)
     - 137 (89, 41, 7)
   * - start cells moved, largest move
     -
     - 196, 7.82 um
     - 138, 7.36 um
   * - new cells, farthest from first place
     -
     - 106.8 um
     - 79.1 um
   * - worst setup through the edit, placement estimate
     -
     - -8.477 ns
     - -0.697 ns
   * - worst setup, four scenes, extracted
     - -0.799 ns
     - -1.556 ns (through the edit)
     - -0.799 ns (the start's path)
   * - worst setup through the edit, extracted
     -
     - -1.556 ns
     - -0.702 ns
   * - worst hold, four scenes, extracted (through the edit)
     - +0.087 ns
     - +0.087 ns (+0.322 ns)
     - +0.087 ns (+0.286 ns)
   * - nets rerouted, router markers
     - 31 markers
     - 620, 31
     - 497, 31
   * - antenna misses on edited nets, routed and after three diode rounds
     -
     - 12, 4
     - 1, 1
   * - antenna misses in the block
     - 110 nets at sign-off
     - 119
     - 111
   * - scan chains
     - 8 of 1,130 to 1,133 flops
     - chain 0 broken at 937 flops
     - 8 of 1,131 to 1,134 flops (0.3%)

The paths through the edit that still miss are start paths with one new
gate in them. The worst runs from ``config_valid`` through the forced term,
``eco1_pointer3`` and ``eco1_tunnel_grant3`` into
``u_tunnel.segment_ready[1]`` (-0.702 ns). Others end at ``number[7]``
(-0.451 ns), ``request[1]`` and ``booked[15]`` (about -0.42 ns), and the
``ID`` gates at ``read_data[0]`` and ``read_data[1]`` (-0.520 and
-0.625 ns, also in run A). Repair of the new cells alone cannot close them,
and its 41 cells (28 buffers and 13 inverters) did not move the worst
figure past -0.70 ns.

.. code-block:: text

   eco1 cells_added 137 cells_removed 0 cells_resized 0 cells_moved 138 repair_cells 41 diodes 7
   eco1 repair ok, antennas ok, limit 150 cells
   eco1 setup_ns start -0.799 eco -0.799 through_edit -0.702 (placed estimate -0.697)
   eco1 nets_rerouted 497 router_markers 31 edit_antenna_violations 1 after_repair 1 antenna_rounds 3 block_antenna_violations 111

``make check-eco1`` on run C:

.. code-block:: text

   ok: eco displacement: cells_added 137 cells_removed 0 cells_resized 0 cells_moved 138 largest_displacement_um 7.36 (limits 10.0 um, 200 moved, 150 added)
   ok: eco frozen: 6 macros, 2 special nets with 30600 wires and vias unchanged
   ok: eco scan and clock: 3 new flops, 8 chains of 1131 to 1134 flops (0.3%), 9051 scan flops

The routed netlist of run C was proved equal to the patched RTL by
``make eco1``, with the base synthesis hints and three threads, in 5 min
42 s:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... mode replace ... scan_en=0 ... control_rule: off

The cap was run once with the limit set to 110 cells in a copy of the
stage (not committed). Repair again added 41 buffers, 31 of them were taken
back, and the ECO ended at 107 cells (89, 10, 8) with -2.971 ns through the
edit, so the cap holds the count and the timing then falls back.

.. image:: 20_eco1_cells.png
   :alt: New cells (red) among the start cells: scheduler, tunnel, far header flops

The picture shows run C's new cells, from left to right around the
scheduler's pointer, booking and wait count (1,690 to 1,900 um by 90 to
300 um), the tunnel and header bits 8 to 15 (1,630 to 1,750 um by 370 to
520 um) and the far header bits (1,660 to 1,730 um by 860 to 940 um). It
was drawn by ``runs/eco_cells.py`` from run C's DEF.

Sign-off of run C
-----------------

``signoff run signoff/packetizer_eco1.toml -j 4 --only
slack,electrical,equiv,logic,goals`` on run C (12 min 23 s, with the
patched copy synthesized by ``make eco1-synth``) failed equiv, rtl, slack,
electrical and goals, and passed size, structure, crossings and frozen.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 16 (base sign-off)
     - Run C
   * - setup, func, slow corner
     - -0.366 ns, 2 of 18,565 ends miss (0.495 ns in all)
     - -0.383 ns, 10 of 18,571 ends miss (1.666 ns in all)
   * - hold
     - +0.085 ns
     - +0.085 ns
   * - slew, func, slow corner
     - 93 pins over
     - 104 pins over
   * - capacitance, each corner
     - 190, 190 and 187 pins over
     - unchanged
   * - equiv, rtl
     - pass
     - ``booked[6]`` and ``booked[7]`` differ
   * - goals ``cells_added``, ``cells_moved``
     -
     - 130 and 138, within 150 and 200

The worst new misses, as the report lists them, are all through the edit: ``segment_ready[1]``
(-0.383 ns, from ``copy_lane_enable[0]`` through the forced term,
``eco1_u_pointer3`` and ``eco1_u_tunnel_grant3``), ``read_data[1]`` and
``read_data[0]`` (-0.354 and -0.236 ns, the ``ID`` gates), ``number[7]``
(-0.056 ns) and ``request[1]`` (-0.045 ns). An earlier sign-off run on the
same edit, before its cells were renamed, gave -0.365 ns and five misses,
so the routing of the renamed cells moved these paths by up to 0.3 ns.

The eleven new slew misses are the three wait count flops' ``SCE`` pins,
which joined the scan enable tree that already misses in run 16, and eight
pins on nets of repair buffers and their readers (``rebuffer30651``,
``rebuffer30665``, ``rebuffer30673``, ``_63427_`` to ``_63429_`` and
``_63604_``). The stage repairs setup and hold only, and no slew repair of
the new nets is run.

Both equiv and rtl find that the next states of ``booked[6]`` and
``booked[7]`` differ, from the synthesized patched netlist and from the
patched RTL. These compare each register's next state from any register
values, while the equivalence checker proves the netlist equal from reset.
The booking cut of run B (unchanged here) takes bit 7 of the early sum as
0 and rebuilds bit 6 of the late sum with an XOR, which holds only in
states reached from reset. This was not seen before, since sign-off had not
been run on the edit. It must be mended in the edit, by taking both bits
from nets that equal the RTL's in every state.

The goals check measured ``cells_added`` 130, against the stage's 137,
since it does not count the seven diodes. The bench and die area goals
have no figure in a run limited to these checks. The frozen check passed
all six items, among them "0 frozen.except names that match no change", so
the three ``[frozen]`` exceptions are the names that sign-off sees change.

Run D
-----

Run D mends the booking fault that sign-off found in run C. The early sum
of the tunnel's booking is ``early_booking`` plus the header length. The
edit took bit 6 of it from ``_19782_``, which is the carry into bit 6, and
bit 7 as 0. Both hold only while ``early_booking[7:6]`` is 0, as it is in
every frame cycle reached from reset, so the proof passed and the register
comparison did not. The XOR that rebuilds bit 6 of the late sum was found
right in every state.

We simulated the start netlist from random register, input and memory values
and compared every net with the two sums formed in Python from the
``booked``, ``lead``, ``early_booking``, ``earliest`` and tunnel ``count``
registers. The complete early bits exist as inverted nets (``_30495_`` for
bit 6 and ``_30527_`` for bit 7), and bit 7 of the late sum as ``_30516_``,
which the edit already used. Bits 6 and 7 of the tunnel's booking are now
``mux2i`` cells on those nets, and the late bit 6 is an ``xnor2``, so the
edit keeps its 89 cells.

``checks/eco1_booking.py`` makes that comparison for the edit. It simulates
the start and the edited netlist from the same random values and requires
``booked[0]`` to ``booked[7]`` to take the tunnel's booking while the edit's
forced term is high and the start's next state otherwise. On the edit of
run C it failed, and on run D's edit and on run D's routed netlist it
passed:

.. code-block:: text

   eco1_booking: seed 11 u_frame_scheduler.booked[6] differs in 24 of 8192 states
   FAIL: eco1 booking: 160 register states differ (24576 states, 354 forced)

   ok: eco1 booking: booked[0] to booked[7] match in 24576 states, 354 forced

The check covers these eight registers only, and only 354 of its states
have the forced term high. The other registers were left to sign-off.

Figures are from ``make eco1`` at four threads with the edit of commit
ba8a38a and the stage of commit d3109d5 (7 min for the stage).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run C
     - Run D
   * - cells added (edit, repair, diodes)
     - 137 (89, 41, 7)
     - 141 (89, 43, 9)
   * - start cells moved, largest move
     - 138, 7.36 um
     - 138, 7.36 um
   * - new cells, farthest from first place
     - 79.1 um
     - 79.1 um
   * - worst setup through the edit, stage's extraction
     - -0.702 ns
     - -0.645 ns
   * - worst hold through the edit, stage's extraction
     - +0.286 ns
     - +0.285 ns
   * - nets rerouted, router markers
     - 497, 31
     - 494, 31
   * - antenna misses on edited nets, routed and after three diode rounds
     - 1, 1
     - 3, 1
   * - antenna misses in the block
     - 111
     - 111
   * - scan chains
     - 8 of 1,131 to 1,134 flops
     - 8 of 1,131 to 1,134 flops

.. code-block:: text

   eco1 cells_added 141 cells_removed 0 cells_resized 0 cells_moved 138 repair_cells 43 diodes 9
   eco1 setup_ns start -0.799 eco -0.799 through_edit -0.645 (placed estimate -0.697)
   eco1 hold_ns start 0.087 eco 0.087 through_edit 0.285 (placed estimate 0.270)
   eco1 nets_rerouted 494 router_markers 31 edit_antenna_violations 3 after_repair 1 antenna_rounds 3 block_antenna_violations 111

The routed netlist was proved equal to the patched RTL by ``make eco1``,
with the base synthesis hints and three threads, in 4 min 25 s:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... mode replace ... scan_en=0 ... control_rule: off

``make check-eco1`` on run D:

.. code-block:: text

   ok: eco displacement: cells_added 141 cells_removed 0 cells_resized 0 cells_moved 138 largest_displacement_um 7.36 (limits 10.0 um, 200 moved, 150 added)
   ok: eco frozen: 6 macros, 2 special nets with 30600 wires and vias unchanged
   ok: eco scan and clock: 3 new flops, 8 chains of 1131 to 1134 flops (0.3%), 9051 scan flops

.. image:: 20_eco1_cells_d.png
   :alt: Run D's new cells (red) among the start cells

The picture was drawn by ``runs/eco_cells.py`` from run D's DEF, with the
three areas of run C's picture.

Sign-off of run D
-----------------

``signoff run signoff/packetizer_eco1.toml -j 4 --only
equiv,rtl,slack,goals`` on run D (17 min 13 s), with the patched copy's
synthesis of run C, whose sources are unchanged:

.. list-table::
   :header-rows: 1

   * - Check
     - Run C
     - Run D
   * - equiv
     - ``booked[6]`` and ``booked[7]`` differ
     - pass, 6 of 6 items
   * - rtl
     - ``booked[6]`` and ``booked[7]`` differ
     - pass, 7 of 7 items (244 of 27,663 points, all in the lane 0 encoder's
       ``lane_word``, rest on 20,000 random cycles)
   * - setup, func, slow corner
     - -0.383 ns, 10 of 18,571 ends miss (1.666 ns in all)
     - -0.365 ns, 11 of 18,571 ends miss (1.856 ns in all)
   * - hold
     - +0.085 ns
     - +0.085 ns
   * - goals
     - ``cells_added`` 130, ``cells_moved`` 138, bench and die area not measured
     - error on all five, since none of the checks run measures them

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 282 s
   FAIL  slack        41 of 42 items passed, 366 s
   PASS  rtl          7 of 7 items passed, 1023 s
   ERROR goals        0 of 5 items passed, 0 s
           error cells_added: this run measured no figure cells_added; ...

Setup misses at 11 of 18,571 ends, by 1.856 ns in all (run C: 10 ends,
1.666 ns). The worst, ``fetch_word[63]`` (-0.365 ns), passes no new cell
and is run 16's worst path. ``fetch_word[30]`` (-0.137 ns, -0.138 ns in run
C) and ``tun_rsp_ready`` (-0.001 ns from the input ``tun_rsp_valid``, met in
run C) were not traced. The other ends are paths of the start with one to
four new gates in them:

.. list-table::
   :header-rows: 1

   * - End
     - Run C
     - Run D
     - New cells on the path
   * - ``read_data[1]``
     - -0.354 ns
     - -0.353 ns
     - ``eco1_u_id1`` (or2_4, 0.55 ns)
   * - ``segment_ready[1]``
     - -0.383 ns
     - -0.336 ns
     - ``lane0_asks_n``, ``forced``, ``pointer3``, ``tunnel_grant3``
   * - ``read_data[0]``
     - -0.236 ns
     - -0.241 ns
     - ``eco1_u_id0`` (and2b_1, 0.56 ns)
   * - ``number[7]``, ``number[6]``
     - -0.056 ns, -0.013 ns
     - -0.141 ns, -0.093 ns
     - ``due_ready_n``, ``request0_kept``, ``tunnel_grant1``
   * - ``head[27]`` of stream 2, ``head[21]`` of stream 1
     - -0.042 ns, met
     - -0.109 ns, -0.051 ns
     - ``due_ready_n``, ``request0_kept`` (``head[27]``, from the report)
   * - ``outstanding[4]``
     - -0.035 ns
     - met
     -
   * - ``request[1]``
     - -0.045 ns
     - -0.030 ns
     - not traced

The ``read_data`` misses cross from ``core_clk`` to ``cfg_clk`` through the
back channel's CRC count, and the ``ID`` gate sits after the last start gate
(``_36144_``, a31oi, for bit 0, and ``_36167_``, a21boi, with two repair
inverters for bit 1). The decode of ``read_word == 0`` comes from the
address inputs and is early. Bit 0 could take the decode at the start gate
itself, as an ``a311oi`` with the decode at C1 in place of the a31oi and
``eco1_u_id0``. Bit 1 could become an ``a21o`` of the late input, a
``nand2`` of the gate's other two inputs and the decode. Both would remove
one stage of about 0.5 ns from these paths. They were not made in this
run, and the forced term's path was not changed either.

Not run
-------

After run C, the sign-off checks outside the five groups above (bench,
gate-level simulation, placement, routing, antenna, DRC, LVS, power and
the rest) were not run on ECO 1. The diode rule that stops the stage when
a diode lands on a net that the edit did not change, and the edit's stop on
an inverter that carries a scan path, were not seen to fire, since no input
was made to trigger them. The cap was seen to work once, with the limit at
110 cells. The net search that found the anonymous nets is still outside
the repository, and the tunnel's reader pins are listed by name rather than
found when the edit runs. Setup through the edit still misses at sign-off.

On run D, only equiv, rtl, slack and goals were run. Electrical, size,
structure, crossings and frozen were not rerun after run C, so the goals
check had no ``cells_added`` or ``cells_moved`` figure, and the stage's 141
cells and 138 moves stand only on the stage and ``make check-eco1``. The
cheaper ``ID`` gates and a faster forced term were not tried. The booking
check covers eight registers, and its forced states are few (354 of 24,576).

Run E, on the main line
-----------------------

``make eco1 THREADS=8`` at commit 1e36f6d, whose stage always repairs the
new nets and starts with slew and load, on run 16's database, with run D's
edit:

.. code-block:: text

   eco1 cells_added 141 cells_removed 0 cells_resized 0 cells_moved 135 repair_cells 42 diodes 10
   eco1 largest_displacement_um 7.36 new_cell_largest_displacement_um 79.11
   eco1 setup_ns start -0.799 eco -0.798 through_edit -0.612 (placed estimate -0.697)
   eco1 hold_ns start 0.087 eco 0.087 through_edit 0.284 (placed estimate 0.270)
   eco1 nets_rerouted 484 router_markers 31 edit_antenna_violations 6 after_repair 1 antenna_rounds 3 block_antenna_violations 113

The proof passed (exit 0), and ``make check-eco1`` passed all three checks
(135 moved, 7.36 um, chains of 1,131 to 1,134 flops). The whole sign-off run
(``signoff run signoff/packetizer_eco1.toml -j 8``, 33 minutes, not
recorded with ``--record``) read:

.. code-block:: text

   SIGNOFF FAIL packetizer-eco1 (not signed off): 20 passed; failed: bench, coverage,
   mutants, gatesim, routing, antenna, drc, slack, clocks, electrical, record
   fail setup/func/ss_100C_1v60: -0.36434 ns, g_stream[1].u_stream_buffer.g_slot[8]
        .word_stored[63] to u_stream_mux.fetch_word[63]; 10 of 18571 endpoints miss
   fail run/test=stream_control: tunnel wait, lane 0 off: the eight priming responses
        did not arrive
   fail slew/func/tt_025C_1v80 (clocks): 170.89 ps, u_ingress.stage_valid; 13 of 9053 pins
   PASS equiv, rtl, frozen, goals (cells_added and cells_moved), lvs, ir, grid, crossings

Routing, antenna, DRC, electrical and the worst setup path are run 16's. The
bench, coverage, mutants and gatesim items fail on one of the ECO's own
bench cases, which broke when the testbench's sequencing changed after the
patches were last run (commit f51db8a); the RTL behind them is the one the
proof covers. Clock slew is over at 13 pins against 3 in run 16. The record
item fails because runs/signoff.csv has no row for this level.

Run F, the released ECO 1
-------------------------

``make eco1 THREADS=8`` at commit b6ba84f, whose stage locks the start
cells for the slew and load repair and starts each row gap at the rightmost
cell edge (run record 21, runs 3 to 5), with run D's edit:

.. code-block:: text

   eco1 cells_added 137 cells_removed 0 cells_resized 0 cells_moved 137 repair_cells 42 diodes 6
   eco1 largest_displacement_um 7.36 new_cell_largest_displacement_um 103.96
   eco1 setup_ns start -0.799 eco -0.798 through_edit -0.678 (placed estimate -0.697)
   eco1 hold_ns start 0.087 eco 0.087 through_edit 0.288 (placed estimate 0.270)

The proof passed (exit 0), and ``make check-eco1`` passed: 137 moved by at
most 7.36 um, the three new flops on ``clknet_leaf_406_core_clk`` at chain 1
positions 104 to 106, chains of 1,131 to 1,134 flops. Its sign-off, with
the testbench hunk of ``eco1.patch`` fixed (eco/README.rst), is in the
README and the open list. ECO 2 starts from this database.

Run F's whole sign-off (``signoff run signoff/packetizer_eco1.toml -j 6
--record``, 36 minutes) read:

.. code-block:: text

   SIGNOFF FAIL packetizer-eco1 (not signed off): 24 passed; failed: routing, antenna,
   drc, slack, clocks, electrical
   fail setup/func/ss_100C_1v60: -0.40661 ns, u_back_channel.u_drop_sync.stage2[15]
        to u_register_file.read_data[1]; 7 of 18571 endpoints miss
   fail slew/func/tt_025C_1v80 (clocks): 170.89 ps, u_ingress.stage_valid; 13 of 9053 pins
   fail nets (antenna): 118 nets
   PASS bench, coverage, mutants, gatesim, equiv, rtl, frozen, goals, lvs, ir

The six failed checks are run 16's open items and the edit's timing and
clock slew; the open list names them under ``packetizer*eco*``, added while
the run went.

On run 23's base
----------------

Run 23 laid out the same synthesized netlist again, with the new power grid
and the read strips (run record 22). Its placement and repair gave the
anonymous nets other names and drivers, so run D's edit stopped at its first
point (``net540`` has no driver in run 23). Of the edit's 35 start nets, 12
are gone or have another driver, and two more keep their name and driver but
carry another signal. ``_19336_``, for one, now has an inverter pair in front
of its driver ``_52472_`` and carries the complement of the synthesized
``_19336_``.

``eco/eco1_edit.py`` now names every point by its net in the synthesized
netlist, which all layouts of this synthesis share. It simulates the
synthesized and the routed netlist from the same random register, macro and
input values (16,384 patterns) and takes the routed net with the same values.
At 2,048 patterns a second seed took ``_32398_`` for ``tunnel_won1``, which
differs from the synthesized ``_02437_`` in two of the first seed's
patterns. At 16,384, seeds 1 to 4 and 7 write the same edit.
The synthesized name is preferred, then a register output, then another
synthesized name. A repair net is taken only where nothing else carries the
signal. The tunnel's grant nets are found the same way, as every net that
carries lane 0's tunnel grant or the tunnel's credit win or a complement, and
the reader pins moved are those whose logic reaches the tunnel's registers
alone. On run 16's netlist the search gives run D's four grant nets and 20
pins exactly. Each ``start_net`` now checks the driver's input nets as well
as the driver. On run 23's DEF, run D's point for ``_19336_`` passes the
driver check and stops at the new one:

.. code-block:: text

   eco1 edit: the driver of _19336_ reads A=net2371, not A=_19335_

.. list-table::
   :header-rows: 1

   * - Point
     - Run 16
     - Run 23
   * - ``lane_room0``, ``config_ready``
     - ``net540``, ``net2002`` (repair buffers)
     - the registers' own outputs
   * - ``tunnel_header19``, ``tunnel_header20``
     - ``net3431``, ``net3428`` (repair inverters)
     - ``_19773_``, ``_05089_``
   * - ``tunnel_header18``, ``late_sum0``
     - ``net2138``, ``_19336_``
     - ``net11486``, ``net2371`` (repair nets, nothing else carries them)
   * - ``tunnel_won0``, ``tunnel_won1``
     - ``net21237``, ``_02437_``
     - ``net17052``, ``net12439`` (repair nets)
   * - grant nets
     - 4 nets, 20 pins
     - 5 nets, 23 pins (``_19652_``, ``net10027``, ``net10028``,
       ``net12438``, ``_05678_``)

The edit has 90 cells, one more than run D, for the fifth grant net.
Figures are from ``make eco1 THREADS=8`` at commit c4cd6c6 on run 23's
database (8.5 min for the stage):

.. code-block:: text

   eco1 cells_added 119 cells_removed 0 cells_resized 0 cells_moved 127 repair_cells 27 diodes 2
   eco1 largest_displacement_um 9.66 new_cell_largest_displacement_um 117.05
   eco1 setup_ns start -0.471 eco -1.224 through_edit -1.224 (placed estimate -0.372)
   eco1 hold_ns start 0.097 eco 0.097 through_edit 0.338 (placed estimate 0.314)
   eco1 nets_rerouted 404 router_markers 31 edit_antenna_violations 1 after_repair 0 antenna_rounds 2 block_antenna_violations 133

.. list-table::
   :header-rows: 1

   * - Figure
     - Run F (run 16's base)
     - Run 23's base
   * - cells added (edit, repair, diodes)
     - 137 (89, 42, 6)
     - 119 (90, 27, 2)
   * - start cells moved, largest move
     - 137, 7.36 um
     - 127, 9.66 um
   * - new cells, farthest from first place
     - 103.96 um
     - 117.05 um
   * - setup, start and after, stage's extraction
     - -0.799 ns, -0.798 ns
     - -0.471 ns, -1.224 ns
   * - setup through the edit
     - -0.678 ns
     - -1.224 ns
   * - hold, start and through the edit
     - +0.087 ns, +0.288 ns
     - +0.097 ns, +0.338 ns

The routed netlist was proved equal to the patched RTL (``Verdict:
EQUIVALENT (exit 0)``, three threads, about 4 min), and ``make check-eco1``
passed:

.. code-block:: text

   ok: eco displacement: cells_added 119 cells_removed 0 cells_resized 0 cells_moved 127 largest_displacement_um 9.66 (limits 10.0 um, 200 moved, 150 added)
   ok: eco frozen: 6 macros, 2 special nets with 15738 wires and vias unchanged
   ok: eco scan and clock: 3 new flops, 8 chains of 1131 to 1134 flops (0.3%), 9051 scan flops

The three ``tunnel_wait`` flops are on ``clknet_leaf_179_core_clk``, the leaf
of ``booked[0]``, at chain 1 positions 121 to 123.

Setup through the edit is 0.55 ns worse than run F's and is now the block's
worst path. The worst end is ``booked[7]`` (-1.224 ns). Its start path runs
through the late sum's adders to ``remap15236``, and the row search put
``eco1_u_booked7`` about 126 um from the flop (54 um east, 114 um north).
The stage's load repair then put two buffers on the old D net and three in
series on ``_63515_`` (``load_slew29793`` to ``load_slew29804``), 2.2 ns in
all. The forced term's paths to ``segment_ready[1]`` (-0.773 ns) and
``booked[14]`` (-0.637 ns) come next. No setup repair of these paths was
tried here.

``signoff run signoff/packetizer_eco1.toml -j 4 --only
slack,electrical,equiv,logic,goals,frozen`` on this layout (about 20 min,
with the patched copy synthesized by ``make eco1-synth THREADS=8``) read:

.. code-block:: text

   SIGNOFF FAIL packetizer-eco1 (not signed off): 5 passed; failed: equiv, goals; open: slack, electrical
   OPEN  slack  fail setup/func/ss_100C_1v60: -0.89349 ns, u_frame_scheduler.booked[0] to
         u_frame_scheduler.booked[7]; 17 of 18656 endpoints miss, by 3.13 ns in all
   OPEN  electrical  fail slew/func/ss_100C_1v60: 137 pins over; capacitance/func/ss_100C_1v60: 1 pin over (_63495_/Y)
   ERROR equiv  error registers: 1 of 9051 registers' next states are undecided: u_ingress.stage[10]
   PASS  size, structure, crossings, frozen, rtl (243 of 27,663 points on 20,000 random cycles)
   ERROR goals  2 of 5 items passed (cells_added 117, cells_moved 127; no bench or die area figure in this selection)

What is new against run 16's ECO 1 (run F) and run 22's base:

- Setup misses at the edit's own paths, led by ``booked[7]`` (-0.893 ns),
  ``segment_ready[1]`` (-0.513 ns), ``booked[14]`` (-0.323 ns), ``booked[6]``
  (-0.269 ns) and stream 0's ``next[28]`` (-0.216 ns). The ``read_data``
  ends that missed in run F now meet (+0.243 and +0.279 ns). The open row
  names run F's figures, so it still covers a worse miss.
- Of the 137 slew pins, 26 are on nets the ECO changed (the stage's
  ``load_slew297xx`` buffers, point drivers such as ``_63495_``,
  ``_63427_``, ``_65621_`` and ``rebuffer11486``, and a few new cells), and
  the capacitance miss is ``_63495_``, the early sum's bit 6. The other 111
  are on start nets, 97 of them antenna diodes. Run 23's base was not signed
  off here, so how many of these it has was not measured.
- equiv leaves ``u_ingress.stage[10]`` undecided, a register the edit does
  not touch. It passed in runs D and F, and the proof of this layout against
  the patched RTL passed. The cause was not looked into.

Not run on this base: the bench, gate-level simulation, placement, routing,
antenna, DRC, LVS, power and the other sign-off groups, the whole sign-off
of ECO 2, a sign-off of run 23's base itself, and any setup repair of the
edit's paths.

On run 26's base
----------------

The edit was written again by ``eco/eco1_edit.py`` from run 26's routed
netlist (commit 213c3c6), and ``make eco1 THREADS=8`` laid it in at the flow
of commit 4dc3bae. On run 25's base the stage's setup sizing, which ran with
the start cells free, slid a scheduler cell from 9.2 to 11.96 um from its
start, over the 10 um limit, and ``make check-eco1`` failed. The start cells
now stay locked through the sizing (commit 9bd2dff), which kept every start
cell within 9.2 um and gave -1.265 ns through the edit against -1.302 ns on
that base. The stage's figures on run 26:

.. code-block:: text

   eco1 cells_added 113 cells_removed 0 cells_resized 0 cells_moved 168 repair_cells 24 diodes 0
   eco1 largest_displacement_um 9.20 new_cell_largest_displacement_um 84.97
   eco1 setup_ns start -0.265 eco -1.259 through_edit -1.259 (placed estimate -2.115)
   eco1 hold_ns start 0.088 eco 0.088 through_edit 0.325 (placed estimate 0.310)
   eco1 nets_rerouted 543 router_markers 24 edit_antenna_violations 0 after_repair 0 antenna_rounds 0 block_antenna_violations 0

The project's proof of the routed netlist against the patched RTL passed,
and ``make check-eco1`` passed (``cells_added 115``, the stage's 113 and two antenna
diodes that the router put in during its detailed route, 168 moved, largest move 9.20 um,
macros and grid unchanged, three new flops on ``booked[0]``'s leaf and in
chain 1).

The whole sign-off, recorded with ``--record``, reads SIGNOFF OPEN. The
base passes every check, and what ECO 1 leaves open is its own:

.. code-block:: text

   OPEN  slack        41 of 42 items passed
        fail setup/func/ss_100C_1v60: -0.88987 ns (at least 0), u_register_file.copy_lane_enable[0]$_DFF_PP1_/Q
        to u_tunnel.segment_ready[1]$_DFF_PP0_/D; 67 of 18619 endpoints miss, by 10.7 ns in all
   OPEN  equiv        5 of 6 items passed
        error registers: 1 of 9051 registers' next states are undecided: u_ingress.stage[10]
   SIGNOFF OPEN packetizer-eco1 (not signed off): 27 passed; open: equiv, slack, electrical

A first run of it, beside ECO 2's, had the equivalence item before its
pending row was written and read SIGNOFF FAIL; the check alone on an idle
machine, and with ``patience = 4``, left the same register undecided.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 24's base
     - Run 26's base
   * - setup at ss (sign-off)
     - -0.489 ns at 1 endpoint
     - -0.890 ns at 67 endpoints
   * - slew pins over 0.75 ns
     - 42 (31 of the base)
     - 29, all on ECO 1's new nets, worst ``tunnel_wait[0]$eco/D`` at
       0.872 ns
   * - antenna nets, routing and DRC markers
     - 131, 9 and 0
     - 0, 0 and 0
   * - equivalence with the resynthesized RTL
     - not run (netlist missing)
     - every register but ``u_ingress.stage[10]``, undecided

The worst path runs from ``copy_lane_enable[0]`` through the edit's forced
grant term and the tunnel's credit adders to ``segment_ready[1]``, on the
scheduler's grant loop, which has 0.024 ns of the 1.5 ns that the ECO
provision asks for on this base. The new cells stand up to 85 um from their
first places, since the rows around the scheduler are full. The equivalence
check's undecided register is in the ingress, which ECO 1 does not touch.
The sign-off's check stops at a fixed SAT conflict limit that ``patience``
does not raise, and the same check proves every register of ECO 1 with ECO 2,
so the item is open as a limit of the command, with the project's proof
standing in.

A trial on the same base repaired slew and load once more after the
stage's detailed route, on the extracted wires, with start cells and other
nets held (24 pins were over their limits once routed). The repair added
32 cells (145 in all) and took setup through the edit from -1.259 to
-3.607 ns by the stage's figures, so it was not taken.

On run 27's base
----------------

Run record 25 rebuilt the edit around the critical paths that these runs
left, on run 27's base with its ECO reserve: lane 0's mask after the round
robin's ask gate, one-gate masks for lane 1, grant gates that take over
their drivers, and the ``ID`` value changed inside the read mux. There the
edit adds 106 cells and meets setup, hold and slew at sign-off.

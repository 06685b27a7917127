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

Not run
-------

The sign-off run of ECO 1 (``--only slack,electrical,equiv,logic``) and
the synthesis of the patched copy that it compares with were not run, so
the ``[frozen]`` exceptions in ``signoff/packetizer_eco1.toml`` are not yet
seen to match the names that sign-off prints. No check script was changed,
so none was run on a bad input here. The picture of the changed region
(``changed.png``) spans all new cells, repair buffers and diodes, and is
too tall to show the edit. The net search that found the anonymous nets is
still outside the repository, and the tunnel's reader pins are listed by
name rather than found when the edit runs.

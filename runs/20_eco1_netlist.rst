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

Not run
-------

The ECO stage was not reworked to source the edit, so there is no legalized,
routed ECO 1 database, no displacement, slack or router figure, no picture,
and ``make check-eco1`` and the sign-off runs were not run. The signature
search that found the anonymous nets is not part of the repository; its
results are the points in ``eco/eco1_edit.py``, each checked against its
driver when the edit runs. The tunnel's reader pins are listed by name
rather than found when the edit runs.

Fetch select and ingress drop settings in registers
===================================================

Two RTL changes after the freeze, each for a setup miss of the back end.
They went through synthesis and placement only. Synthesis's figures are its
own (slow corner, ideal clocks, wires by fan-out, high-fanout nets left
unbuffered), so they differ from the placed ones further down.

Cause
-----

Sign-off of run 11 missed setup on one endpoint, and back-end run 4 of
record backend 02 on six, the worst from the same framer register:

.. code-block:: text

   FAIL  slack   setup/func/ss_100C_1v60: -0.10072 ns, g_lane[1].u_framer.list_read[1] to u_stream_mux.fetch_word[75]
   OPEN  slack   setup/func/ss_100C_1v60: -0.18988 ns, g_lane[1].u_framer.list_read[0]$_DFFE_PP0P_/Q to g_stream[2].u_stream_buffer.head_ready$_DFF_PP0_/D; 6 of 18588 endpoints miss

The framer chose its head entry with ``list_read``, added the fetched-word
count to the entry's slot, and only then drove the 16-way read-ahead select
in each stream buffer and the source select of the stream mux. The same
select, through the lane read strobes, decided which read-ahead slots were
released, and the bank read test waited for the release sum before the
readiness flags (``head_ready``, ``next_ready``) could settle. These paths
run from the east column into the array's channels.

Run 4 also stopped at global route on the ingress stage gate: its enable came
from the weight and enable copies in the register file, in the south
channel, as a 0.647 pF net with 0.946 ns of wire.

Fix
---

The framer now registers the source, slot and last-element flag of its next
fetch, a cycle ahead, from the entry behind the head or straight from the
grant register when the list would be empty (commit 3aeb39e). The element
header loads every cycle, since it is read only after a fetch, which takes 32
enable pins off the fetch strobe. A full read-ahead buffer issues its next
bank read when its oldest slot is released, which is a compare of each lane's
slot with the release pointer. An assertion holds the new registers to the
list's head entry. With the slot step of a tunnel segment broken on purpose
(one slot a fetch in place of two) it failed in ``test=back_channel`` at
2,186,531 ns, so it is seen to catch a wrong register.

The ingress registers each stream's on state and ``DROP_CORRECTED`` from the
core copy (commit 6f1bf45). It acts on a write to them one cycle later than
the rest of the core.

Synthesis before and after
--------------------------

``make synth THREADS=4`` at c06099c (the frozen RTL) and at 6f1bf45. The
paths were timed on each netlist with the same constraints, worst path of
each group.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - After
   * - framer to stream mux register
     - 23 cells, +1.371 ns (``list_read[0]`` to ``fetch_word[70]``)
     - 11 cells, +3.236 ns (``head_slot[3]`` to ``fetch_word[73]``)
   * - framer fetch registers to ``head_ready``
     - 41 cells, -1.827 ns (``fetch_room``)
     - 25 cells, +1.012 ns (``list_count[1]``)
   * - framer fetch registers to ``next_ready``
     - 39 cells, -1.582 ns
     - 23 cells, +1.058 ns
   * - any start to ``head_ready``
     - -1.827 ns, from the framer
     - -1.708 ns, 28 cells from the stream buffer's own ``next`` segment
   * - any start to ``u_ingress.u_stage_gate`` enable
     - 15 cells, +3.679 ns from ``u_register_file.copy_weight[13]``
     - 11 cells, +4.514 ns from ``u_ingress.stage[32]``
   * - register file to the ingress
     - 17 cells, +1.120 ns
     - 5 cells, +8.243 ns (into the new ``stream_enabled`` register)
   * - worst path of the design
     - -1.827 ns at ``head_ready``
     - -1.727 ns at ``next_ready``, inside the stream buffer
   * - synthesis's layout estimate
     - met, 0.07 ns to spare
     - met, 0.10 ns to spare
   * - cells (with the six SRAMs)
     - 42,772
     - 42,195
   * - registers
     - 9,028
     - 9,048
   * - standard-cell area (um2)
     - 428,302
     - 422,299

The 20 new registers are 8 in each framer and 4 in the ingress. The cell count
fell mostly by a different mapping of the mux trees (a22o to a22oi and the
like), and 64 enable flops of the element headers became plain flops. We did
not break the count down by module.

The readiness flags now miss in synthesis on their own cone, from the stream
buffer's ``head`` and ``next`` segment registers through the descriptor read
and the segment cut. That cone stays inside one stream buffer, and it was
already -0.985 ns (25 cells) at the freeze. The scheduler's grant into
``head_ready`` went from +0.396 to -0.339 ns in this synthesis with no change
of its RTL. Both are the next paths to watch at layout.

Testbench
---------

``signoff run --only lock,design,bench,coverage,mutants -j 4`` passed bench
(17 of 17), coverage and mutants, with ``link_payload_mbps`` 5,898 and
``ingress_mbps`` 5,120 as before. Mutants: 26 of 30 caught over all
modules (two more drawn were proved equivalent and replaced) and 18 of 20 in
control logic, which is the bar. The six survivors lie in code these commits
did not touch (the register file's weight copy reset, the scheduler's credit
saturation, frame-cycle table and lane 1 grant register, the tunnel's slot
sum and lane 0's frame number). Two control mutants fell in the new read-side logic
(``read_ahead_full`` stuck at 1, the consumed term of ``release_first``
stuck at 0), and ``test=header_errors`` caught both.

For the grant-to-lane time we bound a probe (not committed) into each framer
that pairs every grant with the cycle its segment header is taken from the
byte queue, plus the three registers to the lane output, and one into the
top that writes both lane words and ``csi_ready`` every cycle. Over the
twelve runs, 22,166 grants took at most 11 cycles to the lane output, at the
freeze and after both commits, and every trace was identical cycle for cycle
to the frozen RTL's. The one-cycle delay at the ingress shows in no run, and
no test checks the cycle at which such a write acts.

Placement and equivalence
-------------------------

``make stitch equiv THREADS=4`` ran the flow through global placement, setup
repair and the scan stitch on each netlist (the frozen RTL from an export of
c06099c in a build folder of its own), and the equivalence check passed on
both. The paths below were timed after repair on the placed wires, with
ideal clocks, at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - After
   * - framer to stream mux register
     - 36 cells, +0.937 ns (``list_read[0]`` to ``fetch_word[68]``)
     - 17 cells, +2.171 ns (``head_slot[2]`` to ``fetch_word[13]``)
   * - framer to ``head_ready``
     - 50 cells, +0.829 ns (``list_read[0]``)
     - 28 cells, +1.953 ns (``head_slot[3]``)
   * - any start to ``head_ready``
     - 35 cells, +0.825 ns (the stream buffer's ``head``)
     - 24 cells, +0.945 ns (the stream buffer's ``head``)
   * - register file to the ingress
     - 24 cells, +2.208 ns
     - 10 cells, +7.937 ns
   * - worst path to the stage gate enable
     - 16 cells, +4.591 ns (``u_ingress.stage[32]``)
     - 18 cells, +4.512 ns (``u_ingress.stage[31]``)
   * - setup WNS before and after repair (ns)
     - -0.940, +0.807
     - -0.973, +0.627
   * - ECO room: grant loop, ingress commit, ingress control (ns)
     - 1.82, 2.59, 9.52
     - 1.75, 2.77, 9.65
   * - overflow of the placement route (tracks)
     - 443
     - 219
   * - scan chains
     - 9,028 flops, 1,128 to 1,129 a chain
     - 9,048 flops, 1,131 a chain

The placed path from ``list_read`` to the stream mux had 36 cells, as run 11
had about 35. The worst path after repair is at the tunnel's response port
in both (``tun_rsp_valid`` to ``u_tunnel.segment_ready[1]``), whose RTL did
not change, so its 0.18 ns shows how far placement alone moves a figure.

The floorplan sizes the core from the netlist's cell area at 48%, so the
smaller netlist gave a core of 1,917.28 um in place of 1,925.56 um (die
area 2,805,241 um2 against the frozen 2,817,270 um2). The outline is
therefore no longer the frozen one unless the floorplan takes it as fixed.

Not run
-------

No clock tree, routing, sign-off timing or gate-level simulation was run on
these commits, and the figures above will move with the layout's buffering
and wires.

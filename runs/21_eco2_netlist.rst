ECO 2 as a netlist edit (trial on the routed base)
==================================================

Run 17 showed that ECO 1 taken from a whole resynthesis needs about 3,569
cells. ECO 2 is therefore written as a netlist edit. ``eco/eco2_points.py``
finds the rectification points in the routed netlist and writes
``eco/eco2_edit.tcl``, which the ECO stage sources on the routed database.
The flat netlist keeps only register names, so the script simulates every
net from random register outputs and inputs (4,096 patterns, read
addresses drawn near the registers, CRC bits mostly clear) and matches each
net's signature against the RTL signal computed from the same values. The
proof of the edited netlist then decides.

ECO 2 starts from ECO 1's routed database, which does not exist yet, so the
edit was generated and proved on run 16's routed base (commit 4c6c43c).
The trial RTL it was proved against is the base RTL with the ingress and
register file parts of ``eco/eco2.patch``, with ``ID`` going from 0x504B0001
to 0x504B0003.

The cut
-------

In the ingress, ``commit_now`` (``end_valid & end_keep``) is one net with
two inverted copies. Their readers split cleanly: the bypass and the three
stream enables (commit and committed pointer) on one side, the two counter
events on the other. We put the drop term in front of each group that must
see ``store_now``, as ``~store_now = ~commit_now | crc_failed & DROP_CRC``,
one cell per group. ``crc_failed`` is taken from the copy nearest each
group, because the bypass feeds the ingress's take decision and a long wire
there cost about 3 ns of slack in a first try. The new register bit copies
the next-state cells of ``DROP_CORRECTED`` with bit 0's write data.
``read_data`` uses enable flip-flops, so their D pins carry the read value,
and the read-back and the ``ID`` bit are ORed in there.

.. list-table::
   :header-rows: 1

   * - Point
     - Net in run 16's netlist
     - Found by
   * - ``~commit_now``, bypass reader (``_35810_``/A1)
     - ``net13164``
     - signature
   * - ``~commit_now``, stream enable readers (``_37092_``, ``_37094_``, ``_37096_``)
     - ``net13165``
     - signature, and the readers' fanout to registers other than
       ``crc_error`` and ``length_mismatch``
   * - ``crc_failed``
     - ``_22688_`` (bypass group), ``net13290`` (stream enables)
     - signature, nearest copy in the DEF
   * - read of word 5 (``INGRESS_CONTROL``) and word 0 (``ID``)
     - ``_02926_``, ``_02789_``
     - signature
   * - ``axi_wdata[0]`` after its input buffer
     - ``net13885``
     - signature and the buffer's input port
   * - ``DROP_CORRECTED`` next state, its core copy's hold buffer
     - ``_66238_``, ``_36984_``, ``hold20492``
     - cells between the sibling's D and its Q, copy Q and ``axi_wdata[1]``

.. list-table::
   :header-rows: 1

   * - New cell
     - Master
     - Function
   * - ``u_register_file.drop_crc$_DFFE_PP_``
     - sdfxtp_1
     - ``DROP_CRC``, clock ``_00545_`` (gate ``g_register_gate[4]``), scan after ``drop_corrected`` in chain 0
   * - ``eco2_u_next_1``, ``eco2_u_next_2``
     - a221o_1, and2_1
     - its reset, restore and write select
   * - ``u_register_file.copy_drop_crc$_DFF_PP0_``
     - sdfrtp_1
     - core copy, clock ``_00546_`` (gate ``g_copy_gate[4]``), reset ``net9735``, scan after ``copy_drop_corrected`` in chain 0
   * - ``eco2_u_next_3``
     - clkdlybuf4s50_1
     - hold delay of the copy's D, as on the sibling
   * - ``eco2_u_read_drop_crc_4``
     - a21o_1
     - ``read_data[0]`` gets word 5 and ``DROP_CRC``
   * - ``eco2_u_read_id_1_5``
     - or2_1
     - ``read_data[1]`` gets word 0 (``ID`` low byte 0x01 to 0x03)
   * - ``eco2_u_store_n_6``, ``eco2_u_store_n_7``
     - a21o_1
     - ``~store_now`` for the bypass and for the stream enables

Each new flip-flop joins the one gate output that clocks its sibling, so
both leaves now have two sinks. Chain 0 grows from 1,131 to 1,133 flip-flops,
and the other seven keep 1,131. The start nets that gain or lose a pin, and
so need the router, are listed in the edit script's header (19 nets, among
them the two clock leaves and two scan enable nets).

.. image:: 21_eco2_cells.png
   :alt: New cells (red) among the start cells: register file, stream enables, bypass

The picture shows the trial's placement, from left to right the register
file (1,490 to 1,680 um by 20 to 110 um), the stream enable group and the
bypass group. It was drawn by ``runs/eco_cells.py`` from the trial's DEF.

Trial layout and proof
----------------------

``tools/eco_edit_trial.sh`` (three threads) ran ``checks/eco_edit_trial.tcl``
in the layout tool, which applied the committed edit to a copy of run 16's
database, legalized with every start cell held and wrote the netlist, and
then ``tools/prove.sh`` against the trial RTL. The generator and the edit
are those of commit 19577e8, and run 16's build tree was the start.

.. code-block:: text

   eco2: edit applied, 9 cells added
   trial: 9 cells added, 0 removed, 0 start cells moved, largest 0.00 um
   trial: u_register_file.drop_crc$_DFFE_PP_ at (1536.4, 65.3), 66.2 um from its target
   trial: eco2_u_store_n_6 at (769.1, 448.8), 1.4 um from its target

The proof ended equivalent (exit 0) and compared 996 of 996 points. The
trial and the proof took 4 min 25 s of wall time. New cells and nets have
different names (``eco2_u_*`` and ``eco2_*``), since a cell named like its
output net stopped the scan shift check's simulator build in a first run.
The bad-input proofs below ran on that first edit, which differs only in
those names. The tools' own lines are in the tool layer's log excerpts,
section "Record 21".

Cells: 9 added, none removed or resized, no start cell moved. The register
file has no free site near its siblings, so its seven new cells landed 36
to 90 um from their targets (the two flip-flops 66 um from their siblings),
and the two ingress cells 1.4 and 22.3 um.

Timing at the slow corner, ``func`` mode, with placement parasitics on both
DEFs (not the routed figures of run 16's sign-off):

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Base
     - Trial
   * - setup, worst (``core_clk``)
     - 0.18
     - 0.16
   * - setup, ingress take path (``u_skid1_gate``)
     - 1.74
     - 0.20
   * - setup, ``write_pointer[9]``
     - 2.86
     - 0.50
   * - setup, ``commit[0]``, ``committed_pointer[0]``
     - 7.64, 7.08
     - 4.14, 3.57
   * - setup, ``read_data[0]``, ``read_data[1]`` (``cfg_clk``, from ``axi_araddr``)
     - 1.00, 1.22
     - 0.48, 0.27
   * - hold, worst
     - 0.41
     - 0.39

Seen to fail on bad inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - run 16's unedited netlist against the trial RTL
     - not equivalent (exit 1), first at ``axi_rdata[1]``, 8 min 35 s
   * - the edit without the bypass reader's move
     - no answer within the budget (exit 2, 1,186 s of 1,200), so no pass
   * - the generator on the edited netlist
     - ``eco2 points: the ID low byte is 0x03 already``
   * - the edit with one reader expected on the wrong net
     - ``eco2: _37094_/C is not on net13164``, no database written

Run 16's own netlist against the base RTL proved equivalent (exit 0, 47 s),
so the base the edit starts from is the one the RTL describes. The missing
bypass move was not refuted, because a difference needs a dropped packet
followed at once by a packet of its stream. It fails the gate only as an
undecided proof.

The scan shift check (``checks/scan_shift``, three threads) on the edited
netlist, with run 16's chain list and the two new flip-flops inserted after
their siblings, passed all eight chains: chain 0 measured 1,133, the others
1,131, 9,050 flip-flops and 2 lockup latches.

For ECO 2's stage
-----------------

The committed ``eco/eco2_edit.tcl`` is made from run 16's netlist, so the
``ID`` part is wrong for ECO 1's database (0x02 to 0x03 sets bit 0, not bit
1). The stage must run ``eco/eco2_points.py`` on ECO 1's routed netlist and
DEF and source the fresh edit. Every pin the edit moves is checked against
the net it was found on, and a missing name ends the edit with an error.
The register file has no free sites within 10 um of the siblings, so the
stage's legalization must let start cells there give way. It then routes
the new nets and the 19 start nets, and repairs.

Not run: routing and the router's figures, extraction, the sign-off run,
``check-eco2``, hold at the fast corner, and the bench, since the RTL patch
was not rewritten.

Weaknesses
----------

- The ingress take path keeps 0.20 ns in this estimate against the 1.5 ns
  the specification's ECO provisions reserve, because ``crc_failed`` arrives
  late (4.4 ns after the clock, from CRC registers about 1,000 um away). If
  the routed slack falls short, the specification's fallback moves the CRC
  zero test into the packet end record. That adds a register the RTL lacks,
  which the proof must relate to the CRC register. It was not tried.
- The register file's new cells sit up to 90 um from their siblings in the
  trial. The two flip-flops on a gate output with one sink so far will
  change that leaf's skew.
- Signatures find nets by simulation only. A net that matches on 4,096
  patterns but differs elsewhere would be caught by the proof, not by the
  generator.
- A missing bypass move ended undecided rather than refuted, so the gate
  catches such a fault only because an undecided proof fails.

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

Not run in the trial: routing and the router's figures, extraction, the
sign-off run, ``check-eco2``, hold at the fast corner, and the bench, since the RTL patch
was not rewritten.

The stage on ECO 1's database
-----------------------------

``make eco2`` now writes the edit into ECO 2's build folder with
``eco/eco2_points.py`` from ECO 1's routed netlist and DEF and the slow
Liberty, and the stage sources that file. ECO 2 takes ECO 1's routed
database as it stands, so a new ECO 1 layout reruns the generator and the
stage but never ECO 1 itself. The start was ECO 1's database from the stage
run B of the run record "ECO 1 as a netlist edit" (netlist sha256
e7963c4968fcc30f), with run 16's build tree under it. All runs used four
threads, three for the proofs.

The committed stage stopped before legalization. Its check of the start
placement applies the and2_0 and tie cell padding of the current flow to
every cell, and neither run 16 nor ECO 1 was placed with it (184 and 185
cells fail, all of them start cells). We therefore ran a copy of the stage,
kept in the build folder, that applies the padding to the new cells only
(``ECO_APPLY=`` on the make line). The committed stage was not changed. The
tool lines are in the tool layer's log excerpts, section "Record 21, ECO 2
stage on ECO 1's database".

Run 1 used the generator of the trial (commit c8e28c0). On ECO 1's netlist
it found the same points as on run 16's except for the ``ID``. ECO 1 reads
0x02 through its own gate ``eco1_id0`` (an and2b that clears bit 0 on an
``ID`` read), so bit 0 got the read-back gate and then an OR with the
``ID`` decode, three gates in series on ``read_data[0]``. At sign-off that
path missed by 1.108 ns, against 0.147 ns in ECO 1, and became the block's
worst.

For run 2 (commit c0ef770) the generator first looks at the inputs of the gate that drives
the bit, and takes an input that already carries the wanted value. Here
that is ``_02921_``, the value before ECO 1's gate, which reads 1 on an
``ID`` read. The edit then has 8 cells, ``read_data[0]`` sees only the
read-back gate, and ``eco1_id0`` is left in place without loads. On run
16's netlist the generator writes the same edit as before.

.. code-block:: text

   eco2 cells_added 8 cells_removed 0 cells_resized 0 cells_moved 5 repair_cells 0 diodes 0
   eco2 largest_displacement_um 9.66 new_cell_largest_displacement_um 91.77
   eco2 setup_ns start -1.556 eco -1.556 through_edit -0.738 (placed estimate 0.248)
   eco2 hold_ns start 0.087 eco 0.087 through_edit 0.225 (placed estimate 0.220)
   eco2 nets_rerouted 33 router_markers 31 edit_antenna_violations 0 after_repair 0 antenna_rounds 0 block_antenna_violations 119

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1 (start)
     - Run 1
     - Run 2
   * - cells added (edit, repair, diodes)
     -
     - 17 (9, 6, 2)
     - 8 (8, 0, 0)
   * - start cells moved, largest move
     -
     - 10, 9.66 um
     - 5, 9.66 um
   * - new cells, farthest from first place
     -
     - 91.8 um
     - 91.8 um
   * - setup, four scenes, stage's extraction
     - -1.556 ns
     - -1.556 ns
     - -1.556 ns
   * - setup at ``read_data[0]``, ``func`` slow, stage's extraction
     - -0.545 ns
     - -1.529 ns
     - -0.738 ns
   * - ingress take path (``u_skid1_gate``)
     - not reported
     - +0.276 ns
     - +0.032 ns
   * - hold, four scenes (through the edit)
     - +0.087 ns
     - +0.087 ns (+0.246 ns)
     - +0.087 ns (+0.225 ns)
   * - nets rerouted, router markers
     - 31 markers
     - 41, 31
     - 33, 31
   * - antenna misses on changed nets, in the block
     - 119 in the block
     - 2 (0 after 2 diodes), 120
     - 0, 119
   * - sign-off setup, ``func`` at ss_100C_1v60
     - -0.643 ns (``head[27]``)
     - -1.108 ns (``read_data[0]``)
     - -0.643 ns (``head[27]``)
   * - sign-off ``read_data[0]``, ``read_data[1]``
     - -0.147 ns, -0.334 ns
     - -1.108 ns, -0.344 ns
     - -0.482 ns, -0.341 ns
   * - sign-off hold
     - +0.085 ns
     - +0.085 ns
     - +0.085 ns

The stage repairs only when the placement estimate through the new cells
is negative. In run 1 it was (-0.399 ns), and two of the 6 buffers went
beside the store gates, where the ingress take path kept 0.276 ns. In run 2 the estimate was +0.248 ns, so
nothing was repaired, and after routing the take path kept 0.032 ns and
``read_data[0]`` lost 0.19 ns to the read-back gate. The largest move in
both runs is ECO 1's ``eco1_id1``, slid 9.66 um to make room beside
``read_data``. The 31 router markers are ECO 1's, at the same places (met3
and met4 spacing at the SRAM supply columns). The new flip-flops are on
``_00545_`` (``cfg_clk``, position 79 of chain 0) and ``_00546_``
(``core_clk``, position 589), the gate outputs that clock their siblings.
The generator takes 16 s and the stage about 2 min 30 s.

The proof of each run's routed netlist against the RTL with both patches
ended equivalent (exit 0): run 1 in 5 min 54 s, and again in 6 min 17 s
after a rerun of the stage wrote the same netlist (same sha256), and run 2
in 5 min 24 s.

``make check-eco2`` on run 2:

.. code-block:: text

   ok: eco displacement: cells_added 8 cells_removed 0 cells_resized 0 cells_moved 5 largest_displacement_um 9.66 (limits 10.0 um, 200 moved, 150 added)
   ok: eco frozen: 6 macros, 2 special nets with 30600 wires and vias unchanged
   eco scan and clock: u_register_file.drop_crc$_DFFE_PP_ clock _00545_ (cfg_clk/rise), chain 0 position 79
   eco scan and clock: u_register_file.copy_drop_crc$_DFF_PP0_ clock _00546_ (core_clk/rise), chain 0 position 589
   eco scan and clock: chain 0 branches or stops after 939 flops (0 scan pins on u_frame_scheduler.request[0])
   FAIL: eco scan and clock: 199 faults; 2 new flops, 8 chains of 937 to 1134 flops (17.4%), 9053 scan flops

The scan fault is ECO 1's broken chain 0 at ``request[0]``'s shared
buffer, with the same 199 faults as ``check-eco1``. Chain 0 is two flops
longer than in ECO 1, and both new flops lie before the break. Run 1 gave
the same check results, with 17 cells added and 10 moved.

The sign-off run (``--only slack,electrical,equiv,logic,goals``, four
threads, 6 min 41 s for run 2) ended ``SIGNOFF FAIL``. ECO 1's own figures
in the table come from ``--only slack`` on its sign-off file. Run 2 leaves
the worst setup at ECO 1's -0.643 ns, with 112 endpoints missing against
111, and the same hold.

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 391 s
           fail setup/func/ss_100C_1v60: -0.64267 ns (at least 0), u_tunnel.segment_ready[0]$_DFF_PP0_/Q to g_stream[2].u_stream_buffer.head[27]$_DFFE_PP0P_/D; 112 of 18575 endpoints miss, by 22.59 ns in all
   FAIL  electrical   7 of 19 items passed, 389 s
           fail slew/func/ss_100C_1v60: 136 pins over; worst eco2_u_store_n_5/A2 3.422 ns (at most 0.75), eco2_u_store_n_6/A2 3.398 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 191 pins over; worst u_register_file.copy_drop_crc$_DFF_PP0_/Q 263.8 fF (at most 115.4), ...
   ERROR rtl          0 of 1 items passed, 27 s
           error run: yosys exited with 1: .../layout/final.v:182649: ERROR: Cannot add cell `\eco1_booked0' because a signal with the same name was already created at ...

The electrical misses are new in run 2. The core copy of ``DROP_CRC`` is a
sdfrtp_1 in the register file that drives both store gates, 1,149 um and
374 um away in x plus y (264 fF against 115 fF, 3.4 ns of slew). Run 1's repair
had buffered that net. Both runs also leave slew between 0.9 and 1.3 ns at
pins that the edit added far out on start nets (``eco2_u_next_2``, the
read-back gate), and the stage has no repair for slew or capacitance.
The other slew and capacitance misses (123 pins in run 1, led by
``load_slew29508`` and the SRAM read outputs) come with the start.
ECO 1's electrical figures were not measured.

The ``equiv``, ``rtl``, ``structure``, ``crossings`` and ``frozen`` checks
could not read the netlists. ECO 1's edit names cells like their output
nets (``eco1_booked0`` and others), which the sign-off's netlist reader
refuses, in ECO 2's netlist and in ECO 1's as the frozen start alike. So
the ``[frozen]`` exceptions for the two new flip-flops are not yet seen to
match what sign-off prints, and ``goals`` measured no ``cells_added`` or
``cells_moved``. ``size`` passed.


.. image:: 21_eco2_stage.png
   :alt: New cells (red) of stage run 2: register file, read data, stream enables, bypass

The picture shows run 2's placement in four panels, from left to right the
register file (1,515 to 1,565 um by 10 to 85 um), the read data gate, the
stream enable group and the bypass group. It was drawn by
``runs/eco_cells.py`` from the stage's DEF. The stage's own picture of the
changed region spans all four groups and shows mostly an SRAM.

Not run: the committed stage to the end (it stops as above), the scan
shift check on the stage's netlist, the bench on the rewritten patch (its
changed lines are the same), and the sign-off groups other than those
named.

The stage with repair
---------------------

Run 3 is ``make eco2`` on main after the stage began to repair the new
nets every time, starting with ``repair_design``. It added 27 cells (8 edit,
18 repair, 1 diode) and missed twice. Three register file cells (``_33859_``,
``_33865_``, ``_56437_``) ended 12.42 um from their start, and setup through
the edit fell to -1.848 ns at ``read_data[0]``. A copy of the stage that
printed the start cells' moves after each step showed the cause of the first.
The row search slid the three cells by 9.66 um, and ``repair_design`` then
slid them by another 2.76 um while legalizing its buffers, although every
start cell was held with dont_touch. The second came from the read-back
gate. It found no free site near ``read_data[0]`` and landed 127 um away, so
the start net ``_02921_`` grew long, and the limit repair put four buffers
on it, one of them 70 um the other way.

.. code-block:: text

   PROBE after first legalize: 9.66 _33859_ _33865_ _35381_ ... _56437_ hold25162
   PROBE after repair_design: 12.42 _33859_ _33865_ _35381_ ... _56437_ hold25162

We changed three things. The stage now locks the start cells while
``repair_design`` runs, so its legalization can only place new buffers, and
the row search and legalizer then find them a place. Locking them for the
setup repair as well was tried on ECO 1 and made it worse (the repair was
taken back and the block ended at -1.223 ns against -0.798), so the setup
repair keeps them unlocked. The row search now starts a gap at the rightmost
cell edge so far. A padded and2_0 of the start reaches one site under the
tap cell before it, and the gap taken from the tap's edge had put
``eco2_u_next_2`` on top of that and2_0 (the 91 um and 133 um legalizer moves
of runs 3 and 4). In the edit, the read-back gate takes the place of ECO 1's
``eco1_u_id0``, which run 2 had left without loads. The generator removes that
gate once the move has left it without readers, and the stage reroutes the
nets of a removed cell. The edit thus adds 8 cells and removes 1.

Run 4 had the edit and the lock over the whole repair, and run 5 is the
committed stage (commit dea9277) with the committed generator (commit
f174916). Both started from the ECO 1 database that run 3 started from
(141 cells added), with four threads and three for the proofs.

.. code-block:: text

   eco2 cells_added 14 cells_removed 1 cells_resized 0 cells_moved 5 repair_cells 6 diodes 0
   eco2 largest_displacement_um 9.66 new_cell_largest_displacement_um 92.85
   eco2 setup_ns start -0.798 eco -0.798 through_edit -0.445 (placed estimate 0.248)
   eco2 hold_ns start 0.087 eco 0.087 through_edit 0.262 (placed estimate 0.239)
   eco2 nets_rerouted 29 router_markers 31 edit_antenna_violations 0 after_repair 0 antenna_rounds 0 block_antenna_violations 114

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
     - Run 5
   * - cells added (edit, repair, diodes), removed
     - 27 (8, 18, 1), 0
     - 14 (8, 6, 0), 1
     - 14 (8, 6, 0), 1
   * - start cells moved, largest move
     - 11, 12.42 um
     - 5, 9.66 um
     - 5, 9.66 um
   * - new cells, farthest from first place
     - 99.8 um
     - 92.9 um
     - 92.9 um
   * - ``eco2_u_next_2``, legalizer move
     - 91.0 um
     - 133.5 um
     - none (beside ``eco2_u_next_1``)
   * - setup, four scenes, stage's extraction
     - -1.848 ns
     - -0.798 ns
     - -0.798 ns
   * - setup through the edit (``read_data[0]``)
     - -1.848 ns
     - -0.445 ns
     - -0.445 ns
   * - hold, four scenes (through the edit)
     - +0.087 ns (+0.260 ns)
     - +0.087 ns (+0.262 ns)
     - +0.087 ns (+0.262 ns)
   * - nets rerouted, router markers
     - 47, 31
     - 29, 31
     - 29, 31
   * - antenna misses on changed nets, in the block
     - 1 (0 after 1 diode), 114
     - 0, 114
     - 0, 114

The largest move is ECO 1's ``eco1_u_id1`` and its row neighbours, slid by
the row search as in run 2. The 31 router markers are ECO 1's. Runs 4 and 5
gave the same figures, and differ only in the place of ``eco2_u_next_2``,
which is off the worst paths. ``make check-eco2`` on run 5 (run 4 gave the same lines):

.. code-block:: text

   ok: eco displacement: cells_added 14 cells_removed 1 cells_resized 0 cells_moved 5 largest_displacement_um 9.66 (limits 10.0 um, 200 moved, 150 added)
   ok: eco frozen: 6 macros, 2 special nets with 30600 wires and vias unchanged
   ok: eco scan and clock: 2 new flops, 8 chains of 1131 to 1134 flops (0.3%), 9053 scan flops

The proof of run 5's routed netlist against the RTL with both patches
ended equivalent (exit 0) in about 5 min 20 s, as did run 4's. Both runs
wrote the same netlist (sha256 b0e418d5bae3ecbd).

The sign-off run on run 5 (``--only slack,electrical,equiv,rtl,goals``,
four threads) passed ``equiv`` (6 of 6 items). ``slack`` and ``electrical``
failed on start paths and pins alone. No slew or capacitance miss is on a
new cell or net, against 191 capacitance misses led by the ``DROP_CRC``
core copy in run 2.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 258 s
   FAIL  electrical   7 of 19 items passed, 371 s
           fail slew/func/ss_100C_1v60: 95 pins over; worst load_slew29508/A 1.746 ns (at most 0.75), load_slew27858/A 1.592 ns (at most 0.75)
   FAIL  slack        41 of 42 items passed, 372 s
           fail setup/func/ss_100C_1v60: -0.36436 ns (at least 0), g_stream[1].u_stream_buffer.g_slot[8].word_stored[63]$_DFF_P_/Q to u_stream_mux.fetch_word[63]$_DFF_P_/D; 10 of 18575 endpoints miss, by 1.842 ns in all

``rtl`` passed (7 of 7 items, 1,040 s), but it is not a full proof there,
since 246 of 27,669 compare points (framer lane words) rest on 20,000 random
cycles. ``goals`` ended in an error with 0 of 5 items, because this
selection of groups measures none of its figures (``cells_added``,
``cells_moved``, ``die_area_um2`` and the two bench rates). The run ended
``SIGNOFF FAIL``.

.. list-table::
   :header-rows: 1

   * - Sign-off setup, ``func`` at ss_100C_1v60
     - ECO 1 (run record 20)
     - Run 2
     - Run 5
   * - ``read_data[0]``
     - -0.147 ns
     - -0.482 ns
     - -0.162 ns
   * - ``read_data[1]`` (a start path)
     - -0.334 ns
     - -0.341 ns
     - -0.342 ns

The committed stage was also run on ECO 1, from run 16's database copied
with its stamps. We ran the stage command of ``make eco1`` by hand into a
scratch folder, because ECO 2's start is the ECO 1 database in the build
tree and a new ECO 1 would have changed it under the ECO 2 runs. Its netlist
was proved against the RTL with ECO 1's patch (exit 0, about 4 min), and the
displacement and frozen checks passed. The scan and clock check was not run
on it.

.. code-block:: text

   eco1 cells_added 137 cells_removed 0 cells_resized 0 cells_moved 137 repair_cells 42 diodes 6
   eco1 largest_displacement_um 7.36 new_cell_largest_displacement_um 103.96
   eco1 setup_ns start -0.799 eco -0.798 through_edit -0.678 (placed estimate -0.697)
   eco1 nets_rerouted 492 router_markers 31 edit_antenna_violations 5 after_repair 4 antenna_rounds 3 block_antenna_violations 115

Against the ECO 1 database in use (141 cells, 135 moved, through the edit
-0.612 ns, 1 antenna miss left on edited nets) this is 4 cells fewer, the
same worst setup and largest move, 0.066 ns less through the edit and 4
antenna misses left on edited nets. With the start cells locked for the
setup repair too, ECO 1 ended at -1.223 ns, which is why that lock was
dropped.

Not run: the bench on the patches (unchanged), the sign-off groups other
than those named, hold at the fast corner outside the stage's figures,
``check-eco1`` on the new ECO 1 stage run, and ECO 2 on that new ECO 1
database.

.. image:: 21_eco2_stage.png
   :alt: New cells (red) of stage run 5: register file and read data, stream enables, bypass

The picture shows run 5's new cells in three panels, from left to right the
register file with the read-back gate (1,515 to 1,650 um by 45 to 95 um),
the stream enable group and the bypass group. It was drawn by
``runs/eco_cells.py`` from the stage's DEF.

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
- The ingress take path keeps 0.032 ns after routing in run 2 (0.276 ns
  in run 1, with repair buffers), far short of the 1.5 ns that the
  specification's ECO provisions reserve.
- The stage repairs the new cells only on placement estimates. In run 2
  these were positive, and the routed ``read_data[0]`` and take paths were
  not repaired.
- Since run 4 the edit removes ECO 1's ``eco1_u_id0``. The removal is
  checked only for loads on its output net, and the stage finds the nets of
  a removed cell from the start's pin list.
- The setup repair runs with the start cells unlocked, so its own
  legalization can still slide them. Nothing in the stage stops at a move
  over 10 um; only the displacement check reports it.
- With the committed stage, ECO 1 keeps 4 antenna misses on edited nets
  after three diode rounds, against 1 in the database in use.
- The stage's padding check does not hold a new cell away from the left
  edge of a start and2_0, so a new cell there can bring back an npc.2
  marker. None of this run's new cells is an and2_0 or a tie cell.
- Runs 1 and 2 carried the faults of ECO 1's run B: chain 0 broken at
  ``request[0]``, setup at -0.643 ns at sign-off, and cells named like
  nets, which stopped five of sign-off's logic checks. ECO 1's runs D to F
  have none of them (run record 20).
- The core copy of ``DROP_CRC`` drives both store gates from the register
  file on a single sdfrtp_1, and relies on the stage's limit repair for
  its buffers (six in run 5).

Run 6, the released ECO 2
-------------------------

``make eco2 THREADS=8`` at commit b6ba84f, on ECO 1's run F (137 cells),
with the edit generated afresh from that database:

.. code-block:: text

   eco2 cells_added 16 cells_removed 1 cells_resized 0 cells_moved 2 repair_cells 6 diodes 2
   eco2 largest_displacement_um 9.66 new_cell_largest_displacement_um 92.85
   eco2 setup_ns start -0.798 eco -0.798 through_edit -0.434 (placed estimate 0.248)

The proof against the RTL with both patches passed (exit 0), and ``make
check-eco2`` passed: 2 start cells moved by at most 9.66 um, ``DROP_CRC`` on
``_00545_`` at chain 0 position 79 and its core copy on ``_00546_`` at
position 589, chains of 1,131 to 1,134 flops. ``make check-same-outline``
on the base's and this revision's final DEFs printed ``ok, same outline and
pins`` (360 pins, 502 shapes). Its sign-off is in the README and the open
list.

Run 6's whole sign-off (``signoff run signoff/packetizer_eco2.toml -j 6
--record``, 35 minutes) read:

.. code-block:: text

   SIGNOFF FAIL packetizer-eco2 (not signed off): 24 passed; failed: routing, antenna,
   drc, slack, clocks, electrical
   fail setup/func/ss_100C_1v60: -0.39964 ns, u_back_channel.u_drop_sync.stage2[15]
        to u_register_file.read_data[1]; 7 of 18575 endpoints miss
   fail slew/func/tt_025C_1v80 (clocks): 227.13 ps, u_register_file.copy_drop_crc; 17 of 9055 pins
   fail nets (antenna): 120 nets
   PASS bench, coverage, mutants, gatesim, equiv, rtl, frozen, goals, lvs, ir

The new flop ``copy_drop_crc`` hangs on its sibling's gate output from
about 90 um away, which gives the worst clock slew of this level.

With the open list in place, ``signoff run signoff/packetizer_eco2.toml
--only antenna`` on the same layout read ``OPEN antenna`` (SIGNOFF PARTIAL),
so its ``packetizer*eco*`` rows cover this level.

On run 23's base
----------------

``make eco2 THREADS=8`` at commit c4cd6c6, on ECO 1's database laid on run
23 (run record 20, section "On run 23's base"). The edit was generated
afresh from that database, and ``eco2_points.py`` was not changed:

.. code-block:: text

   eco2 points: ID low byte 0x02, INGRESS decode _02926_, ID decode _02789_
   eco2 points: crc_failed net4600, readers moved 4: _35810_/A1, _37092_/D, _37094_/C, _37096_/C
   eco2 points: 9 cells added, 1 removed (eco1_u_id0), written to build/packetizer_eco2/edit/eco2_edit.tcl

   eco2 cells_added 10 cells_removed 1 cells_resized 0 cells_moved 2 repair_cells 1 diodes 0
   eco2 largest_displacement_um 9.66 new_cell_largest_displacement_um 102.04
   eco2 setup_ns start -1.224 eco -1.224 through_edit -0.546 (placed estimate 0.386)
   eco2 hold_ns start 0.097 eco 0.097 through_edit 0.390 (placed estimate 0.364)
   eco2 nets_rerouted 20 router_markers 31 edit_antenna_violations 0 after_repair 0 antenna_rounds 0 block_antenna_violations 133

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6 (ECO 1 run F)
     - Run 23's base
   * - cells added, removed
     - 16, 1
     - 10, 1
   * - start cells moved, largest move
     - 2, 9.66 um
     - 2, 9.66 um
   * - setup, start and after, stage's extraction
     - -0.798 ns, -0.798 ns
     - -1.224 ns, -1.224 ns
   * - setup through the edit
     - -0.434 ns
     - -0.546 ns
   * - hold, start and through the edit
     - not recorded
     - +0.097 ns, +0.390 ns

The stage took 1.4 min. The routed netlist was proved equal to the RTL with
both patches (``Verdict: EQUIVALENT (exit 0)``, three threads, about 4.5
min). ``make check-eco2`` and ``make check-same-outline`` passed:

.. code-block:: text

   ok: eco displacement: cells_added 10 cells_removed 1 cells_resized 0 cells_moved 2 largest_displacement_um 9.66 (limits 10.0 um, 200 moved, 150 added)
   ok: eco frozen: 6 macros, 2 special nets with 15738 wires and vias unchanged
   ok: eco scan and clock: 2 new flops, 8 chains of 1131 to 1134 flops (0.3%), 9053 scan flops
   same_outline: ok, same outline and pins

``DROP_CRC`` is on ``_00545_`` at chain 0 position 70 and its core copy on
``_00546_`` at position 583. The block's worst setup is ECO 1's
``booked[7]`` path. The edit's own worst is the ingress take path from
``crc[2]`` through ``eco2_u_store_n_7`` and the bypass to ``bank_write[0]``
(-0.546 ns). The same path reaches the two skid gates at -0.344 and -0.072
ns. This is the weakness named above (``crc_failed`` arrives late), and it
now misses. The fallback that moves the CRC zero test into the packet end
record was not tried.

On run 26's base
----------------

``make eco2 THREADS=8`` at the flow of commit 4dc3bae, on ECO 1's database
laid on run 26 (run record 20, section "On run 26's base"), with the edit
found afresh in it:

.. code-block:: text

   eco2 points: ID low byte 0x02, INGRESS decode _02926_, ID decode _02789_
   eco2 points: crc_failed net4641, readers moved 4: _35810_/A1, _37092_/D, _37094_/C, _37096_/C
   eco2 points: 10 cells added, 1 removed (eco1_u_id0), written to build/packetizer_eco2/edit/eco2_edit.tcl

   eco2 cells_added 11 cells_removed 1 cells_resized 0 cells_moved 7 repair_cells 1 diodes 0
   eco2 largest_displacement_um 9.66 new_cell_largest_displacement_um 83.31
   eco2 setup_ns start -1.259 eco -1.259 through_edit -0.568 (placed estimate 0.183)
   eco2 hold_ns start 0.088 eco 0.088 through_edit 0.258 (placed estimate 0.246)

The project's proof against the RTL with both patches passed, and ``make
check-eco2`` and ``make check-same-outline`` passed (11 added, 1 removed,
7 moved, largest move 9.66 um; two new flops in chain 0; the same outline
and 360 pins as the base).

The whole sign-off, recorded with ``--record``, reads SIGNOFF OPEN with 27
checks passed (``SIGNOFF OPEN packetizer-eco2 (not signed off): 27 passed;
open: slack, clocks, electrical``). Open:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 26's base
   * - setup at ss
     - -0.892 ns at 80 endpoints, ECO 1's path (run record 20)
   * - slew pins over 0.75 ns
     - 33, worst as in ECO 1 (the four more were not traced)
   * - clock slew at tt
     - 178.35 ps against 150 at 2 pins, ``copy_drop_crc/CLK`` the worst
   * - antenna, routing, DRC and equivalence
     - pass

The two clock pins are ECO 2's ``DROP_CRC`` flop and its core copy. They
hang on their siblings' gate outputs, as the requirements ask, but the
rows around the register file are full and the flops stand away from the
leaf's other sinks. The clock tree is frozen for the ECO, so neither the
gate nor the leaf can be made stronger.

On run 27's base
----------------

With ECO 1's ``ID`` change inside the read mux, ECO 2 replaces ECO 1's gate
in bit 0's read mux by one that also takes DROP_CRC on an INGRESS read
(run record 25). Its own drop path, from the CRC registers in the west
channel to the write pointer in the east column, then misses setup by
0.632 ns, and its two flops stand 38 and 44 um from their clock gates.

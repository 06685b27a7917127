ECO machinery on a scratch change
=================================

The two functional ECOs edit a routed database in place, so that placement,
clock tree and routing stay as they were wherever the function does not
change. Their RTL patches were not written yet, so the stage was built and
run on a scratch change of our own: bit 2 of the INGRESS register
(``ingress_scratch``), written through AXI like bit 1 and read back at bit 2,
behind the same clock gate. The change lived in a patch in the build folder
and was never committed. For ECO 2 a second scratch patch added bit 3
(``ingress_spare``) on top of the first.

The start was the base revision's routed database as built on this machine
(its routed ECO stage ended at 106 router markers, as s3-backend3 did), copied
into the build folder with its synthesized netlist. The stage ran as
``make eco1 ECO1_PATCH=<scratch patch>`` and then ``make eco2`` with both
scratch patches, with 4 threads, on the flow of commit 36ee1f1. ECO 1's
figures came out the same on commit 4ec181c, before substitutions; there the
read-back's register pin was reconnected, here the net before it is
substituted. ECO 2 on 4ec181c added 67 cells and left 71 router markers; the
router's count moves by some ten markers from run to run. The sections below
name what earlier runs of the stage showed.

How the stage works
-------------------

1. The patched copy of the sources is synthesized with the base script.
2. The equivalence checker compares the start and patched netlists with the
   registers paired by name, and lists points that differ, each with a
   witness.
3. ``flow/eco_diff.py`` simulates the start database's netlist and the
   patched netlist on 8,192 patterns, the witnesses among them. Every
   register whose simulated next state differs joins the listed points.
   Where moving the start's readers of one net to a new value mends changed
   registers and leaves every other register and output as the patched
   netlist has it, that net is substituted. The rest of the changed
   registers get the cones of their pins, copied from the patched netlist.
   A net whose simulated value the database already has is taken from there,
   unless a substitution feeds it.
4. ``flow/eco_apply.tcl`` makes the cells, reconnects the changed pins,
   removes the logic that nothing reads any more, and places the new cells.
   Start cells are LOCKED around each ``detailed_placement``. New flops sit
   beside a sibling on the same clock gate, take its clock leaf and scan
   enable, and follow it in its scan chain.
5. Repair is held to the new cells and nets, on placement estimates. The
   wires of every changed net are removed, and the incremental global route
   and the detailed router draw them again. The antenna repair is held to the
   changed nets, then fill and the supply connections follow.
6. The routed netlist is proved equal to the patched RTL (``tools/prove.sh``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1 (bit 2)
     - ECO 2 (bit 3, on ECO 1)
   * - points that differ
     - 3 (``ingress_scratch`` data and clock, ``read_data[2]`` data)
     - 3 (``ingress_spare`` data and clock, ``read_data[3]`` data)
   * - cells added, of which copied logic
     - 33, 32
     - 66: 21 copied, the new flop, 42 repair buffers and 2 antenna diodes
   * - cells removed (dead logic of the old read-back cone)
     - 18
     - 14
   * - start cells moved, largest displacement
     - 0, 0.00 um
     - 1, 0.46 um (``rebuffer18529``, beside a new cell)
   * - new cells, largest distance from their first place
     - 6.88 um
     - 29.80 um
   * - setup slack through the new cells, placement estimates
     - -0.931 ns before repair, +0.739 ns after (new cells resized)
     - -2.664 ns before repair, +0.163 ns after (42 buffers)
   * - hold slack through the new cells
     - +0.310 ns
     - +0.289 ns
   * - nets rerouted
     - 56
     - 39
   * - router markers (start 106)
     - 81 (58 spacing, 23 shorts)
     - 90 (64 spacing, 26 shorts), against ECO 1's 81
   * - antenna violations on changed nets
     - one round of repair, 0 diodes, 0 left
     - two rounds, 2 diodes, 0 left
   * - new flop's clock and chain
     - leaf ``_00545_`` of the INGRESS gate (cfg_clk), chain 0 after ``drop_corrected``; chains 1,128 to 1,129 flops
     - the same leaf, chain 0 after ``ingress_scratch``; chains 1,128 to 1,130 flops
   * - equivalence with the patched RTL
     - EQUIVALENT
     - EQUIVALENT
   * - ``checks/eco_displacement.tcl``, ``eco_frozen.tcl``, ``eco_scan_clock.tcl``
     - ok, ok, ok
     - ok, ok, ok
   * - wall time of ``make eco1`` / ``make eco2``
     - 9 min 14 s, synthesis done before; two detailed routes 199 s and 205 s
     - 13 min 44 s with synthesis, of which three detailed routes 309 s, 201 s and 162 s

Cause and fix during development
--------------------------------

**Structural comparison.** The first version compared the two netlists by a
structural hash of each register's cone. Synthesis restructured the whole
netlist for the one-bit change (43,090 cells against 42,772), and the hash
flagged 3,425 register pins and 32,662 cells to copy. The equivalence
checker's list of differing points replaced it: 21,250 points compared in
6 s, 3 differ.

**Rare differences.** Random simulation alone found no difference at
``read_data[2]``'s data pin, because the new bit shows only at one word
address of 1,024. The checker's witnesses now take the first patterns, and
the pin is reconnected.

**Targets over an SRAM.** A copied read-mux cell reads a counter in the east
column and a decode in the middle channel, and its first place fell on the
SRAM between them. The legalizer then moved four cells 196 um, to the
macro's top edge. First places now move beside the macro, outside its halo:
6.88 um at most.

**Clock leaf far away.** The new flop first stood where its logic pulled it,
106 um from the flops of its gated leaf. New flops now start beside their
sibling on the same gate, and the logic is placed around them.

A change in the scheduler's grant
---------------------------------

A third scratch change tried the kind of logic that ECO 1 will touch: a
two-bit count of cycles in which the tunnel asks on lane 0 and loses, and a
grant to the tunnel once the count reaches 3. It changes ``winner0``, which
feeds the credits, the pointer, the bookings and the stream buffers' heads.

.. list-table::
   :header-rows: 1

   * - Version of the stage
     - Registers changed
     - Cells copied
   * - points from the checker, cones copied (first version)
     - 157 listed
     - 1,204
   * - the same, with substitutions
     - 157 listed
     - 439, with 7 nets substituted and 29 pins reconnected
   * - second checker run, with substitutions
     - 1 listed
     - 174, with 1 net substituted (an incomplete patch)
   * - with the registers that simulation finds
     - 1 listed, 402 more by simulation
     - 2,599, with 16 nets substituted and 107 pins reconnected

No version comes near the 150 cells of an ECO. The substitution search takes
one net at a time, and a grant change needs several one-hot bits changed
together, so it stops early. The third version was laid out: 180 cells were
added, and the rounds that make room beside far new cells moved 1,056 start
cells by up to 62.62 um, since the legalizer exceeds its limit where legality
needs it. A round that moves a start cell past 10 um, or more than 200 start
cells, is now taken back whole. The proof of that layout was stopped after
60 s, since the patch was known to be incomplete.

Checks on bad input
-------------------

Each check was run on bad input and failed, as listed. The bad copies were
made in the build folder and were not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``eco_displacement.tcl``
     - base DEF against a copy with cell ``_37519_`` shifted by 12 um
     - ``FAIL ... cells_moved 1 largest_displacement_um 12.00``
   * - ``eco_displacement.tcl``
     - a copy cut off after 50,000 lines, inside COMPONENTS
     - ``FAIL ... no COMPONENTS section``
   * - ``eco_displacement.tcl``
     - ECO 1's DEF with the limit on new cells lowered to 10
     - ``FAIL ... cells_added 33 ... (limits 10 um, 200 moved, 10 added)``
   * - ``eco_displacement.tcl``
     - the scheduler change's layout (previous section)
     - ``FAIL ... cells_added 180 ... cells_moved 1056 largest_displacement_um 62.62``
   * - ``eco_displacement.tcl``, ``eco_frozen.tcl``
     - a missing DEF
     - ``FAIL ... cannot read``
   * - ``eco_frozen.tcl``
     - a copy with the SRAM ``g_stream[1]...u_sram_high`` moved by 1 database unit
     - ``FAIL ... 1 differences``, naming the macro
   * - ``eco_frozen.tcl``
     - a copy without one VPWR met4 strap
     - ``FAIL ... special net VPWR lost 1 and gained 0 wires or vias``
   * - ``eco_scan_clock.tcl``
     - ECO 1's database with the new flop on the cfg_clk port net
     - ``FAIL ... clocked straight from a port`` and ``clocks no start flop``
   * - ``eco_scan_clock.tcl``
     - ECO 1's database with the new flop taken out of its chain
     - ``FAIL ... chain 0 branches or stops after 51 flops``
   * - ``eco_scan_clock.tcl``
     - a missing database
     - ``FAIL ... cannot read FINAL``

Sign-off
--------

``signoff run --only frozen,goals`` ran on ECO 1 with a scratch copy of
``signoff/packetizer_eco1.toml`` that names ``ingress_scratch`` under
``except``. Frozen passed (ports, pins, pin order, outline and clock tree,
with the one new sink allowed) and gave cells_added 33, cells_removed 18,
cells_resized 0, cells_moved 0 and nets_rerouted 731. The two ECO goals
passed; the other three goals failed only because that run measured no bench
or die figures. The router also redrew wires of neighbouring nets, so the
sign-off's count of rerouted nets is far above the stage's 56.

As a check of the proof itself, the base revision's routed netlist was run
against ECO 1's patched RTL with ``tools/prove.sh``. It did not pass: the
checker gave no answer after 17 minutes (exit 2), which the script counts as
a failure.

Not run, and open
-----------------

- The sign-off command was not run in full on the ECO databases; the
  configurations passed ``lock`` and ``design``, and ECO 1 passed
  ``frozen`` and its two ECO goals as above.
- Slack after routing was not extracted in the stage. The figures above are
  placement estimates through the new cells.
- Copied cones are not minimal: the one-bit read-back took 32 cells, since
  the patched synthesis built the counter read mux in another shape.
- A change in the scheduler's grant loop is far beyond 150 cells with this
  stage (see above). ECO 1 needs either a patch that the stage can take at a
  few nets, or a search for several substitutions at once, which was not
  written. The scheduler's region is also nearly full (the ECO room check
  reads 99.8% density there), so new cells land far from their logic.
- A register whose type changes, a new clock gate, a new port and a new
  register with no sibling on its clock are refused, not patched.
- ECO 2's copied read-back logic spans the INGRESS register, the counters in
  the east column and the decode in the middle channel. Before repair it
  missed by 2.664 ns on estimates, and 42 buffers mended it.
- In the final runs of both scratch changes no new cell landed over 10 um
  from its first place, so the room-making rounds did not run. The take-back
  of a round was written after the scheduler change's layout and has not run
  yet.
- A removed register (scan bypass and removal) and a changed output port
  have not been exercised.
- The committed ECO configurations list no new flop under ``except`` yet:
  the names come with the patches, from ``build/packetizer_ecoN/final/added.txt``.

The equivalence tool row, tried again on a rebuilt checkout
===========================================================

No source, setting or layout was changed. This record holds one retry of
the sign-off's equivalence check on ECO 1 with ECO 2, whose item stands in
``signoff/pending`` as a ``tool:`` row.

What was run
------------

On a new checkout of commit 989ddbc, with an empty build folder:

1. ``make handoff eco1 eco2 THREADS=8`` rebuilt the base from the RTL to its
   hand-off views and both ECO stages on it (rc 0; the project's proof of
   ECO 2's routed netlist against the patched RTL ended EQUIVALENT).
2. ``make eco1-synth eco2-synth THREADS=8`` synthesized the two patched
   copies, since the sign-off compares the final netlist with them.
3. ``signoff run signoff/packetizer_eco2.toml --only equiv`` with an
   output folder of its own, signoff 1.6d, 118 s (120 s wall clock).

SHA-256 of the three final DEFs that step 1 wrote:

.. list-table::
   :header-rows: 1

   * - Level
     - ``final/packetizer.def``
   * - ``packetizer``
     - ``ac1d7d03fca89c2b8a221ca19d08d2496af39393dcf1885a0fdc36821d8031c0``
   * - ``packetizer_eco1``
     - ``3fee51225b47c1596887da4b587a7208e6de2e8cb990980069080e1560160ce1``
   * - ``packetizer_eco2``
     - ``bf9445e00af4088b9a01e6c9d014f87f87119e364c7c4bab722f3660a0c08cbc``

No earlier record gives these hashes, so this rebuild was not compared
byte for byte with run 28's layouts by hash; run record 29 compares the
clean sign-off run of commit 0dd8167 with the project build, and no file
that the layout reads has changed since. The clean run below wrote the same
three hashes.

Result
------

The check read as before::

   OPEN  equiv        5 of 6 items passed, 118 s
           error registers: 1 of 9054 registers' next states are undecided: g_lane[1].u_framer.u_encoder.remainder[84]

Its folder's ``points.txt`` lists that register alone. The check runs its
SAT sweep at a fixed conflict limit of 50,000, which ``patience`` does not
raise. The final netlist's encoder comes from the base's synthesis, and the
netlist that it is compared with is a new synthesis of the patched RTL, so
the two XOR trees of that parity bit need not have the same structure.

A short script outside the repository counted the cells in the fan-in cone
of that register's data pin in each netlist, up to flops, macros and ports
(in the final netlists the cone holds the scan flop's test inputs too, with
the ``scan_en`` buffers):

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells in the cone
     - ``xor2``, ``xnor2``, ``fa`` (all sizes)
   * - base synthesis
     - 129
     - 18, 8, 0
   * - ECO 1 synthesis
     - 127
     - 13, 9, 3
   * - ECO 2 synthesis (the check's reference)
     - 112
     - 18, 12, 2
   * - ECO 1 final netlist
     - 206
     - 18, 8, 0
   * - ECO 2 final netlist (the check's candidate)
     - 206
     - 18, 8, 0

The two final cones hold the same cells by type and count, as ECO 2's edit
leaves the encoder alone, and the new synthesis of ECO 2 maps the tree into
fewer cells with more XNOR gates than the base's. This shows that the
structures differ; it does not show why the check proves ECO 1's cone and
not this one, and nothing here judges the equivalence itself.

The row stays open in ``signoff/pending``, with the project's proof of
ECO 2 (``make eco2``, EQUIVALENT in step 1) standing in.

From a clean checkout
---------------------

``make signoff THREADS=8`` from a clean clone of commit 856e50a (this
record with the new pending text; since commit 0dd8167 only the README,
the testbench notes, the run records and the pending list changed) ran 3,948 s (65.8 minutes) and wrote
the three final DEFs with the hashes above. It read the verdicts and slacks
of run record 29:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold at the slow and fast corners (ns)
     - Equivalence
     - Twelve bench runs (s)
   * - ``packetizer``
     - SIGNOFF PASS, 29 passed
     - +0.164, +0.073
     - 6 of 6, 137 s
     - 11.1
   * - ``packetizer_eco1``
     - SIGNOFF PASS, 30 passed
     - +0.150, +0.072
     - 6 of 6, 310 s
     - 14.8
   * - ``packetizer_eco2``
     - SIGNOFF OPEN, 29 passed, equivalence open (the ``tool:`` row)
     - +0.150, +0.074
     - 5 of 6, 328 s, the same register undecided
     - 14.1

Mutants were 28 of 30 (93.3%) and 18 of 20 (90%) at every level, the
gate-level simulation passed 24 of 24 items at every level, and the
bench's throughput figures read 5,898 and 5,120 Mb/s. The project's own
checks passed (scan shift 8 of 8, reset simulation, floorplan, integration
notes, and both ECOs' displacement, frozen and scan-and-clock checks with
the figures of run record 26) except the ECO room check, which read as in
run record 27 (grant loop 0.306 ns over 212 registers; densities 99.8,
98.9 and 99.7%), so the make target ended with ``signoff: failed:
check-eco-room`` (exit 2).

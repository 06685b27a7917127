A bench case for lane asking, the control draw's survivors, and the equivalence tool row again
=============================================================================================

No layout was changed or rerun. Run 28's layouts, hand-off views and
sign-off figures stand as run records 26 and 27 give them.

Mutant 27
---------

The sign-off's mutant check left mutant 27 alive at every level: the
scheduler's early-room table read with bit 3 of the next frame cycle stuck
at 1 (``rtl/frame_scheduler.sv``, the ``early_room`` register). The
testbench notes called it observable with no test, since the bench checked
the order of grants but not the lane that takes a segment.

Cause, from a probe bound into the scheduler and the framers of scratch
copies of the RTL with and without the mutant (outside the repository),
over the twelve bench runs: only ``test=resync`` reached the mutated table
entries, and there the two copies granted 1,009 of 1,590 segments in
different cycles or to the other lane. The first difference was a 20-byte
segment that lane 1 took in frame cycle 37 in the RTL and lane 0 took one
cycle later with the mutant, after which lane 1's byte queue ran dry for two
cycles. The bench passed both, because the grant order check accepts a
segment on either enabled lane, and the far end merges the lanes.

Fix: a directed case at the end of ``test=lanes`` (testbench notes, section
Lane asking after a short segment). Both lanes off, one single-segment packet
committed on each stream (20, 8 and 20 data bytes), then both lanes on in one
write. Lane 0 and lane 1 each take a segment in frame cycle *c*; by the
specification's booking rule and Pipeline table, lane 0 asks again in
*c* + 1 wherever its 20 bytes and header leave the byte queue with a lane
word and a byte to spare before frame word *c* + 10, and it is decided
first, so the waiting segment must follow on lane 0. The far end reads *c*
from the frame word in which lane 0's first header starts.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (commit 3ebcdd0, run record 27's clean sign-off)
     - After (this change, sign-off front checks)
   * - ``packetizer`` mutants, all and control
     - 27 of 30 (2 proved equivalent) and 18 of 20
     - 28 of 30 (2 proved equivalent) and 18 of 20, 269 s
   * - ``packetizer_eco1`` mutants
     - 27 of 30 and 18 of 20
     - 28 of 30 and 18 of 20, 432 s
   * - ``packetizer_eco2`` mutants
     - 27 of 30 and 18 of 20
     - 28 of 30 and 18 of 20, 438 s
   * - mutant 27
     - survived at every level
     - caught by ``test=lanes`` at every level
   * - twelve bench runs (``rtl_simulation_s``)
     - 
     - 10.3, 10.9 and 12.3 s

The base figures come from ``make signoff-front THREADS=8``, the ECO
figures from ``signoff run signoff/packetizer_ecoN.toml --only
lock,design,bench,coverage,mutants -j 4`` with an output folder each, the
two side by side, after ``make eco1-synth eco2-synth THREADS=8`` had rebuilt
the patched copies (both netlists equal to those of the clean sign-off run
of commit 914366a, byte for byte). The sign-off's figures of
``bench_link_payload_mbps`` (5,898) and ``bench_ingress_mbps`` (5,120) did
not move.

Each case's line in the base bench log::

   lane asking case 0: frame cycle 33, lane 0 took 20 data bytes and lane 1 8, 35 bytes drain in words 37 to 43, then segment 0013501a on lane 0
   ...
   lane asking case 11: frame cycle 31, lane 0 took 20 data bytes and lane 1 8, 35 bytes drain in words 35 to 41, then segment 00135b1a on lane 0
   lane asking: 12 of 12 cases judged, 12 of them with the shorter segment on lane 1

The check was seen to fail on a bad input: a scratch copy of the RTL with
mutant 27 written in by hand (``EARLY_ROOM[{next_cycle[5:4], 1'b1,
next_cycle[2:0]}]``), simulated in Verilator with ``SYNTHESIS`` defined as
the mutant check does, failed 9 of the 12 cases, the 9 whose frame cycle
fell in 32 to 37, where the mutated table differs::

   ERROR at 617606.2 ns: lane asking: lane 0 took 20 data bytes from an empty queue in frame cycle 33 and asks in the next, but the waiting segment 0013501a went to lane 1
   BENCH FAIL: 9 mismatches in test=lanes

The frame cycle that the far end reads was compared with the probe's grant
register in the unmutated copy: case 1 read frame cycle 36, and the probe
showed the grant register holding both lanes' grants in frame cycle 37 and
the waiting segment's grant on lane 0 in 38. ``test=lanes`` printed the same
lines in the team's simulator as in Verilator; the other eleven runs were
not run there again.

The ECO patches' testbench hunks applied to the new bench with offsets and
one hunk with fuzz 2; both patches were regenerated from the patched copies
so that they apply without either, and the copies that the new patches
give equal those of the old ones, file for file.

The control draw's survivors
----------------------------

Mutants 99 (bit 2 of lane 0's frame number inverted on its hold path) and
108 (``winner1[0]`` stuck at 1 in the lane 1 grant register's select) had
not been examined for the base. The testbench notes now give the argument
for each. For 99 the frame number's next-state functions with and without
the mutant were evaluated from reset over 26,112 cycles (a short Python
loop outside the repository, every reachable pair of frame cycle and frame
number twice), and the 512 reads in frame cycle 0 agreed. For both, scratch
copies with the mutant gave the same hash of every output in every cycle as
the RTL in all twelve runs (a probe outside the repository). Neither is
proved by a formal tool.

Mutant 21 (the core copy of the weights never reset), argued not observable
in the testbench notes, was compared the same way: a scratch copy with its
reset taken out gave the same output hash as the RTL in all twelve runs
with two Verilator seeds, once with unreset registers started at zero and
once at random values (``+verilator+rand+reset+2``), 48 runs in all, and
every run passed.

Branches not covered
--------------------

The coverage check's three uncovered branches, the same at all three levels
(422 of 425 for the base, 425 of 428 for each ECO revision, in the front
checks above), were read in the RTL and found unreachable: the framer's
queue shift past the queue's end (two branches) and a tunnel segment count
with more than eight responses left after a grant. The testbench notes,
section Branches not covered, give the reasons. No proof was run.

The equivalence tool row
------------------------

The sign-off's equivalence check alone was run again on run 28's ECO 2 at
commit 3ebcdd0, still with signoff 1.6d (``--only equiv``, 126 s), and left
the same register undecided::

   OPEN  equiv        5 of 6 items passed, 126 s
           error registers: 1 of 9054 registers' next states are undecided: g_lane[1].u_framer.u_encoder.remainder[84]

The row stays open in ``signoff/pending``.

From a clean checkout
---------------------

``make signoff THREADS=8`` from a clean clone of commit 0dd8167, which holds
the new case and the regenerated patches, rebuilt every level from the RTL
in 3,643 s (60.7 minutes). Its three final DEFs equal the project build's
(run 28's layouts) byte for byte, and it read:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold (ns)
     - Mutants, all and control
     - Twelve bench runs (s)
   * - ``packetizer``
     - SIGNOFF PASS, 29 passed
     - +0.164, +0.073
     - 28 of 30 (2 proved equivalent), 18 of 20
     - 10.7
   * - ``packetizer_eco1``
     - SIGNOFF PASS, 30 passed
     - +0.150, +0.072
     - 28 of 30 (2 proved equivalent), 18 of 20
     - 13.9
   * - ``packetizer_eco2``
     - SIGNOFF OPEN, 29 passed, equivalence open (the ``tool:`` row)
     - +0.150, +0.074
     - 28 of 30 (2 proved equivalent), 18 of 20
     - 14.9

The gate-level simulation item passed at every level with the new case in
``test=lanes``. The project's own checks passed (scan shift 8 of 8, reset
simulation, floorplan, hand-off views, integration notes, the ECO checks of
both revisions), except the ECO room check, which read as in run record
27 (grant loop 0.306 ns; densities up to 99.8, 98.9 and 99.7%), so the make
target ended with ``signoff: failed: check-eco-room``. Commit 5991e70 after
it changed documentation only.

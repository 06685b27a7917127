The equivalence tool row, tried again
=====================================

No source, setting or layout was changed. This record holds one more retry
of the sign-off's equivalence check on ECO 1 with ECO 2, whose item stands
in ``signoff/pending`` as a ``tool:`` row (run records 25 to 32 hold the
earlier tries).

What was run
------------

At commit a71b49d, on the build folder of the rebuild of run record 30:

1. ``make handoff eco1 eco2 eco1-synth eco2-synth THREADS=8`` found the
   content hashes of every stage's inputs unchanged, rebuilt nothing and
   ran the hand-off view checks, which passed (21 s, rc 0).
2. The three final DEFs had the SHA-256 hashes of run record 30 (base
   ``ac1d7d03...8031c0``, ECO 1 ``3fee5122...160ce1``, ECO 2
   ``bf9445e0...c08cbc``), and the check read ECO 2's synthesis with hash
   ``ccf2e27d...c3e7e3``.
3. ``signoff run signoff/packetizer_eco2.toml --only equiv`` with an
   output folder of its own, signoff 1.6d: 115 s in the check (117 s wall
   clock).

Result
------

The check read as before::

   OPEN  equiv        5 of 6 items passed, 115 s
           error registers: 1 of 9054 registers' next states are undecided: g_lane[1].u_framer.u_encoder.remainder[84]

Its ``points.txt`` lists that register alone, and its solver script ran
``&fraig -x -C 50000; &sat -a -z -C 50000``, the fixed conflict limit of
the earlier tries. The check's run time fell from 167 s to 115 s with the
same inputs and the same verdict; no other change was seen in its output.

The check's own description (``signoff help logic``, section on equiv and
rtl) names the resynthesised RTL as the netlist that an ECO level's final
netlist is compared with, which is what the configuration gives, so no
setting of the configuration was changed to make the proof easier. The row
stays open in ``signoff/pending`` with this retry added, and the project's
proof of ECO 2's routed netlist against the patched RTL (``make eco2``,
EQUIVALENT in the build that step 1 found current) stands in.

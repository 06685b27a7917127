ECO patches
===========

The two functional ECOs are kept as patches against the frozen sources, so
the base revision's RTL and testbench stay as they are. Each patch holds the
RTL change and the testbench change of its revision. What the ECOs do is
specified in the specification, section "ECO revisions", and in the interface
page, section "Revisions".

.. list-table::
   :header-rows: 1

   * - Patch
     - Applies to
     - Revision
     - RTL
     - Testbench
   * - ``eco1.patch``
     - the repository's sources
     - ``packetizer_eco1``, ``ID`` 0x504B0002
     - ``frame_scheduler``: a three-bit wait count (``tunnel_wait``), the
       forced term in lane 0's eligible mask and credit signs, and the
       tunnel's credit left alone on a forced grant. ``register_file``: the
       ``ID`` value.
     - ``REVISION`` = 1, the expected ``ID``, and the tunnel wait cases at
       the end of ``test=stream_control``
   * - ``eco2.patch``
     - the sources with ``eco1.patch`` applied
     - ``packetizer_eco2``, ``ID`` 0x504B0003
     - ``register_file``: ``DROP_CRC`` and its core copy beside
       ``DROP_CORRECTED``, on the same gated clocks. ``ingress``: no commit,
       committed pointer or bypass for a failed packet while ``DROP_CRC`` is
       set, with the CRC's zero test for that drop registered in the packet
       end record. The ``ID`` value.
     - ``REVISION`` = 2, the drop in the testbench's ingress model, the
       ``DROP_CRC`` cases at the end of ``test=header_errors``, and the bit
       set across the resets of ``test=cfg_reset`` and ``test=core_reset``
       and among the settings that ``test=random`` draws

The make rules copy ``design.json``, ``rtl/``, ``tb/``, ``tests/`` and
``model/`` of the revision an ECO starts from into the build folder and apply
the patch there with ``patch -p1``: ``eco1.patch`` on the repository's copy,
and ``eco2.patch`` on the ECO 1 copy. The patched copy is the reference for
the equivalence proof, and its synthesis is the netlist that the sign-off
compares with. The layout change itself is an edit script, which the ECO
stage sources on the routed database of the revision before it. ECO 1 uses
the committed ``eco1_edit.tcl``, which ``eco1_edit.py`` wrote from run 30's
routed base; the edit for run 28's base is the one at commit a2b98a8. For ECO 2 the stage writes the edit afresh
with ``eco2_points.py`` from ECO 1's routed netlist, because some
of the nets it acts on come from ECO 1's own edit (ECO 2's read-back of
bit 0, for one, takes the place of ECO 1's gate in that bit's read mux) and
change when ECO 1 is redone. The committed
``eco2_edit.tcl`` was generated from the base revision's routed netlist for
the trial in the run record "ECO 2 as a netlist edit" and is kept as that
record. By hand, from an unpacked copy of the repository::

    patch -p1 < eco/eco1.patch
    patch -p1 < eco/eco2.patch

Tunnel wait cases
-----------------

The testbench works these cases through the ports only. The video streams
run at weight 255 with full banks and the tunnel at weight 1, and before
each case a segment of eight responses takes the tunnel's credit to zero or
below. At the default weights of 4 a refill comes about every three
segments and adds the tunnel's quantum, so the tunnel would win on credit
long before it is due. A refill while the tunnel is idle resets its credit
to its quantum, so a case is tried again (up to four times) when its
response leaves on credit.

The frame phase is found from the lane frames, since a frame end is counted
three edges before the next frame's first word leaves on ``lane0_data``. One
response is taken so that the next cycle is frame cycle 50 or 0, and *D*
follows from the edge that took it. A forced header starts at *D* + 8 or
later, no lane 0 header that starts at *D* + 12 or later may come before it,
and the latency from that edge to the header must stay within 235 cycles
(459 for the ninth of nine responses).

Results
-------

Both revisions were checked on copies of the repository with the patches
applied, with the sign-off command's front checks (``--only
lock,design,bench,coverage,mutants``, three threads) and with synthesis by
the Makefile's rule (``THREADS=3``). That check used the patches of commit
eac0d8f on the testbench of the time, and its figures follow the next table.
The patches leave the base's
RTL and testbench untouched, so the base's own runs stand, and they were not
repeated here.

The testbench was reworked after eac0d8f (one process for every edge's steps,
its own generator for each process, and sequences that wait on an event after
the steps), which changed the draws and moved the stream credits against the
tunnel cases. The lane 0 off case then failed in ``test=stream_control``,
because it primed the tunnel with lane 0 already off. The priming segment
could then leave only on lane 1 after a refill, which took longer than the
priming's 3,000 cycles (``the eight priming responses did not arrive``), and
its late segment spoiled the case after it. The RTL was not at fault, and the
same failure was seen on the testbench just before the event change. Commit
ef4c504 primes with lane 0 on and clears the lane only for the case's own
eight responses. The patches of ef4c504 were checked again on the current
testbench with ``--only bench,coverage,mutants`` (four threads for ECO 1 and
three for ECO 2). Synthesis was not repeated, since the RTL hunks did not
change. With the fault of a wait count cleared by lane 0's tunnel grant only,
put into a scratch copy of the ECO 1 scheduler, ``test=stream_control`` still
fails with ``no forced grant`` after the lane 1 grant. The ECO 2 patch was not
changed. Its testbench hunks still apply on top of the new ECO 1 copy, the
last one three lines lower.

.. list-table::
   :header-rows: 1

   * - Check (commit ef4c504)
     - ``packetizer_eco1``
     - ``packetizer_eco2``
   * - bench, twelve runs
     - pass
     - pass
   * - link payload and ingress figures
     - 5,898 and 5,120 Mb/s
     - 5,898 and 5,120 Mb/s
   * - grant to lane output, largest
     - 11 cycles in every run
     - 11 cycles in every run
   * - line and branch coverage
     - 100% and 99.3% (425 of 428)
     - 100% and 99.3% (425 of 428)
   * - mutants, all and control
     - 27 of 30 and 18 of 20
     - 27 of 30 and 18 of 20

The figures of eac0d8f follow.

.. list-table::
   :header-rows: 1

   * - Check
     - ``packetizer_eco1``
     - ``packetizer_eco2``
   * - bench, twelve runs
     - pass, 20.0 s
     - pass, 22.1 s
   * - link payload and ingress figures
     - 5,898 and 5,120 Mb/s
     - 5,898 and 5,120 Mb/s
   * - grant to lane output, largest
     - 11 cycles in every run
     - 11 cycles in every run
   * - line and branch coverage
     - 100% and 99.3% (425 of 428)
     - 100% and 99.3% (425 of 428)
   * - mutants, all and control
     - 26 of 30 and 18 of 20
     - 26 of 30 and 18 of 20
   * - synthesis, cells with SRAMs (base 42,195)
     - 41,935 (-260)
     - 42,085 (-110)
   * - registers (base 9,048)
     - 9,051
     - 9,053

Synthesis rebuilds the whole netlist, so the cell counts move by more than
the ECO logic, and only the registers are added one for one. The added
registers are ``u_frame_scheduler.tunnel_wait[2:0]`` (ECO 1, enabled
flip-flops on the scheduler's own clock) and ``u_register_file.drop_crc``
and ``u_register_file.copy_drop_crc`` (ECO 2, behind the same clock gates
as ``drop_corrected`` and ``copy_drop_corrected``). What the ECO adds to the
routed block is measured by the ECO layout stage.

The survivors are the four of the base's first draw, the base's framer
frame number survivor, and one control mutant that the scheduler's edit moved
into the draw: ``winner1[0]`` stuck at 1 in the grant register's lane 1
select. It changes ``granted_header[1]`` only in cycles without a lane 1
grant, and the framer loads that value only into an empty list's fetch
select, which a grant overwrites before any fetch. This was read from the
RTL, not proved.

At ef4c504 the current testbench catches 27 of 30 for both ECOs, one more than
at eac0d8f, as the testbench notes give for the base at f51db8a. The survivors
of the draw over all modules are ``copy_weight`` never reset (21), a stuck bit
in the second refill's overflow compare of stream 1 (23) and ``next_cycle[3]``
stuck at 1 in the early room lookup (27). The control survivors are the two
named above (99 and 108).

The base testbench then gained the case of a lane asking after a short
segment at the end of ``test=lanes`` (testbench notes, section Lane asking
after a short segment), and both patches were regenerated on it without
offsets; their RTL hunks are unchanged and synthesis of both patched copies
gave the same netlists as before, byte for byte. The sign-off's front checks
(``--only lock,design,bench,coverage,mutants``, four threads each, the two
levels side by side) then caught 28 of 30 (2 proved equivalent) and 18 of 20
at both levels, in 432 and 438 s for the mutants: mutant 27 is caught by
``test=lanes``. The ECO 1 and ECO 2 benches printed the case's summary line
``lane asking: 12 of 12 cases judged, 12 of them with the shorter segment on
lane 1``, and the twelve runs took 10.9 and 12.3 s. The testbench notes give
why survivors 99 and 108 cannot change an output.

.. list-table::
   :header-rows: 1

   * - Case (``test=stream_control``)
     - Due after
     - Tunnel header
     - Latency, eac0d8f
     - Latency, ef4c504
     - Latency, 412efb4
   * - response into an idle queue, next cycle frame cycle 50
     - 154
     - lane 0, forced
     - 178 (*D* + 24)
     - 179 (*D* + 25)
     - 179 (*D* + 25)
   * - the same, next cycle frame cycle 0
     - 204
     - lane 0, forced
     - 223 (*D* + 19)
     - 224 (*D* + 20)
     - 224 (*D* + 20)
   * - nine responses, the first segment of eight
     - 162
     - lane 0, forced
     - 183 (*D* + 21)
     - 183 (*D* + 21)
     - 183 (*D* + 21)
   * - nine responses, the ninth
     -
     - lane 0, second forced segment
     - 375
     - 375
     - 375
   * - eight responses, lane 0 off across the due edge and on from
       *D* + 1 or *D* + 2
     - 154
     - lane 0, forced
     -
     -
     - 162 (*D* + 8)
   * - stream 0 at weight 0 while the tunnel is forced
     - 204
     - lane 0, forced
     - 221 (*D* + 17)
     - 222 (*D* + 18)
     - 217 (*D* + 13)
   * - ``CONTROL.LANE_ENABLE`` bit 0 clear
     - 196 and 156
     - lane 1, on credit after a refill
     - 7,944
     - 3,404
     - 3,832
   * - response after that lane 1 grant
     - 154
     - lane 0, forced
     - 172 (*D* + 18)
     - 174 (*D* + 20)
     - 176 (*D* + 22)

A forced header before *D* + 12 was looked for in six tries and not found.
At eac0d8f the tries gave *D* + 17 to *D* + 22 with one on credit, and at
ef4c504 and 412efb4 *D* + 14 to *D* + 21 with none on credit. Since
412efb4 a directed case reaches it: ``CONTROL.LANE_ENABLE`` bit 0 is cleared
before the due edge and set again by a write at *D* - 4, which the
scheduler sees at *D* + 1 or *D* + 2, so lane 0 asks with nothing booked
and the tunnel, whose credit the priming segment left below zero, is forced.
Its header started at *D* + 8 and the next lane 0 header at *D* + 15, and
the corrected check of the design review's finding E-2 passes it. The
cases after it moved by the cycles it takes. The latencies of 412efb4 are
those of the sign-off's bench run of ``packetizer-eco1``. A forced grant
decided in cycle *D* itself, with nothing queued, starts its header at
*D* + 7, which the check counts as on credit (finding E-6). The review's
list of bench cases in the design review says what else is not carried.

Each check was seen to fail on a faulty copy. The ECO 1 testbench on the
base scheduler fails with ``the tunnel's responses did not arrive``. The
ECO 2 testbench on the ECO 1 ingress fails ``test=header_errors`` with 19
mismatches, among them ``stream 0: packet of 96 bytes (header 23005a2c,
flags 001) arrived, none expected``, and ``test=cfg_reset`` and
``test=core_reset``. Hand-made faults in the ECO logic, each simulated in
the runs named:

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs
     - Result
   * - wait count cleared by lane 0's tunnel grant only
     - ``stream_control``
     - caught (``no forced grant``, after the lane 1 grant)
   * - forced grant charged to the tunnel's credit
     - ``stream_control``
     - caught by the scheduler's credit floor assertion only
   * - streams left in lane 0's eligible mask
     - ``stream_control``
     - caught (a lane 0 header at *D* + 24 ahead of the tunnel's)
   * - frame end counted in frame cycle 49
     - ``stream_control``
     - caught
   * - tunnel due at a count of 3
     - ``stream_control``
     - caught
   * - frames counted while the tunnel is idle
     - ``stream_control``
     - caught (``no forced grant``)
   * - bypass on a dropped packet
     - ``header_errors``, ``cfg_reset``, ``core_reset``
     - caught in ``header_errors``
   * - committed pointer moved by a dropped packet
     - the same
     - caught in ``header_errors`` and ``core_reset``
   * - ``DROP_CRC`` not restored after a ``cfg_rst_n`` reset alone
     - the same
     - caught in ``cfg_reset``
   * - ``CRC_ERRORS`` not counting dropped packets
     - the same
     - caught in all three
   * - ``LENGTH_MISMATCH`` not counting dropped packets
     - the same
     - caught in ``header_errors``
   * - ``DROP_CRC`` reading 0
     - the same
     - caught in all three

Room beside the ECO logic's clock gates (trials 26A, 26B and 28A to 28D, run 28)
================================================================================

ECO 2's sign-off on run 27 missed the clock slew limit (150 ps at the
typical corner) at four pins: 185.46 ps at ``copy_drop_crc/CLK`` and 151.4
ps at ``drop_crc/CLK``, with the same figures at their siblings
``copy_drop_corrected`` and ``drop_corrected`` (run record 25, review
finding I-1). Each of the two registers hangs on a clock gate of the
ingress control register, ``g_register_gate[4]`` and ``g_copy_gate[4]``,
an ``sdlclkp_1`` that clocks one register in the base. The ECO stage found
room for the new flops only 38 and 44 um from those gates, and the wire to
them about doubles the load on such a weak gate. Run 27 kept one stretch of
26 sites in the square of the ingress control register, and ECO 1's ``ID``
read-back gate and a repair buffer took 4.6 um of it. Every layout run here is on 8 threads.

Cause, measured on run 27
-------------------------

The rows within 40 um of the two gates had about 8% free sites, in gaps of
less than a flop's width between tap cells, flip-flops and clock buffers,
and a list of every gap of 9 um or more (a short script on ECO 1's DEF)
found none nearer than the east column's west edge, 30 um and more from the
gates, besides the one stretch. Letting the ECO stage slide flip-flops
and the repair buffers that are clock buffer cells as well as logic gave
the same places (one ECO 2 stage run, not kept). Two ECO trials on run 27's
base gave each gate the stretch in turn, with ECO 1 kept out of it:

.. list-table::
   :header-rows: 1

   * - Trial
     - Room
     - ``drop_crc`` (um from its first place)
     - ``copy_drop_crc``
     - Clock slew at tt (partial sign-off, ``--only clocks``)
   * - 26A
     - the stretch for ``g_register_gate[4]``
     - in it, 0.7
     - 60.0
     - 121.4 ps at ``drop_crc``, 176.0 ps at ``copy_drop_crc``
   * - 26B
     - the stretch for ``g_copy_gate[4]``
     - 42.6, at (1,541.46, 48.96) um as on run 27
     - in it, 0.2
     - not run; ``drop_crc`` stood where run 27's sign-off read 151.4 ps

The slews were read from the partial sign-off's own typical parasitics with
a short timing script outside the repository, and the sign-off's clocks
check named the worst pin. With ECO 1 out of it the stretch serves one
register; the other needs a room of its own, which only the base can give.

Room in the base
----------------

Each clock gate whose every register belongs to the ECO logic now keeps a
stretch within two rows and 12 um (beyond the stretch's width) of it:
the square's stretch where one lies within that reach, or else a new
blockage of 26 sites where the cell width already there and the distance
from the gate add up to the least, with clock tree cells and registers
held in place. The block keeps the stretches in a property. The ECO stages
keep every other new cell, and every slide of a start cell, out of them,
and a new register on that gate starts in its room. Where the rooms are
added decides how much of the base changes:

.. list-table::
   :header-rows: 1

   * - Run
     - Rooms added
     - Result
   * - 28A
     - at placement, with the squares' stretches
     - the clock tree came out different throughout (``buf`` cells where
       run 27 has ``clkbuf``), and the route gate stopped at -0.910 ns:
       ``u_core_reset.stage2`` to ``u_ingress.u_packet_gate``, launched
       0.78 ns later than on run 27
   * - 28B
     - after the clock tree, ahead of its repair
     - the copy gate's room lay over the gate itself; route gate -0.267 ns
       at ``tun_rsp_valid`` to ``u_tunnel.segment_ready[1]``
   * - 28C
     - as 28B, with clock tree cells held
     - route gate -0.296 ns on the same path, and 1 track of overflow after
       the antenna repair
   * - 28D
     - in the first round of the routed ECO stage
     - placement, tree and routes equal run 27's (the DEFs compare equal);
       the copy gate's room lay over ``drop_corrected`` and
       ``copy_drop_corrected``, which went 51.4 and 56.5 um west; not taken
   * - 28
     - as 28D, with registers held too
     - ``g_copy_gate[4]`` gets a new room at (1,566.76, 54.40) um, 13.5 um
       from the gate; ``g_register_gate[4]`` takes the square's stretch at
       (1,566.76, 32.64) um, 15.3 um from it

Trials 28A to 28C are the route gate's chaos seen before (run record 25):
any change ahead of the tree or its repair moves paths elsewhere by a few
tenths of a nanosecond. Added in the routed ECO stage, the room moves 11.96
um of cells (``_35988_``, ``_36010_``, ``_36012_``, ``_36094_``,
``_36158_`` and ``rebuffer4090``, 7.8 to 45.8 um), and the stage's repair
rounds differ from run 27's by a few diodes and buffers; one of them
resized ``_36152_`` (``a21oi_1`` to ``a21oi_2``), about 18 um from the copy
gate, and it went 44.0 um north. Compared with run
27's final DEF, 23 cells stand elsewhere and 3 differ in name.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
     - Run 28
   * - flow setup after the routed ECO stage (ns)
     - -0.286
     - -0.289
   * - router markers after the routed ECO stage
     - 24
     - 24
   * - base sign-off setup / hold (ns)
     - +0.163 / +0.073
     - +0.164 / +0.073
   * - ECO 1: cells added, moved, largest displacement
     - 106, 36, 8.28 um
     - 106, 36, 8.28 um
   * - ECO 1 sign-off setup (ns)
     - +0.150
     - +0.150
   * - ECO 2: cells added, moved, largest displacement
     - 26, 3, 9.66 um
     - 27, 3, 7.36 um
   * - ECO 2's new flops from their clock gates (``drop_crc``,
       ``copy_drop_crc``)
     - 37.9 and 43.6 um
     - in the rooms, 14.6 and 13.8 um (middle to middle)
   * - ECO 2 clock slew at tt, worst of the four pins
     - 185.46 ps
     - 119.8 ps (``copy_drop_crc``; ``drop_crc`` 109.5 ps); the level's worst
       pin is the base's, 125.21 ps
   * - ECO 2 sign-off setup / hold (ns)
     - +0.150 / +0.074
     - +0.150 / +0.074

ECO 1's ``ID`` read mux gate for bit 1 now lands 53.8 um from its first
place rather than in the stretch, and ECO 1's flow slack through the edit
is -0.131 ns (-0.147 ns on run 27); its sign-off setup stays +0.150 ns. ECO 2's ``eco2_u_next_1`` and
``eco2_u_next_5``, which took the stretch on run 27, now stand 54.3 and
47.1 um from their first places, and its flow slack through the edit is
+1.628 ns.

.. image:: 26_eco2_cells.png
   :alt: ECO 2's new cells (red) by the ingress control register on run 28

The picture shows ECO 2's new cells in red by the ingress control register
(1,530 to 1,600 um by 25 to 65 um): ``copy_drop_crc`` in the new room one
row above its gate, ``drop_crc`` in the square's stretch two rows below its
gate, and the read path's gates. It was drawn by ``runs/eco_cells.py`` from the ECO 2 stage's
DEF.

Sign-off of run 28 and its ECOs
-------------------------------

The flow at commit b9081f1 was rebuilt in the project's build with ``make
handoff eco1 eco2 THREADS=8`` (run 28's DEFs equal the trial's, byte for
byte), and each level's whole sign-off ran with ``--record`` at commit
26ac3fb (``runs/signoff.csv``), three at a time with ``-j 5``:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold (ns)
     - Clock slew at tt (ps)
     - IR drop
   * - ``packetizer``
     - SIGNOFF PASS, 29 passed
     - +0.164 / +0.073
     - 125.21
     - 0.196% (3.53 mV)
   * - ``packetizer_eco1``
     - SIGNOFF PASS, 30 passed
     - +0.150 / +0.072
     - 125.21
     - 0.196%
   * - ``packetizer_eco2``
     - SIGNOFF OPEN, 29 passed; open: equiv
     - +0.150 / +0.074
     - 125.21
     - 0.196%

From ECO 2's sign-off log::

    PASS  frozen       6 of 6 items passed, 235 s
    PASS  slack        42 of 42 items passed, 266 s
    OPEN  equiv        5 of 6 items passed, 309 s
    PASS  clocks       19 of 19 items passed, 558 s
    PASS  lvs          10 of 10 items passed, 634 s
    PASS  drc          3 of 3 items passed, 872 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN packetizer-eco2 (not signed off): 29 passed; open: equiv;
      not applicable: rebuilt, levels, faults, record

The clocks check passes, and the trial sign-off of the same layout had
failed it only on the open list's clock slew row, which nothing failed
under any more; that row is gone. The one open item is the equivalence
check's undecided encoder register, ``g_lane[1].u_framer.u_encoder.
remainder[84]``, the same as on run 27; the check alone, run again on run
27's ECO 2 in this round, left it undecided too (113 s). The project's
proof of each ECO's routed netlist against its patched RTL (``make eco1
eco2``) ends EQUIVALENT on run 28.

The project's checks on run 28, run one by one in the project's build:
power sources, floorplan (8 chains of 1,131), scan shift (8 chains pass),
reset (1,156 checks), IR share (0.196% against the project's 2%), hand-off
views, mesh taps (111 and 114), Liberty against flat timing (668 port
slacks within 0.03 ns), ``check-eco1``, ``check-eco2`` (27 added, 3 moved,
7.36 um; chains of 1,131 to 1,136) and the same outline and pins all pass.
The ECO room check fails as on run 27: grant loop 0.044 ns against 1.5,
ingress commit 2.431 and ingress control 6.203 ns pass, densities up to
99.8, 98.9 and 99.7% (means 90.9, 82.1 and 91.0%) against 60%.

``make signoff THREADS=8`` from a clean clone of commit 0260a2c rebuilt
every level from the RTL in 53 minutes, and its three final DEFs equal the
recorded ones byte for byte. It read SIGNOFF PASS for ``packetizer`` and
``packetizer-eco1`` and SIGNOFF OPEN for ``packetizer-eco2`` on the
equivalence tool row alone (the lock check is not applicable outside the
project's folder), and of the project's checks only the ECO room check
failed, with the figures above::

    SIGNOFF PASS packetizer: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS packetizer-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF OPEN packetizer-eco2 (not signed off): 29 passed; open: equiv; not applicable: lock, rebuilt, levels, faults
    signoff: failed: check-eco-room

Review of the rooms
-------------------

A review of the change on run 28 (rows R-1 to R-7 of the design review)
found that the ECO stage's legalizer, which does not know the rooms, could
put a cell into one (shown on a copy of ECO 1's database, not on run 28),
and that a base database without the rooms' property let the ECO stages run
as before the change. The ECO stage now checks every room after each
legalization and stops on a cell that is not a register on that gate, and
stops on a start database without the property (commit 5637a7b). Each check
was seen to fail: with the rooms' keep-out turned off in a scratch copy of
the stage, ECO 1's ``eco1_u_id1`` went into the copy gate's room, and on
run 27's base the stage stopped for want of the property. ECO 1 and ECO 2
on run 28 come out of the stage byte for byte as in the recorded sign-off.

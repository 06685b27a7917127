SRAM pin access, antennas and the last misses (trials 24A to 24N, runs 25 and 26)
===================================================================================

Run 24 left four classes open at sign-off: 130 antenna nets, 31 slew pins,
10 routing markers and one m4.2 marker (run record 23). This record follows
the cause of the routing markers to the power grid, and what fixing it did
to the other three. Every run here is on 8 threads. Run 24 was rebuilt from
its commit first and gave the same figures (ECO round setup -0.221 ns, 130
antenna nets, 57 limit misses in the flow).

Straps over the SRAM pins
-------------------------

Each SRAM has 35 met4 signal pins along its top edge, and the core straps in
the channel above run down to that edge. All of run 24's routing markers and
its m4.2 marker sat at four pins of the east SRAMs of rows 0 and 1, and a
core strap overlapped each of those four pins. No marker sat at a pin 0.38
um or more from a strap.

.. list-table::
   :header-rows: 1

   * - East SRAM pin
     - Strap edge to pin, run 24
     - Marker in run 24
   * - ``addr1[1]``
     - overlap of 0.42 um (``VGND``)
     - met4 spacing and the m4.2 marker
   * - ``dout1[24]``
     - overlap of 0.04 um (``VGND``)
     - met3 spacing
   * - ``dout1[28]``
     - overlap of 0.32 um (``VGND``)
     - met3 and met4 spacing
   * - ``dout1[30]``
     - overlap of 0.84 um (``VPWR``)
     - met3 spacing
   * - ``dout1[22]``, ``dout1[26]``
     - 0.78 and 0.50 um
     - none

With a strap over it, a pin has no met4 way out northward, so the router
drops a via onto the pin, and its met3 lands at the spacing of the macro's
met3 obstruction strip and ring below the edge. The markers also cost the
antennas: on a layout whose last markers do not clear, the detailed router
stops short of its own antenna repair, and run 24's route stage left 350
antenna nets. Once the pins were cleared (trial 24J), the router closed, its
own repair found 372 antenna nets, put in bridges and diodes, and the route
stage left none (the router's lines are in Log excerpts, Record 24).

The 24 markers left in every route stage are at the ends of the SRAM supply
columns (review finding F-2), which sign-off's routing check does not count.

The grid now reads the top-edge pins from the macro views, as it does the
supply columns, and moves a core strap that comes within met4's spacing of
one sideways by whole met4 tracks (commit 28d4dab, three straps on this
floorplan). The same commit widens the middle channel from 58.0 to 58.42 um,
so that the east column stands a whole number of met4 pitches east of the
west column. The strap rule alone on the 58 um channel did not pass the
route gate in two tries (trials 24B and 24C), so whether the shift is needed
was not shown (review finding H-1).

Antenna trials on run 24's route
--------------------------------

Before the pin cause was found, the ECO round's antenna repair was tried on
run 24's routed database. Its diode pass left 111 nets unrepaired, most with
their gates in the east column where no row near the pin had room. Metal
bridges after the diodes (24E) left 81 nets, and two more rounds of bridges
(24F) 70, with sign-off's setup unchanged (+0.050 ns) and 34 slew pins. With
the pins cleared the route stage had no antenna net left, so none of these
changes went in.

Setup at the tunnel's inputs
----------------------------

With the pins cleared, sign-off missed setup by 0.095 ns at two endpoints
(24J):

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.09546 ns (at least 0), tun_rsp_valid to
        u_tunnel.segment_ready[1]$_DFF_PP0_/D; 2 of 18613 endpoints miss

The input's budget counts from the clock of the tunnel's response store,
which arrived at 4.63 ns, and the tree clocked ``segment_ready`` at 4.15 ns.
The paths that ``segment_ready`` starts had 1.02 ns and more to spare, and
the paths into it 0.57 ns of hold at the fast corner, so both registers get
the ready registers' delay buffer. Put in at the clock tree stage (24K), it
shifted the global route behind it to 2 tracks of overflow at the middle
channel's mouth, so the routed ECO stage puts it in instead, where only the
two clock nets are routed again (24L, commit 04b876b): sign-off setup
+0.140 ns.

Last slew pins and clock slew
-----------------------------

24L left four slew pins, on two nets where a repair ``buf_1`` of the ECO
round drives about 180 um. The ECO rounds stop once setup gets worse, so a
last round now repairs slew and load alone (24M): none left, setup
unchanged.

Run 25 is 24M's flow from a clean build. Its whole sign-off failed one
check:

.. code-block:: text

   FAIL  clocks       17 of 19 items passed
        fail slew/func/tt_025C_1v80: 150.9 ps (at most 150), u_ingress.bank_write_data[49]$_DFF_P_/CLK; 5 of 9050 pins over

All five pins are on one leaf (``buf_16``, seven registers), which also drove
the clock buffer of the row 2 SRAM 447 um away. Each SRAM's clock buffer
hangs on the register leaf nearest its clock pin, and the nearest leaf of
that SRAM's pin stood in the read strip of the row below. The routed ECO
stage now moves an SRAM clock buffer more than 200 um from its leaf driver
onto a copy of that driver on the leaf's parent net (commit 3e51178, two
buffers on this layout), so the SRAM keeps its number of stages and the
leaf its nearby sinks. On that trial (24N) sign-off's clocks, slack,
electrical, antenna and routing checks passed.

Figures
-------

Flow setup is the worst slack at the slow corner in ``func`` after the ECO
stage. Sign-off figures are from ``--only`` runs for the trials and whole
runs for runs 24 to 26.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Trial 24J
     - Trial 24L
     - Run 25
     - Run 26
   * - route gate: overflow at the last global route (tracks)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - router markers after detailed routing (route stage)
     - 31
     - 24
     - 24
     - 24
     - 24
   * - antenna nets after detailed routing (flow)
     - 350
     - 0
     - 0
     - 0
     - 0
   * - limit misses after the ECO stage (flow)
     - 57
     - 6
     - 4
     - 0
     - 0
   * - setup after the ECO stage (flow, ns)
     - -0.221
     - -0.272
     - -0.265
     - -0.265
     - -0.265
   * - sign-off setup (ns)
     - +0.049
     - -0.095
     - +0.140
     - +0.140
     - +0.140
   * - sign-off hold (ns)
     - +0.092
     - not run
     - not run
     - +0.103
     - +0.103
   * - sign-off antenna nets
     - 130
     - 0
     - 0
     - 0
     - 0
   * - sign-off slew pins over 0.75 ns
     - 31
     - 4
     - 4
     - 0
     - 0
   * - sign-off routing and DRC markers
     - 10 and 1
     - 0 and not run
     - 0 and not run
     - 0 and 0
     - 0 and 0
   * - sign-off clock slew at tt (ps, at most 150)
     - 145.9
     - not run
     - not run
     - 150.9
     - 123.3
   * - sign-off static IR drop
     - 0.214%
     - not run
     - not run
     - passed, figure not kept
     - 0.179% (3.22 mV)
   * - sign-off verdict
     - OPEN
     - partial
     - partial
     - FAIL (clocks)
     - PASS

Trials, each from run 24's flow with the change named:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 24A
     - east SRAM column 0.42 um east
     - route gate passed, 28 router markers, those at the SRAM pins only
       at the two east pins still under a strap, 371 antenna nets
   * - 24B, 24C
     - straps kept one met4 track, or met4's spacing, off the top-edge
       pins, on the 58 um channel
     - stopped at the route gate with 1 and 2 tracks of overflow, in the
       east column and at the south pins
   * - 24D to 24I
     - run 24's route, ECO round antenna and slew repair (placement
       estimates, metal bridges before and after the diodes, rounds of
       bridges, slew repair with the bridges)
     - 70 to 146 antenna nets and 35 to 86 limit misses, best 24F (70
       nets, sign-off setup +0.050 ns, 34 slew pins), not taken
   * - 24J
     - both pin changes (commit 28d4dab)
     - no antenna net, setup -0.095 ns at the tunnel's inputs
   * - 24K
     - 24J with the tunnel's clock delay at the clock tree stage
     - stopped at the route gate with 2 tracks at the middle channel's
       mouth
   * - 24L, 24M
     - the clock delay in the routed ECO stage, then a last round of slew
       and load repair (commit 04b876b)
     - setup +0.140 ns, four slew pins, then none
   * - 24N
     - far SRAM clock buffers on copies of their leaf drivers (commit
       3e51178)
     - clocks, slack, electrical, antenna and routing pass

Run 26 is the flow at commit 4dc3bae, whose last commit changes only
comments. Its whole sign-off, recorded with ``--record``, reads SIGNOFF
PASS with 29 checks passed:

.. code-block:: text

   figures: ... cell_area_um2=5.7487e+05 wire_length_um=3.1482e+06 power_mw=103.14 period_ns=12.5
            setup_slack_ns=0.13992 hold_slack_ns=0.10317 timed_endpoints=39667 exceptions=21
   SIGNOFF PASS packetizer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
 The project's checks on it: the floorplan check,
the feed points, the IR share (0.179% against the project's 2%), the
hand-off views and mesh taps, and the Liberty views against flat timing
pass. The ECO room check fails (grant loop 0.024 ns against 1.5 ns, local
density up to 100% against 60%), as on every layout since run 11. The scan shift simulation of the routed
netlist (all eight chains) and the reset simulation pass.

From a clean checkout of commit b9b1ef3, ``make signoff THREADS=8`` took
63 minutes and rebuilt every level. The base's final DEF was the same file
as run 26's (same SHA-256), and the three sign-off runs read as the recorded
ones: SIGNOFF PASS for the base (setup +0.140 ns, hold +0.103 ns), SIGNOFF
OPEN for ECO 1 (open: equiv, slack, electrical) and for ECO 1 with ECO 2
(open: slack, clocks, electrical). The scan shift and reset simulations,
the floorplan check, the feed points, the IR share, the hand-off views, the
mesh taps, the Liberty views and ``make check-eco1`` and ``check-eco2``
passed. The target failed on the ECO room check alone
(``signoff: failed: check-eco-room``). The lock check had no locked copy to
compare with outside the checkout, and read N/A there.

Run 26's layout, as the GDS step draws it (``flow/gds_merge.py``):

.. image:: 26_routed.png

Not run: a route of the strap rule alone on the 58 um channel beyond the
route gate, and the IR analysis and DRC of the trials. The ECO revisions on
run 26's base are in run records 20 and 21.

The sign-off repair stage, and run 31
=====================================

Run 30 (run record 35) missed the sign-off at every level on five items:
setup by 0.777 ns, hold by 0.043 ns, the core_clk port register skew
(0.582 ns against 0.5), the slew limit at five pins, and three npc.2
markers. The routed ECO stage times its rounds on the router's own
extraction, which reads more capacitance than the sign-off's, and its last
rounds had made some of these misses themselves. This record gives the
stage that now follows it (``flow/fix.tcl``, make target ``fix``), the
trials that shaped it, and run 31, which is run 30's routed database
through that stage. Every layout run here is on 8 threads.

Run 30 again
------------

The build folder of run 30 was gone, so ``make gds`` was run again at
commit 885ac92. It gave run 30's figures at every stage: global route at
-0.484 ns with one track of overflow, the routed ECO stage at -1.354 ns on
the router's extraction, and the sign-off groups ``slack``, ``clocks`` and
``electrical`` gave run 30's misses to the last digit (setup -0.77657 ns,
hold -0.042635 ns, port skew 0.58196 ns, five slew pins). The trials below
all start from that routed database.

The stage's timing
------------------

The stage reads SPEF written by OpenROAD's extractor from the routed ECO
stage's DEF at the slow and fast corners (``flow/extract.tcl``, the kit's
rules at max and min), as the sign-off extracts. On run 30 the router's
timer on that SPEF gave setup -0.777 ns with 1.443 ns in all at five
endpoints and hold -0.043 ns, the sign-off's figures. The one place where
it did not serve is slew on long wires (see trial 31H below): OpenROAD's
timer now lists the pins over the slew aim on the same SPEF
(``flow/slew_check.tcl``).

What the stage does, in order:

- The tunnel's two ``segment_ready`` registers carry a clock delay cell for
  their input budgets. Each of ``clkdlybuf4s15_1``, ``clkdlybuf4s15_2``,
  ``dlymetal6s2s_1``, ``clkbuf_1``, ``clkbuf_2`` and ``clkbuf_4`` is tried;
  the one with the longest delay that keeps both registers within 0.45 ns
  of the mean clock arrival at the slow and fast corners and their clock
  slew within the tree's aim of 0.2 ns at the slow corner stays. On run 30
  the offsets were 0.583, 0.544, 0.425, 0.438, 0.370 and 0.386 ns, and the
  slews 0.247, 0.148, 0.267, 0.306, 0.146 and 0.102 ns: ``clkbuf_4`` stays.
- Drivers over 0.70 ns of slew are sized up; OpenROAD's list adds the pins
  that the router's timer misses, and a driver with sinks over 400 um away
  gets a ``buf_8`` repeater halfway to them.
- Each end under 0.03 ns of hold at the fast corner gets a delay cell in
  front of its pin (run 30: ``next_ready/SCD`` from -0.043 to +0.071 ns by
  a ``dlygate4sd1_1``).
- On paths under the setup margin, a run of three or more buffers that
  each drive only the next keeps its first and last (run 30: the stream 0
  ``head_ready`` path's ``wire26312`` and four ``buf_1`` placed back and
  forth over 180 um, 2.1 ns; three taken out).
- Cells on each late path are sized up one or two steps by timed trials,
  the best trial per end at a time, while it gains 5 ps and the worst and
  total negative slack do not get worse.
- A register still under the margin gets one clock cell where the paths it
  starts keep the margin, the ends at it keep the hold margin and its
  clock pin the slew aim (run 30: both ``head_ready`` registers, by a
  ``clkbuf_2`` each, 0.051 to 0.198 and 0.116 to 0.266 ns).
- A mirrored ``and2_0`` with an ``o21ai`` or ``buf_1`` at its right edge is
  turned back to its row's orientation (below).
- New cells are legalized first with every other cell locked, then the
  changed cells with every cell within 30 um of them; the rest stay
  locked and only what they touch is routed again.

The first round aims setup 0.15 ns past the limit, a second round 0.05 ns,
and the result is extracted again and reported alone as the stage's check.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Trial
     - Change
     - Result
   * - 31A
     - the router's ``repair_timing`` for hold and for setup by sizes alone
     - 119 hold buffers and 39 sizes with the hold end still at -0.043 ns;
       setup sizing took back every step, -0.777 ns
   * - 31B
     - own hold cell and timed sizing, changed cells alone legalized
     - -0.329 ns before routing; a grown cell was put 357.56 um away
   * - 31C
     - buffer runs cut; cells within 12 um of a changed one free
     - +0.051 ns before routing; six cells pushed over 12 rows, one 385 um
   * - 31D
     - cells within 30 um free
     - farthest move 45.5 um, an antenna diode; diodes held since
   * - 31E
     - first make run, ``clkbuf_1`` on the tunnel registers, one round
     - sign-off groups: setup -0.0077 ns at 2 ends, hold and port skew
       met, clock slew 168.06 ps at the typical corner at
       ``segment_ready[1]`` (limit 150), slew 4 pins (worst
       ``load_slew24349/A`` 1.069 ns); the clock slew aim was added
   * - 31F
     - two rounds, margin 0.05 ns
     - check -0.015 ns
   * - padding
     - ``and2_0`` padded on both sides in every stage
     - route stage stopped at the gate: -1.112 ns at global route
   * - 31G
     - three rounds, margin 0.10 ns
     - the second round moved 628 cells up to 67 um and the third began at
       -0.415 ns; stopped
   * - room
     - sizes only where the row has room within 10 um
     - no room for any of the slew drivers (``load_slew26213``: six cells
       and no free site in its 21 um stretch); dropped
   * - 31H
     - one round, margin 0.15 ns
     - check -0.115 ns, 3 slew pins
   * - 31I
     - clock cells at registers left short; a second round at 0.05 ns
     - check +0.078 ns, hold +0.074 ns, no slew pin in the router's timer;
       whole sign-off: every group passed but slew at
       ``load_slew24349/A`` (1.069 ns), a pin at the end of a 1.3 mm wire
       from a ``buf_8``, which the router's timer read at 0.60 ns
   * - 31
     - OpenROAD's slew list, repeaters on long nets, new cells legalized
       first (a repeater legalized with its neighbours pushed one 282 um)
     - check +0.072 ns, hold +0.047 ns, no slew pin in either timer

npc.2
-----

Each of run 30's three markers was where an ``o21ai_0`` (two) or a
``buf_1`` (one) abutted the right edge of an ``and2_0`` placed mirrored
(``S``). The cell's nitride poly cut is at its left edge as drawn, where the
placement stages keep a free site (run record 19), and mirroring turns it
to the right. Of run 30's 46 mirrored ``and2_0`` with a cell at that edge,
only these three had one of the neighbours that run 16's markers had. Padding
both sides in every stage failed the route gate (trial "padding"). In the
stage, padding the three instances left two in place, since the legalizer
keeps a legal cell where it stands, and the placement check then failed on
them; sliding a cell by a site found no free site beside two of them.
Turning each back to its row's own orientation puts the cut at the free
site on its left, and the sign-off's DRC found no npc.2 marker after it.
The ECO stage's row search now keeps a mirrored ``and2_0``'s free site on
its right as well.

Sign-off of run 31
------------------

Build of commit f884551 (the stage), with the base's pending rows then
taken out at commit 78d1996 and ``runs/signoff.csv`` updated. The whole
sign-off (``signoff run signoff/packetizer.toml -j 6``) before that gave
every group's own items as passed, and failed only on the five pending
rows that nothing fails under and on the record of run 30's setup:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 324 s
           fail pending/slew/*: nothing fails under the pending row packetizer:electrical:slew/*: remove the row
   FAIL  slack        42 of 44 items passed, 329 s
   FAIL  clocks       19 of 20 items passed, 612 s
   FAIL  drc          3 of 4 items passed, 922 s
           fail pending/rule/npc.2: nothing fails under the pending row packetizer:drc:rule/npc.2: remove the row
   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.072411, recorded as -0.77657 (within 0.25)
   figures: ... setup_slack_ns=0.072411 hold_slack_ns=0.046859 ... port_skew_ns=0.384 ...

With the five rows taken out and the record updated, the whole sign-off
of the same build ended:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 301 s
   PASS  electrical   19 of 19 items passed, 298 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS packetizer: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 30
     - Run 31
   * - setup at ss
     - -0.777 ns, 5 endpoints
     - +0.072 ns
   * - hold
     - -0.043 ns
     - +0.047 ns
   * - port skew, core_clk
     - 0.582 ns
     - 0.384 ns
   * - slew pins over
     - 5
     - 0
   * - DRC
     - 3 npc.2 markers
     - pass

ECO 1 and ECO 2 on run 31
-------------------------

ECO 1's edit, written again by ``eco/eco1_edit.py`` from run 31's routed
netlist, has the same points and nets as on run 30. ``make eco1`` added 109
cells and moved 64 by 7.36 um at most, and its proof ended EQUIVALENT.
``make eco2`` added 31 cells and moved 3 by 9.66 um at most; its proof ended
INCONCLUSIVE at the 1,200 s budget, as on run 30, and a trial with a 3,600 s
budget on 6 threads (a copy of ``tools/prove.sh`` run by hand) ended
INCONCLUSIVE too, after 3,174 s of searching for a relation between the
registers.

The whole sign-off of each (``-j 6``; ECO 1's size, equiv and gatesim
groups again with ``--only`` after its synthesis, which the first run
lacked) passed every group but these:

.. code-block:: text

   packetizer-eco1
   FAIL  slack   setup/func/ss_100C_1v60: -0.51958 ns, u_register_file.config_valid$_DFF_PP0_/Q to
                 u_tunnel.segment_ready[1]$_DFF_PP0_/D; 8 of 18719 endpoints miss, by 1.313 ns in all
   OPEN  electrical  slew/func/ss_100C_1v60: 3 pins over; worst ANTENNA_214/DIODE 0.7859 ns, eco1_u_tunnel_ready1/Y 0.7859 ns
   packetizer-eco2
   FAIL  slack   setup/func/ss_100C_1v60: -0.52171 ns, the same path; 8 of 18725 endpoints miss, by 1.316 ns in all
   OPEN  electrical  slew/func/ss_100C_1v60: 8 pins over; worst ANTENNA_214/DIODE 0.7859 ns
   OPEN  equiv   registers: 1 of 9095 registers' next states are undecided: g_lane[0].u_framer.u_encoder.remainder[118]

and the pending rows of hold, port skew and npc.2, which nothing fails under
any more and which are taken out. The setup path runs through ECO 1's
``eco1_u_asks_copy``, ``eco1_u_pointer0`` and ``eco1_u_tunnel_grant3``
(0.67 ns) and the base's four-adder chain into ``segment_ready[1]``, whose
clock now has a ``clkbuf_4`` where run 30 had a ``clkdlybuf4s15_1``: 0.2 ns
less, taken for the port register skew. The ECO stages keep the clock tree,
as the sign-off's frozen check holds them to, and their own repair times on
the router's extraction, which read -0.834 ns there. ECO 2's five further
slew pins are the net of ``u_register_file.stream_enable[0]/Q`` at 0.783 ns,
which ECO 2's read mux cell loads. Not done: a sign-off repair round inside
the ECO stages, within their limits of 150 added cells, 200 moved and
10 um.

Not done on run 31: the ECO room check (``checks/eco_room.tcl``), the
integration notes' table check against new hand-off views (``make
handoff``, ``make check-notes``), and a run of the benches in the team's
simulator.

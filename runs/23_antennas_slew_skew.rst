Antennas, slew and the ready registers (runs 23 and 24)
=======================================================

Run 22 passed the route gate and sign-off met setup, clocks and DRC on it,
leaving antennas (212 nets), slew (11 pins) and routing (9 markers at SRAM
pins) open (run record 22). This record follows three changes made on that
layout's figures, each run through to a whole sign-off on 8 threads.

Antennas counted as sign-off counts
-----------------------------------

The flow's antenna check read 95 nets on run 22's layout where sign-off read
212. Both run the same check, on different cell abstracts: the kit's LEF
gives the antenna diode's pin a gate area (``ANTENNAGATEAREA 0.4347``) as
well as its diffusion, and sign-off reads an abstract without it. Counted as
a gate, every diode lowered the ratios on its net, so the flow's repair
stopped short. On run 22's DEF the check gives 95 nets with the kit's LEF
and 212 with the diode's gate area taken out. The flow now reads a run-time
copy of the kit's LEF without it (``flow/cell_views.py``, commit 2746484),
which changes nothing else.

Run 23 (commit 2a1478b) is run 22's flow with that copy. Its route stage
left 386 antenna nets after detailed routing, by the count that sign-off
uses, and the ECO stage's round 134. Sign-off then agreed with the flow:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
        fail nets: 134 nets break an antenna rule: _00127_ on met3 at rebuffer12293/A (ratio 562.44, at most 400.00), ...
   OPEN  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 111 pins over; worst ANTENNA_2442/DIODE 0.9721 ns (at most 0.75), ...
   OPEN  slack        41 of 42 items passed
        fail setup/func/ss_100C_1v60: -0.061872 ns (at least 0), g_stream[0].u_stream_buffer.head[47]$_DFFE_PP0P_/Q
        to g_stream[0].u_stream_buffer.next_ready$_DFF_PP0_/D; 1 of 18650 endpoints miss

Of the 134 nets, one is driven by an SRAM read pin, whose abstract gives no
diffusion area, and the rest by standard cells, mostly on met3.

Slew behind the diodes
----------------------

The 111 slew pins of run 23 are the diodes' own pins and their nets: the
ECO round repaired slew and load before it put the diodes in, so their load
went unrepaired. Trial 22M put the diodes in first and repaired after: its
sign-off read 12 slew pins, with antennas at 136 and setup at -0.209 ns at
two endpoints (same path). On run 24's layout that order legalized the
diodes and the new buffers together, and one gate of the stream mux's path
moved 193 um (``_47765_``, from 1,528.1, 1,180.5 to 1,501.4, 987.4 um),
which left setup at -2.120 ns by the flow's figures. The round now keeps
the first order and repairs slew and load once more behind the diodes
(commit 59dad19).

Useful skew at the ready registers
----------------------------------

The path that missed in runs 23 and 22M runs from a stream buffer's head
pointer to ``next_ready`` (or ``head_ready``) through about 40 cells, and
the tree clocked the capture register 0.38 ns before the launch register
(3.157 against 3.539 ns in trial 22M). The paths that the six ready
registers start had 1.1 ns and more to spare, so the clock tree stage puts
a ``clkdlybuf4s15_1`` (about 0.3 ns at the slow corner) on each of their
clock pins (commit 89879c8). At placement in run 24 the capture register's
clock then arrived 0.36 ns after the launch register's (3.473 against
3.115 ns).

Figures
-------

Setup in the flow is the worst slack at the slow corner in ``func`` after
the ECO stage. Limit misses are the flow's count of slew, load and fanout
misses at its own extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 23
     - Trial 22M
     - Run 24
   * - antenna nets after detailed routing (flow, sign-off's rule)
     - 308 (kit LEF)
     - 386
     - 386
     - 350
   * - antenna nets after the ECO round (flow)
     - 95 (kit LEF)
     - 134
     - 136
     - 130
   * - limit misses after the ECO round (flow)
     - 16
     - 131
     - 17
     - 57
   * - setup after the ECO round (flow, ns)
     - -0.386
     - -0.472
     - -0.587
     - -0.221
   * - sign-off: antenna nets
     - 212
     - 134
     - 136
     - 130
   * - sign-off: slew pins over 0.75 ns
     - 11
     - 111
     - 12
     - 31
   * - sign-off: setup (ns)
     - +0.014
     - -0.062
     - -0.209
     - +0.049
   * - sign-off: routing markers
     - 9
     - 7
     - not run
     - 10
   * - sign-off: DRC markers
     - 0
     - 0
     - not run
     - 1 (m4.2)
   * - sign-off: static IR drop
     - not read
     - 0.230%
     - not run
     - 0.214%

Run 24 is the release candidate: its sign-off met setup (+0.049 ns), hold
(+0.092 ns) and clock slew (145.9 ps at the typical corner against 150),
and left open the antenna, electrical, routing and drc items above. Its one
m4.2 marker at (1,400.30, 932.87) um sits beside ``addr1[1]`` of the east
SRAM of row 1, at the routing item's met4 marker.

SRAM top-edge pins
------------------

Every layout since run 16 has its routing markers beside the same pins of
the east SRAMs of rows 0 and 1 (``dout1[24]``, ``dout1[28]``, ``dout1[30]``
and ``addr1[1]``). The pins are met4 stubs 1.06 um tall inside the top edge,
and the macro's ``vssd1`` met3 ring ends 0.3 um below them, so a via down to
met3 on a stub lands at the ring's spacing. Trial 23A, on run 22's clock
tree database, kept met3 off a band from 1.2 um inside the top edge to 0.3 um
above it: the router then reached the stubs on met4 and left 37 markers
against 31, on met4 at the same pins, so the band was not kept. The west
SRAMs' same pins route clean, and their x offset from the met4 tracks
differs from the east SRAMs' by 0.5 um. Trial 23B, with the east column of
SRAMs 0.5 um further west (a middle channel of 57.5 um) passed the route
gate's overflow bound and stopped at its setup bound (-0.296 ns, a tunnel
input path), so it was not taken to detailed routing.

Not run: the checks of trial 22M's sign-off after ``corners`` (among them
routing, drc, lvs and ir), since it was stopped to free the cores for run 24.

A core reset with bc_clk stopped, and run 30
============================================

Release 1.7 made every reset synchronizer sample its port on its own clock.
For the command FIFO's write side that broke a core reset while ``bc_clk``
is stopped, which the CDR gives before lock and after losing the signal:
the write side's synchronizer never saw the reset (design review row K-5).
This record gives the cases that showed it, the mend, and the layout run
that the changed netlist needed (run 30). Every layout run here is on 8
threads.

The cases
---------

Three cases were added to ``test=bc_reset``: a core reset of 4 to 12
``core_clk`` cycles while ``bc_clk`` is stopped after commands were taken,
the same with ``bc_rst_n`` held low across the stop, and ``bc_clk`` idle
from power-up with ``bc_rst_n`` low. On the RTL of commit fa4d0d4 they
failed in Verilator (``+verilator+seed+1``, cases 1 and 2 from the
sign-off bench's start of zeros, case 3 from random values with
``+verilator+rand+reset+2``):

.. code-block:: text

   ERROR at 186518.8 ns: bridge received command 1ac300ba that was not sent or must be dropped
   ERROR at 190284.4 ns: core reset with bc_clk stopped, before the restart: BC_CRC_ERRORS reads 1, 0 expected
   ERROR at 191481.2 ns: core reset with bc_clk stopped: tun_cmd offers 1ac300ba at cycle 14921, 5 cycles after the core reset release, with no command sent since
   ERROR at 211218.8 ns: core and bc resets with bc_clk stopped: 6 of 7 frame headers count commands, the first at cycle 16548 with 7 written and 7 read, 0 expected
   ERROR at 20609.4 ns: bc_clk idle from power-up: BC_CRC_ERRORS reads 20367, 0 expected
   ERROR at 21918.8 ns: bc_clk idle from power-up: 31 of 31 frame headers count commands, the first at cycle 122 with 9 written and 9 read, 0 expected

From a start of zeros case 3 passes, since the unreset write side then
happens to hold zeros.

The bench's bridge model also took ``tun_cmd`` before the block's core
reset had acted, which the sign-off's gate-level runs from all ones failed
on (``bridge received command ffffffff`` at 18.8 ns in every run). It now
ignores ``tun_cmd`` until the second ``core_clk`` edge with ``core_rst_n``
low.

The mend
--------

Each core reset toggles a request flop in ``core_clk``. The flop has no
reset of its own and loads the inverse of the synchronized acknowledge
while the core is in reset, so it keeps its value through a reset with
``bc_clk`` stopped and toggles only once the last toggle has come back.
The write side takes the request through a two-stage synchronizer and
passes it on only once two samples agree, which keeps a stale sample that
a stopped clock or power-up left in the stages from making a second
toggle. On the edge where a toggle arrives, a registered clear resets the
write pointer, its copy of the read pointer and both counters, the
receiver's fill count is cleared, and the acknowledge changes. The read
side holds its read pointer at zero, offers nothing and shows zero counts
until the acknowledge is back through a synchronizer in ``core_clk``, one
cycle later than the match, so the write pointer's synchronizer has caught
up. With ``bc_clk`` running, the ``bc_clk`` reset synchronizer still clears
the write side and the handshake's ``bc_clk`` flops, which gives the
four-state check a known start.

With the mend the three cases pass, also from random values with seeds 1,
2 and 3, and the sign-off bench passes all twelve runs. ``make
check-reset-crossings`` finds nothing, ``make check-reset`` passes, and the
sign-off's crossings list the toggle and its acknowledge as synchronized
signals. The mutant check's draw on the mended RTL left one new survivor,
``u_back_channel.u_clear_request_sync.stage2`` never reset (tb/README.rst,
section Surviving mutants).

Run 30
------

The mend changes the netlist, so the base was synthesized and laid out
again, and ECO 1 and ECO 2 were laid into it. The trials below decided the
flow changes that went in with it.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Trial
     - Change
     - Result
   * - 30A
     - the mended RTL (commit 0606f1d), flow as at run 29
     - global route -0.812 ns, -0.860 after the route stage's repair, so
       the gate at -0.25 ns stopped it; with the gate at -0.9 ns routed at
       -0.863, and the routed ECO stage ended at -1.163 ns, its first round
       at -2.170 on ``u_register_file.read_data``
   * - 30C
     - the counts registered in ``core_clk`` (commit 490a1ae)
     - global route -0.909, -1.110 after repair, 35 tracks of overflow: the
       repair's 4,163 buffers and 2,966 copied gates went to the core
       reset's recovery check at ``u_ingress.expected_bytes[1]``, through a
       chain of 45 buffers from the synchronizer in the south-east
   * - 30E
     - the reset tree that global placement built taken off and built
       again, with a branch buffer for the 58 reset pins west of the east
       column
     - global route -0.706; the repair then left 1,536 tracks of overflow
   * - 30F
     - the branch buffer on top of global placement's tree
     - clock tree stage +0.243, global route -0.481 ns with 1 track of
       overflow; the repair inserted 1,737 buffers for 1,425 slew misses at
       a fifth of each limit in hand and left 11,044 tracks
   * - 30H
     - 30F with hold alone repaired on global routes
     - -0.484 ns and 1 track of overflow after the antenna diodes, at the
       crossing of the middle channel between the first two rows of SRAMs
   * - 30I (run 30)
     - 30H with the gate at one track of overflow
     - routed -0.695 ns; the routed ECO stage's second round made it
       -1.275 at ``head_ready`` and the stage ended at -1.354
   * - 30J
     - run 30 with one routed ECO round
     - the limits round alone then lost 0.64 ns at ``head_ready``, and the
       stage ended at -1.495; dropped
   * - 30K
     - run 30 with weak buffers on the 30 worst paths sized to buf_4 in the
       stage's last round
     - -2.223 ns; dropped

The first layout also showed a fault of the netlist, which the RTL now
avoids: the read of a back-channel counter ran from its synchronizer
through the Gray-to-binary conversion, which synthesis builds as a chain of
15 XOR gates, and on through the read mux into ``read_data`` in one
``core_clk`` cycle:

.. code-block:: text

   Startpoint: u_back_channel.u_crc_error_sync.stage2[14]$_DFF_PP0_
   Endpoint: u_register_file.read_data[2]$_DFFE_PP_
                                    -0.712   slack (VIOLATED)

The counts are registered in ``core_clk`` since commit 490a1ae.

Three flow changes went in with run 30 (commit 811e643): the core reset's
58 registers west of the east column hang on a branch buffer of their own
at their middle, only hold is repaired on global routes, and the routed
ECO stage takes a late register's delay cells out where the legalizer put
one more than 25 um away (it took none out on run 30). The reset's
recovery check at ``u_ingress.crc[1]`` went from a 45-buffer chain at
-1.1 ns (30C) to +1.73 ns after the routed ECO. The gate to detailed
routing was widened to -0.9 ns and one track of overflow for run 30, and
the detailed router cleared that track.

Sign-off of run 30
------------------

The whole sign-off of the base (``signoff run signoff/packetizer.toml -j
4``, build of commit 811e643) gave 25 groups passed, among them gatesim,
equiv, rtl, crossings, lvs, antenna, ir and grid, and these failures:

.. code-block:: text

   FAIL  slack   setup/func/ss_100C_1v60: -0.77657 ns, g_stream[0].u_stream_buffer.next[46]$_DFF_PP0_/Q to
                 g_stream[0].u_stream_buffer.head_ready$_DFF_PP0_/D; 5 of 18713 endpoints miss, by 1.44 ns in all
                 hold/func/ff_n40C_1v95: -0.042635 ns, ... next[47]$_DFF_PP0_/Q to ... next_ready$_DFF_PP0_/SCD
   FAIL  clocks  port_skew/func/ss_100C_1v60/core_clk: 0.58196 ns (at most 0.5), u_tunnel.segment_ready[1]$_DFF_PP0_/CLK
   FAIL  electrical  slew/func/ss_100C_1v60: 5 pins over; worst wire27341/A 1.5 ns (at most 0.75)
   FAIL  drc     rule/npc.2: 3 markers, at (1692.26, 33.87), (1791.62, 109.96) and (1823.36, 240.52)

The record group failed on the figures of run 28 in ``runs/signoff.csv``,
which now holds run 30's. The setup path has four buf_1 in a row behind a
long wire (``wire26312``, 1.6 ns), which the routed ECO's slew repair put in
and its sizing pass left. The slew miss is a clkbuf_1 in front of a
clkbuf_16 that the last sizing pass made larger. The port skew comes from
the delay cells of the two tunnel registers, and the hold miss is a scan
path into a register whose clock carries the skew round's delay cells. The
npc.2 markers were not looked into. Each stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29 (sign-off groups run)
     - Run 30 (whole sign-off)
   * - setup at ss
     - -0.010 ns, 1 endpoint
     - -0.777 ns, 5 endpoints
   * - hold
     - +0.043 ns
     - -0.043 ns, 1 endpoint
   * - clock slew at tt
     - 313.7 ps at 20 pins
     - met
   * - port skew, core_clk
     - 0.398 ns
     - 0.582 ns
   * - slew pins over
     - 0
     - 5
   * - DRC
     - pass
     - 3 npc.2 markers
   * - cells (synthesis)
     - 41,980
     - 42,194

Not done on run 30: the ECO room check (``checks/eco_room.tcl``), the
integration notes' table check against the new views, and a run of the
benches in the team's simulator.

ECO 1 and ECO 2 on run 30
-------------------------

ECO 1's edit was written again by ``eco/eco1_edit.py`` from run 30's routed
netlist, with the points of the new synthesis. It added 109 cells and moved
65 by 7.36 um at most, and the project's proof (``make eco1``) ended
EQUIVALENT. ECO 2's edit, written from ECO 1's routed netlist, added 31
cells and moved 5 by 9.66 um at most. Its proof (``make eco2``) ended
INCONCLUSIVE at the 1,200 s budget twice, the first time with other runs
sharing the cores, so it does not pass.

The whole sign-off runs (``-j 6``) gave for ECO 1 the base's failures
(setup -0.777 ns at 16 endpoints) and for ECO 2 the same with setup
-0.789 ns at 17 endpoints and slew at 10 pins, and its equivalence check
left one register undecided:

.. code-block:: text

   OPEN  equiv  registers: 1 of 9095 registers' next states are undecided: g_lane[0].u_framer.u_encoder.remainder[118]

Every other group passed at both levels, frozen, gatesim, lvs and rtl
among them.

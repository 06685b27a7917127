Clock-edge resets, the grant record, and run 29
===============================================

Release 1.6 had three faults in the RTL, present in the base and both ECO
revisions alike (design review rows K-1 to K-4). This record gives the
checks that showed them, the mends, and the layout run that the mends of
the reset crossings needed (run 29). Every layout trial and run here is on
8 threads.

The faults and their checks
---------------------------

The grant-to-lane check at the end of ``rtl/packetizer.sv`` kept eight
grants until the fourth byte of each header. A directed case at the end of
``test=lanes`` (lane 0 only, then lane 1 only, each with ten groups of a
66-byte RAW12 packet and eight one-word short packets) stopped the run on
the old record in Verilator:

.. code-block:: text

   %Error: packetizer.sv:432: Assertion failed in packetizer_tb.dut.g_grant_to_lane[0].unnamedblk1:
     grant to lane 0: more than 8 grants wait for their headers

A grant now leaves the record when its header's first byte leaves, and the
record holds 12, one more than the 11-cycle limit, since a lane takes at
most one grant a cycle. The longest grant-to-lane time stayed 11 cycles in
every run. The block is not read by synthesis.

The reset crossings were found by reading the RTL, and a plain simulation
shows a clean clear, so the failing check is structural:
``checks/reset_crossings.py`` (``make check-reset-crossings``, also a CI
step) reads the RTL with Yosys in functional mode and lists every register,
SRAM input and clock-gate enable that loads from a flop cleared by a reset
at a time that is not an edge of the sink's own clock group, unless the
sink is cleared by the same event. On the RTL of release 1.6:

.. code-block:: text

   finding: u_register_file.drop_corrected (register, core_clk+cfg_clk) <- u_cfg_reset.stage2 on cfg_rst_n, 1 bit
   finding: u_register_file.drop_corrected (register, core_clk+cfg_clk) <- u_register_file.config_valid on core_rst_n, 1 bit
   finding: u_back_channel.write_gray (register, bc_clk) <- u_back_channel.fill on bc_rst_n, 4 bits
   finding: u_back_channel.g_entry[0].u_gate.u_cell (clock gate enable, bc_clk) <- u_back_channel.write_gray on core_rst_n, 1 bit
   ...
   reset_crossings: FAIL, 852 findings on 346 sinks (4498 sink bits)

Besides the cases of faults 2 and 3, the findings hold the restore of the
configuration registers from the core copy, the AXI read data from the
core counters, and core registers, SRAM inputs and clock gates without a
reset of their own that load from flops the core reset clears (queue
entries, read addresses, write enables). Every one has the same cause: a
reset synchronizer that asserts at once from its port.

The mend
--------

Each reset synchronizer samples its port with two flops that have no
asynchronous reset, so every reset asserts and releases on the second edge
of its own clock (specification, "Clocks, resets and modes"). The check
then passes, on the base and on both patched ECO copies:

.. code-block:: text

   reset_crossings: 9048 flop bits, 6 SRAMs, 162 clock gates; 10 first-stage samples exempt (46 bits)
   reset_crossings: ok, no finding

A scratch copy with only the receiver's synchronizer clearing at once again
failed with 48 findings, all of the receiver feeding the command FIFO's
write side. In synthesis the eight synchronizer flops change from
``dfrtp`` to ``dfxtp``. With the reset unknown until the second clock edge
after power-up, the four-state reset check stopped on assertions whose
``disable iff (!rst_n)`` does not disable them on an unknown reset; they
now read ``rst_n !== 1'b1``, and the check passes (1,156 checks, no unknown
output). The testbench's core reset model takes effect two ``core_clk``
edges after the port falls (at once in ``test_mode``), since ``csi_ready``,
the lanes and ``tun_rsp_ready`` fall there now; before that change the
bench failed with ``csi_ready is high during core reset`` in six runs.

Layout trials
-------------

Each trial reran the flow from the stage that its change touched. Setup
figures are the flow's own (``timing.txt`` of the stage named), which read
about 0.5 ns below the sign-off's extraction on these layouts; sign-off
figures are from ``signoff run --only slack,electrical``.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Trial
     - Change
     - Result
   * - 29A
     - the RTL above, synthesis as before
     - synthesis warned FLOW-064 (the gates give x at the SRAM inputs where
       the RTL has a value); 42,390 cells; placement 180 tracks of
       overflow; the route stage's repair ended at -1.26 ns with 16,758
       tracks
   * - 29B
     - synthesis with ``-needed_arms`` (tools/synth.tcl)
     - 41,980 cells; placement 1 track; +0.025 ns after the route stage's
       repair, but 1 track of overflow at its gate, in the east column's
       south end among the scheduler's logic
   * - 29C
     - 29B and ``improve_placement`` after the placement's setup repair
     - 5 tracks at the gate, at the middle channel's crossings; dropped
   * - 29D
     - 29B and a site of padding on each side of the scheduler's 212
       registers
     - no overflow at placement or at any route of the route stage; routed
       -0.441 ns, and -1.337 ns after the routed ECO stage's first round;
       sign-off setup -0.840 ns (3 endpoints), 2 pins over the slew limit
   * - 29E
     - 29D, the routed ECO stage allowed a second round
     - -1.360 ns; dropped
   * - 29F
     - 29D, the buffers on late paths taken out and repaired again
     - -7.42 ns, clock buffers among those taken out; dropped
   * - 29G
     - 29D, timing repair before slew repair in the ECO rounds
     - -1.386 ns; dropped
   * - 29H
     - 29D, each buffer on a late path moved between its driver and loads
     - -1.208 ns, total -23.1 ns; dropped
   * - 29I
     - 29D, the route stage's slew repair with 30% in hand instead of 20%
     - -0.981 ns; sign-off -0.474 ns and 17 pins over the slew limit;
       dropped
   * - 29J
     - 29D, delay cells on the clock pins of registers that miss by more
       than 0.3 ns and start paths with room
     - -0.276 ns; sign-off setup +0.008 ns, hold -0.010 ns at
       ``credit[8]``'s scan input, one hold buffer's net over the slew
       limit
   * - 29K
     - 29J and slew repair behind the delay cells
     - -1.808 ns; dropped
   * - 29L
     - 29J for misses over 0.45 ns, with the route stage's hold margin
       (0.05 ns)
     - sign-off setup +0.055 ns and hold +0.043 ns; 31 pins over the slew
       limit, on the hold repair's delay cells
   * - 29M
     - 29L with a hold margin of 0.02 ns
     - 27 limit misses in the stage's own count; not taken to sign-off
   * - 29N
     - 29M, delay cells for the miss less 0.45 ns, and drivers over the
       slew limit sized up in place
     - sign-off setup +0.055 ns and hold +0.039 ns; 16 pins over the slew
       limit, scan inputs behind delay cells that have no larger size
   * - 29O
     - 29N and a ``buf_4`` beside each driver over the limit that has no
       larger size
     - sign-off setup +0.054 ns and hold +0.041 ns; 8 pins over the slew
       limit on 4 nets whose slew the routed wires raised
   * - 29P
     - 29O, the drivers listed against the slew limit less 15% (the
       stage's extraction reads less slew than the sign-off's), once more
       on the extracted wires, SRAM pins left out
     - sign-off electrical passes; setup -0.066 ns at 3 endpoints, paths
       that the sizing slowed
   * - 29Q
     - 29P and a sizing-only setup repair aimed at -0.3 ns of this stage's
       estimate
     - sign-off electrical passes; setup -0.010 ns at one endpoint,
       ``credit[12]`` to ``u_tunnel.outstanding[4]``, a path that the delay
       cell on ``credit[12]``'s clock took more from than 0.45 ns
   * - 29R
     - 29Q, the paths that a register starts counted at 0.9 ns a delay cell
       with 0.5 ns left
     - ``credit[12]`` got no delay cell and the sizing did not reach it:
       -0.899 ns in the stage's estimate; dropped

Run 29 is trial 29Q, with the flow of commit 18983b7 (``make handoff
THREADS=8``). Placement: -0.827 ns placed slack, no overflow. Route stage:
no overflow at any of its routes, -0.026 ns setup after the repair on
global routes, 24 router markers, as run 28. The routed ECO stage:

.. list-table::
   :header-rows: 1

   * - Step of the routed ECO stage
     - Setup (stage's estimate)
     - Hold
   * - routed
     - -0.441 ns
     - +0.276 ns
   * - first round (rooms, slew and load, timing)
     - -1.336 ns
     - +0.268 ns
   * - delay cells on three registers, hold repair, slew drivers sized
     - -0.454 ns
     - +0.269 ns
   * - slew drivers once more on the extracted wires
     - -0.482 ns
     - +0.263 ns
   * - sizing-only setup repair
     - -0.314 ns
     - +0.263 ns

.. code-block:: text

   route_eco: u_stream_mux.fetch_word[38]$_DFF_P_ misses by 1.337 ns, 3 delay cells on its clock
   route_eco: u_stream_mux.fetch_word[11]$_DFF_P_ misses by 0.867 ns, 2 delay cells on its clock
   route_eco: u_frame_scheduler.credit[12]$_DFFE_PP0P_ misses by 0.677 ns, 1 delay cells on its clock

The sign-off's slack and electrical groups on it (``signoff run --only
slack,electrical``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 211 s
   FAIL  slack        41 of 42 items passed, 212 s
         fail setup/func/ss_100C_1v60: -0.010486 ns (at least 0), u_frame_scheduler.credit[12]$_DFFE_PP0P_/Q
         to u_tunnel.outstanding[4]$_DFF_PP0_/D; 1 of 18638 endpoints miss, by 0.01049 ns in all
   figures: period_ns=12.5 setup_slack_ns=-0.010486 hold_slack_ns=0.043356

The one miss is a path that ``credit[12]``'s delay cell took more from than
the 0.45 ns that the rule counts (29R counted 0.9 ns and then could not
mend ``credit[12]`` itself).

A whole sign-off (``signoff run signoff/packetizer.toml -j 6``) was run on
the trial's build, whose GDS was still trial 29D's, since the trial built
the final DEF alone. Besides the slack miss above it failed in three
groups, and its LVS and DRC figures say nothing of run 29:

.. code-block:: text

   FAIL  lvs          0 of 3 items passed, 296 s
         fail gds/cells: 13795 cells differ between the GDS and the database: ...
   FAIL  clocks       17 of 19 items passed, 1226 s
         fail slew/func/tt_025C_1v80: 313.7 ps (at most 150), u_frame_scheduler.credit[12]$_DFFE_PP0P_/CLK; 20 of 9050 pins over
   FAIL  gatesim      0 of 24 items passed, 1355 s
         fail synth/test=workload: fails from ones: BENCH FAIL: 1 mismatches in test=workload, after:
         ERROR at 18.8 ns: bridge received command ffffffff that was not sent or must be dropped

The clock slew misses are the delay cells' own outputs: a
``clkdlybuf4s15_1`` on a register's clock pin gives it a slow edge, so the
skew step needs a stronger last cell or a clock buffer behind the chain.
The gate-level runs from all ones fail because the reset now acts on the
second clock edge: for the two edges before it, the netlist's registers
hold their start values and offer ``tun_cmd_valid`` with all ones, and the
bench's bridge model takes the word. The bench judges outputs from time
zero there, which the sign-off's rule for gate-level runs (judge no output
before the reset has acted) does not allow, so the bridge model must wait
for the block's reset, which was not changed in this session. The
integration notes now say that at power-up the outputs are defined only
from the second rising edge of each clock after its reset port falls. The groups lock, size,
design, structure, antenna, equiv, placement, electrical, parasitics,
corners, crossings, grid, coverage, macros, power, exceptions, sdc,
constrained, routing, bench and ir passed.

ECO 1 and ECO 2 were not laid onto run 29. ECO 1's edit generator
(``eco/eco1_edit.py``) finds its points, named by the nets of run 27's
synthesis, in the routed netlist by simulation. Given run 29's routed
netlist and the synthesis of release 1.6's RTL as the reference, it
stopped at the first point that run 29 no longer carries:

.. code-block:: text

   eco1_edit: no routed net carries _30516_ (_30383_ carry its complement)

A copy that reports every miss instead of stopping found two more
(``_30410_``, an early sum bit, only as its complement, and ``_32646_``,
``late_asks``, not at all) and then a read decode of another form (``_36011_:
no single decode input beside a register``). The edit has to be written for
the new netlist, and was not in this session. The committed
``eco/eco1_edit.tcl`` stays as written for run 27, and runs at commit
a2b98a8 on run 28. On run 29, ``make eco1 THREADS=8`` stops at the edit's
own check:

.. code-block:: text

   Error: eco_apply.tcl, 117 eco1 edit: net _04625_ is no longer driven by _37838_/Y

On run 29's own build, with its GDS, ``signoff run --only lvs,drc,clocks``
read:

.. code-block:: text

   FAIL  clocks       17 of 19 items passed, 545 s
         fail slew/func/tt_025C_1v80: 313.7 ps (at most 150), u_frame_scheduler.credit[12]$_DFFE_PP0P_/CLK; 20 of 9050 pins over
   PASS  lvs          10 of 10 items passed, 1196 s
   PASS  drc          3 of 3 items passed, 1605 s

The picture ``runs/29_routed.png`` is the final stage's own picture of run
29 (``flow/gds_merge.py``), and the base's DEF of commit 18983b7 has SHA-256
``d1e3084034b3...``, the same as trial 29Q's.

Not checked: the whole sign-off of ECO 1 and ECO 2 (no layout), a whole
sign-off on run 29's own build (its groups other than those above), the
project's own
checks of the routed block, the integration notes' tables against run 29's
views, the ECO room on run 29,
the command FIFO's Murphi model with the receiver's later reset (design
review, K rows), and the four-state simulator's runs of the bench.

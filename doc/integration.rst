Integration notes
=================

The packetizer is delivered as a hard block in sky130hd, 1,939.36 x
1,452.68 um, for the chip's floorplan between the CSI-2 receiver controller
on its west side, the link PHY on its east side and the bridge and
interconnect on its south side. It routes signals on met1 to met4 and leaves
met5 to the chip, whose power mesh taps the block's met4 straps. Two
revisions are delivered in the same outline and pins: the base revision
``packetizer`` and the ECO revision, which carries both functional ECOs.
Ports, registers and formats are in :doc:`interface` and :doc:`plan`. The
block is not signed off yet, and the README lists what is open.

The figures below come from run 28, the base layout with the flow at commit
b9081f1 that the sign-off passed (run record "Room beside the ECO logic's
clock gates"), and from its
hand-off views as built at commit b02037b, unless a row names another run.
The pin, clock and scan tables are held to those views by ``make
check-notes`` (``checks/integration_notes.py``), which ``make signoff``
runs.

Views
-----

``make handoff`` builds the views of the base from its final database into
``build/packetizer/handoff/``. ``make handoff REVISION=packetizer_eco2``
(or ``make handoff-eco``) builds the same views of the ECO revision from
``build/packetizer_eco2/final/`` into ``build/packetizer_eco2/handoff/``.
``make signoff`` builds the base views on its way to the whole sign-off run.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``packetizer.gds``
     - the block with its cells and SRAM macros merged, pin shapes on the
       kit's pin datatype and on the drawing datatype, a label on each pin
   * - ``packetizer.lef``
     - abstract with every signal pin of the layout and the met4 straps as
       pins of ``VPWR`` and ``VGND``, li1 to met4 obstructed over the whole
       block and met5 free
   * - ``packetizer_<corner>.lib``
     - one timing view for each corner (``ss_100C_1v60``,
       ``tt_025C_1v80``, ``ff_n40C_1v95``), with port checks, arcs, clock
       tree delays and pin loads
   * - ``packetizer.v``
     - the final netlist, with scan
   * - ``packetizer_<corner>.spef``
     - parasitics extracted with the kit's maximum, nominal and minimum
       rules for the slow, typical and fast corner, by OpenROAD's
       extractor as the sign-off extracts (on run 28 the three files equal
       the sign-off's own)
   * - ``packetizer_func.sdc``, ``packetizer_shift.sdc``
     - the constraints of both modes as the timer read them, with every
       port budget resolved to its reference register

Each view is written in a session of its own. The timing views come from
the ``func`` constraints without their ``set_driving_cell`` lines, which
would add the input driver's delay to every arc. ``func`` holds ``scan_en``
and ``test_mode`` at 0, and ``shift`` holds them at 1, so neither input has
an arc in the Liberty views and the block's sign-off never times a change
of either. The chip must let them settle before the first clock edge that
follows a change, since no view gives a figure for it.

The delay arcs of the Liberty views carry no on-chip variation, while their
setup and hold checks hold the block's own. The chip must therefore derate
the block's delay arcs as it derates its own cells (cell delay 0.95 early
and 1.05 late, and no check derate). Timed so in a wrapper, the views agree
with flat timing of the netlist and SPEF at every port within 25 ps (13 ps
on run 28's views). Without
the derate the clock-to-output arcs come out up to 0.33 ns early for setup
and 0.30 ns late for hold at the slow corner (run record "Hand-off views").

At the end, ``make handoff`` checks every view against the revision's final
DEF (``checks/handoff_views.py``): the LEF's size, signal pins and supply
pins, every port with arcs in each Liberty view, the three SPEF files rising
in capacitance from the fast to the slow rules, both SDC files, the
netlist's ports, and the GDS's top cell, pin labels and pin shapes on both
datatypes. It builds the assumed chip mesh over the LEF and requires a via
on every feed point of the IR analysis (``checks/mesh_taps.tcl``). It then
times every port of each Liberty view against flat timing in a wrapper
(``checks/liberty_vs_flat.py``), with a tolerance of 30 ps. On run 28's
views all three pass (111 and 114 feed points tapped, 668 port slacks
within 30 ps at each corner).
The run record "Hand-off views" has the figures, the time of each view and the checks on bad inputs.

Outline and pins
----------------

The die is 1,939.36 x 1,452.68 um with its origin at the lower left. The
rows span x = 6.9 to 1,932.46 um and start at y = 8.16 um. Signal pins sit
on the die edge, met2 pins on the south edge (0.14 um wide, 0.49 um deep)
and met3 pins on the west and east edges (0.30 um wide, 0.80 um deep). The
north edge has no pins. Bit 0 of every bus is at the lower end of its span.
Positions are pin centres in um along the edge, from the lower left corner.

West edge (met3):

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Dir
     - From
     - To
   * - ``csi_data``
     - 64
     - in
     - 440.30
     - 927.86
   * - ``csi_keep``
     - 8
     - in
     - 936.02
     - 990.42
   * - ``csi_last``
     - 1
     - in
     - 997.90
     -
   * - ``csi_ready``
     - 1
     - out
     - 1,005.38
     -
   * - ``csi_valid``
     - 1
     - in
     - 1,013.54
     -

East edge (met3):

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Dir
     - From
     - To
   * - ``bc_clk``
     - 1
     - in
     - 124.10
     -
   * - ``bc_rx_data``
     - 4
     - in
     - 138.38
     - 181.90
   * - ``bc_rx_valid``
     - 1
     - in
     - 196.18
     -
   * - ``lane1_data``
     - 40
     - out
     - 440.98
     - 794.58
   * - ``core_clk``
     - 1
     - in
     - 763.30
     -
   * - ``lane0_data``
     - 40
     - out
     - 804.10
     - 1,157.70

South edge (met2):

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Dir
     - From
     - To
   * - ``axi_araddr``, ``axi_arready``, ``axi_arvalid``
     - 12, 1, 1
     - in, out, in
     - 1,503.97
     - 1,527.89
   * - ``axi_awaddr``, ``axi_awready``, ``axi_awvalid``
     - 12, 1, 1
     - in, out, in
     - 1,529.73
     - 1,553.65
   * - ``axi_bready``, ``axi_bresp``, ``axi_bvalid``
     - 1, 2, 1
     - in, out, out
     - 1,555.49
     - 1,561.01
   * - ``axi_rdata``, ``axi_rready``, ``axi_rresp``, ``axi_rvalid``
     - 32, 1, 2, 1
     - out, in, out, out
     - 1,562.85
     - 1,626.79
   * - ``axi_wdata``, ``axi_wready``, ``axi_wstrb``, ``axi_wvalid``
     - 32, 1, 4, 1
     - in, out, in, in
     - 1,628.63
     - 1,696.25
   * - ``bc_rst_n``
     - 1
     - in
     - 1,699.47
     -
   * - ``cfg_clk``
     - 1
     - in
     - 1,704.53
     -
   * - ``cfg_rst_n``
     - 1
     - in
     - 1,709.13
     -
   * - ``core_rst_n``
     - 1
     - in
     - 1,714.19
     -
   * - ``scan_en``
     - 1
     - in
     - 1,717.87
     -
   * - ``scan_in``
     - 8
     - in
     - 1,719.71
     - 1,734.89
   * - ``scan_out``
     - 8
     - out
     - 1,737.19
     - 1,751.91
   * - ``test_mode``
     - 1
     - in
     - 1,754.21
     -
   * - ``tun_cmd_data``, ``tun_cmd_ready``, ``tun_cmd_valid``
     - 32, 1, 1
     - out, in, out
     - 1,756.51
     - 1,831.95
   * - ``tun_rsp_data``, ``tun_rsp_ready``, ``tun_rsp_valid``
     - 32, 1, 1
     - in, out, in
     - 1,834.25
     - 1,909.23

Within a group the ports follow in the order listed. The exact shapes are
in the LEF. The floorplan stage places the pins, and the outline and pins
are frozen for both revisions. ``make check-same-outline`` compares the
two final DEFs (``checks/same_outline.py``): die box, rows, and every pin's
name, direction, layer, shapes and edge. Its result on the two revisions is
given under Revisions below.

Power
-----

The block has one supply pair, ``VPWR`` and ``VGND`` at 1.8 V, on met1 rails
and met4 straps. The straps are the block's power pins. They are 1.6 um wide
and each net repeats every 50.6 um, with strap centres at x = 9.54 um
(``VPWR``) and 34.84 um (``VGND``) plus multiples of 50.6 um. East of the
SRAM array only every other pair stays, so there the pairs repeat every
101.2 um (``VPWR`` at 1,578.14, 1,679.34, 1,780.54 and 1,881.74 um, ``VGND``
25.3 um to the right of each). Three straps over the east column of SRAMs
stand off that pattern, moved clear of the SRAMs' top-edge signal pins
(specification, Power grid): ``VGND`` at 1,298.92 and 1,402.88 um and
``VPWR`` at 1,326.98 um. East of the array and at the west edge the straps
run the core's full height, from y = 7.92 to 1,444.56 um. Over the array
they stop at each macro and run only in the channels between the rows. Over
each SRAM supply column a strap 1.74 um wide bridges the macro, for ``VGND``
at x = 69.13, 747.77, 810.65 and 1,489.29 um and for ``VPWR`` at x = 72.53,
744.37, 814.05 and 1,485.89 um. These bridges are no pins in the layout
database, and the hand-off step adds them to the LEF's supply pins, since
the chip's mesh must tap them as well. The hand-off LEF holds every shape,
and ``signoff/power_sources.toml`` every feed point.

The chip's met5 mesh is assumed to run horizontally over the block, each
stripe 3.1 um wide and each net every 180 um, with ``VPWR`` centred at y =
45 um plus multiples of 180 um and ``VGND`` at y = 135 um plus multiples of
180 um, in the block's coordinates. The mesh must drop a via stack onto
every met4 strap it crosses. That gives 111 feed points on ``VPWR`` and 114
on ``VGND`` (the east column keeps every other strap pair, see the
specification's Power grid section), which ``flow/power_sources.py``
derives from the power grid's DEF into ``signoff/power_sources.toml``, where
the sign-off IR analysis feeds the block. A macro grid that only joins met5
to met4 over the block, built on the base LEF, puts exactly one via on each
of them (``make check-mesh-taps``). A mesh with another pitch, width or
offset needs the constants of that script changed and the analysis run
again.

The block is implemented as one level, so the specification's static
IR-drop limit of 3% per rail is the block's own budget, from the met5
crossings to its cells. The project holds the block to 2% (36 mV at 1.8 V),
which leaves some of the budget to the chip's mesh above it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - block power, workload at 80 MHz, typical corner, 4 mW for each SRAM
     - 101.3 mW
     - sign-off power, run 28
   * - static drop, fed at the met5 crossings
     - 0.196% (3.53 mV)
     - sign-off ir, run 28
   * - static drop at the worst east-column cell, static analysis in the
       layout tool with 0.1 activity on every net
     - 4.04 mV on ``VPWR`` (1.0 mV with the full grid of run 16)
     - review finding G-5, trial 22G

Current density is not judged. The drop of the ECO revisions is read in
their own sign-off runs (run records 20, 21, 25 and 26).

The core's ``VGND`` strap that overlapped the ``VPWR`` bridge over the west
column in the layouts up to run 11 is gone: the strap offset is found from
the macros' supply columns (specification, Power grid), and ``make
check-handoff`` passes on run 28's views.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - func
     - shift
     - Tree delay ss (ns)
     - Tree delay tt (ns)
     - Tree delay ff (ns)
   * - ``core_clk``
     - east
     - 80 MHz
     - 25 MHz
     - 2.67 to 4.02
     - 1.50 to 2.23
     - 0.98 to 1.46
   * - ``cfg_clk``
     - south
     - 40 MHz
     - 25 MHz
     - 3.27 to 3.50
     - 1.74 to 1.88
     - 1.13 to 1.22
   * - ``bc_clk``
     - east
     - 46.875 MHz
     - 25 MHz
     - 1.12 to 1.22
     - 0.60 to 0.68
     - 0.40 to 0.45

The tree delays are the Liberty views' shortest and longest clock tree paths
for the rising edge at zero input slew, from run 28's base views. The chip's tree must reach each clock pin of
the block early by about the block's own tree delay, as it does for any
macro whose view gives clock tree paths, because the port budgets count from
the block's registers (see Port budgets).

``cfg_clk`` is ``core_clk`` divided by two outside the block. Its rising
edges must coincide with every second rising edge of ``core_clk`` at the
block's pins, because the block times paths between the two domains as
synchronous with a 12.5 ns budget and has no synchronizer between them. The
block balances its own trees from the pins, so the chip aligns the two
clocks at the pins, not at any register. Skew between the two pins comes
straight off the internal paths between the domains, and the block keeps no
margin for it beyond its clock uncertainty (50 ps for hold). The chip should
therefore derive both clocks from one source and time the pair as
synchronous at the block's pins.

Timed in ``func`` with each revision's hand-off SPEF
(``runs/cross_clock_paths.tcl``), the paths between the two domains keep
this slack, uncertainty and derates included:

.. list-table::
   :header-rows: 1

   * - Paths
     - Base setup, ss (ns)
     - Base hold, ff (ns)
     - ECO setup, ss (ns)
     - ECO hold, ff (ns)
   * - ``cfg_clk`` to ``core_clk``
     - +5.940
     - +0.141
     - +5.891
     - +0.139
   * - ``core_clk`` to ``cfg_clk``
     - +0.296
     - +0.310
     - +0.291
     - +0.311

By these figures ``cfg_clk`` may reach its pin at most 0.139 ns before
``core_clk`` (hold of the first row) and at most 0.310 ns after it (hold of
the second row), in either revision. The typical corner was not timed.

``bc_clk`` comes from the back-channel CDR together with ``bc_rx_data`` and
``bc_rx_valid``, and is asynchronous to both other clocks. Its inputs are
timed from the ``bc_clk`` pin, not from the block's tree, so the chip must
route the clock and its data as a matched group.

The slow-corner Liberty view gives ``core_clk`` a minimum period of
12.337 ns, in line with the +0.164 ns of setup slack that the sign-off read
on run 28.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Asserted and released
   * - ``core_rst_n``
     - ``core_clk``, and the write side of the command FIFO in ``bc_clk``
     - on the second rising edge of ``core_clk``. The receiver and the
       FIFO's write side take nibbles from the seventh rising edge of
       ``bc_clk`` after ``core_rst_n`` rises, or from the fifth after
       ``bc_clk`` starts if it had fewer than two rising edges while
       ``core_rst_n`` was low, and a frame that begins earlier may be lost.
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - on the second rising edge of ``cfg_clk``
   * - ``bc_rst_n``
     - ``bc_clk``, and the flush of the command FIFO's read side
     - on the second rising edge of ``bc_clk``

Each reset is active low and is sampled by a reset synchronizer of its own
clock, which asserts and releases it on the second rising edge, so the chip
need not time either edge of the port. Until then the registers of a domain
keep their power-up values, so at power-up the outputs are defined only from
the second rising edge of each clock after its reset port falls. The
command FIFO is the exception. From the second rising edge of ``core_clk``
after ``core_rst_n`` falls, ``tun_cmd_valid`` is low and the frame headers'
command counts and both back-channel counters read zero, whether or not
``bc_clk`` runs, until the FIFO's write side has been cleared. A reset
must be held low for at least four cycles of its clock with the clock
running. The resets may be applied and released in any order. After a core
reset the core reloads its copy of the configuration once ``cfg_clk`` is out
of reset, and until then ``csi_ready`` stays low and no segment is granted.
The FIFO's write side is cleared, and leaves reset, only once ``bc_clk``
runs. A convenient
order at power-up is all three clocks running, ``cfg_rst_n`` released, then
``core_rst_n`` and ``bc_rst_n``. What a reset of one domain alone does is
specified in :doc:`plan`, section "Resets of one domain alone". With
``test_mode`` high the synchronizers pass their reset ports straight
through.

Scan
----

Every flip-flop outside the SRAMs is a scan flop. In ``shift`` mode
``scan_en`` and ``test_mode`` are high, the three resets are held released
and the tester runs all three clocks from one 25 MHz source. In ``func``
both test inputs must be low, and ``scan_out`` then follows the last flop of
its chain but carries no meaning. The clock gates (``sky130_fd_sc_hd__sdlclkp``)
take ``scan_en`` as their test enable, so every gated clock runs while the
chains shift.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Clocks, in shift order
   * - 0
     - 1,131
     - ``cfg_clk`` (111), lockup latch ``scan_lockup_0_0``, ``bc_clk``
       (359), lockup latch ``scan_lockup_0_1``, ``core_clk`` (661)
   * - 1 to 7
     - 1,131
     - ``core_clk``

Chains run from ``scan_in[n]`` to ``scan_out[n]`` and every flop captures on
the rising edge. The two lockup latches (``sky130_fd_sc_hd__dlxtn_1``) are
clocked by the domain they leave. No chain ends on a synchronizer's first
stage. The figures are those of run 28's scan stitch (9,048 flops), whose
order is in the stitch stage's ``scan_chains.txt``. The ECO revision's new
flops join existing chains, so its chain lengths and order differ (see
Revisions). ``make check-scan-shift`` simulates a shift through every chain
of the final netlist. In ``make signoff`` from a clean checkout of commit
a8f6463 it shifted every flop and both lockup latches of run 28's base
through all eight chains without a mismatch. Capture with
``test_mode`` high is not a constrained mode of the block, and no test
patterns exist yet.

Port budgets
------------

The constraints give each port's external delay, the part of the cycle that
the chip may spend outside the block. Budgets count from the mean clock
arrival at the block's registers, which the hand-off SDC names as the
reference pin of each delay. Every minimum delay is 0 ns.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Load (pF)
   * - west
     - ``csi_*``
     - ``core_clk``
     - 5.0
     - 5.0
     - 0.010
   * - east
     - ``lane0_data``, ``lane1_data``
     - ``core_clk``
     -
     - 6.25
     - 0.020
   * - east
     - ``bc_rx_*``
     - ``bc_clk``, from its pin
     - 9.6
     -
     - 0.020
   * - south
     - ``axi_*``
     - ``cfg_clk``
     - 13.75
     - 13.75
     - 0.030
   * - south
     - ``tun_*``
     - ``core_clk``
     - 6.8
     - 6.8
     - 0.030

A budget that counts from the block's pin instead misses by about the
tree delay. In the wrapper of the Liberty check, with the clocks ideal at
the block's pins, run 28's slow-corner view shows -0.05 ns of setup slack
on ``lane0_data`` and -2.96 ns of hold slack on ``csi_data``, which a chip
tree balanced to the block's registers removes.

Every input is driven by ``sky130_fd_sc_hd__buf_4`` in the constraints. The
resets are bounded to 12.5 ns from their ports inside the block and have no
hold check. In ``func`` the scan ports are only bounded (12.5 ns). In
``shift`` ``scan_in`` and ``scan_out`` get 16.0 ns of the 40 ns cycle and a
load of 0.030 pF, and the functional ports are bounded to 40 ns.

SRAM timing
-----------

The SRAM macros have a typical view only (``TT_1p8V_25C``), which the block
uses at every corner with its cell delays derated by 10% both ways. Every
figure through an SRAM is therefore an estimate. In the typical view the
read data is valid 0.383 to 0.529 ns after the falling clock edge, and
address setup is 0.103 ns. On run 28's base layout, timed in the func mode
with the hand-off SPEF (``runs/sram_paths.tcl``, run record 27), the paths
through the macros have this slack:

.. list-table::
   :header-rows: 1

   * - Path
     - ss_100C_1v60 (ns)
     - ff_n40C_1v95 (ns)
   * - read data to the capture registers, setup
     - +0.95
     - +3.89
   * - registers to SRAM inputs, setup
     - +7.20
     - +10.34
   * - registers to SRAM inputs, hold
     - +0.51
     - +0.16

No slow or fast view of the macros is available, so these margins rest on
the 10% derate alone. The read data at the slow corner and the hold into
the macros at the fast corner have the least margin. The worst read data
path runs from a ``dout1`` pin of stream 0's low SRAM to its capture
register; the read data leaves the macro after the falling clock edge, so
that path has half a cycle.

Revisions
---------

Both revisions have the same outline, pins, macros, power grid and clock
tree. They differ in function only:

* ECO 1 changes the scheduler so that the control tunnel, once it has waited
  four frames, takes lane 0's next slot regardless of video credit.
* ECO 2 adds an enable bit in the ingress control register that drops
  packets failing CRC-16 instead of forwarding them flagged.

The exact behaviour is specified in :doc:`plan`, sections "Scheduler",
"Streams and what is dropped" and "ECO provisions", and the register in
:doc:`interface`, section "Registers". Neither ECO adds or changes a port.
Each revision has its own views, which the chip must not mix: the ECO
revision's netlist, parasitics and Liberty views differ in the cells that
the ECOs added and moved.

Both ECOs were laid into run 28's routed database as netlist edits (run
records 20, 21, 25 and 26): ECO 1 adds 106 cells (98 of the edit and 8
repair buffers) and removes 4, and resizes 16 start cells in their places,
ECO 2 adds 27 cells and removes one of ECO 1's on top of it, and no start
cell moves more than 10 um. The base layout keeps a free stretch of one
flip-flop's width in each 30 um square of the ECO logic for them, and one
beside each clock gate of the ingress control register for ECO 2's two
registers there, filled in the delivered base (specification, Floorplan). The new flops sit on the
clock leaves of their siblings (``u_frame_scheduler.booked[0]``'s leaf for
the tunnel wait count, the ``DROP_CORRECTED`` gates' outputs for
``DROP_CRC`` and its core copy, the packet end record's leaf for ECO 2's
registered CRC test) and follow them in their scan chains, so chain 0 grows
by five flops and chain 1 by one (1,131 to 1,136 flops in the eight chains).
``make check-same-outline`` found the same outline and the same 360 pins in
the two final DEFs. ``make handoff-eco`` builds the ECO revision's views,
and on run 28's ECO revision their check, the mesh taps (111 and 114) and
the Liberty views against flat timing (668 port slacks within 30 ps at each
corner) pass. Their sign-off figures are in the README: ECO 1 is signed
off, and ECO 1 with ECO 2, the revision that is delivered, is not.

The far end
-----------

The link partner must merge the two lanes by source and sequence number,
and keep its own credit for back-channel commands from the read and write
counts in every frame header (at most eight commands sent and not yet
read).


Route gate closed: the grid's via stacks, the gate's count and the read strips
===============================================================================

Run record 19 left the committed flow stopping at the route gate with one to
four tracks of global-route overflow. This record follows the trials that
took it to none (22A to 22J) and run 22, the first layout since run 11 to
pass the gate at its defaults and be taken to GDS. Every trial ran from
synthesis to the gate or further, on 8 threads where the table says so and
on 4 otherwise. Run 22 at commit c0c6713 on 8 threads gave the same figures
as trial 22G on 4, stage by stage.

Where the last tracks sat
-------------------------

Trial 22A is the committed flow of commit 36b85fd. Its gate stopped at one
track, and the router's summary agreed:

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   violation type: Horizontal congestion
   comment: capacity:10 usage:11 congestion:1
   bbox = (1676.7000, 952.2000) - (1683.6000, 959.1000) on Layer -

Every overflowed gcell of 22A and of run record 19's trials is horizontal,
and most lie in the east column on a met4 strap column or on the gcell row
of a channel's met3 pair. The gcell above holds both: the ``VPWR`` strap at
x = 1,678.54 um with its via stacks down to the rails, and the channel's
met3 pair (952.76 to 956.68 um), which ran across the whole east column.
Each via stack puts a met3 pad of 1.58 x 0.33 um on the strap at every rail
of its net, which takes about two met3 tracks across the strap, and the pair
takes four or five of a gcell row's ten met3 tracks. Strap gcells had a
capacity of 14 to 17 tracks against about 20 elsewhere. The wires in the
east column use about 90% of its horizontal tracks on average (guides per
gcell from ``flow/route_usage.py``: a mean of 17.9 horizontal wires in 22A,
with the 95th percentile at 25), so the last tracks fell wherever a strap
column met a local peak.

Changes and their causes
------------------------

- Power grid (commit ce355d7): east of the array every other strap pair
  stays, the channels' met3 pairs end just past the column's first strap of
  each net, and the column's straps join alternate rails of their net, with
  every eighth rail joined at every strap to tie the two sets together.
  Run 16's grid dropped 0.146% of the supply. Review finding G-5 put the
  worst east-column cell of the thinned grid at 4.0 mV against 1.0 mV.
- The gate's count (commits 66a5206 and db525a3): a global route that
  leaves no overflow writes no congestion report and keeps the markers of
  the route before it in the database, and says so:

  .. code-block:: text

     [WARNING GRT-1279] This global route stored no congestion markers. The 29 markers in category
     "Global route" are from an earlier global route; build/packetizer/route/congestion.rpt, this
     route's congestion report, holds those old markers.

  So the stage read the placement stage's 29 markers (40 tracks) as trial
  22F's, and 22E's repair route's one track as its last route's. Each route
  now starts with no markers and no report, and its count must equal the
  router's summary (GRT-9010), or, where an edge has no free track left and
  the router gives no count (GRT-9012, GRT-0115), be above zero. Run on
  22A's clock tree database the stage still stops at one track. The
  trials of run record 19 whose logs are kept (19G and 19H) show GRT-9010
  at their last route, so their figures stand.
- Read strips (commit 825212b): a band above the halo of each SRAM row
  keeps its rows (one whole row, review finding F-7), capped at 40% in
  global placement, for the buffers of the read data. The routed layout
  then had 80 pins over their slew or load limit against 202 without, and
  its sign-off found every read-data pin within its load limit. The capture
  registers stay where global placement puts them (review finding G-1):
  placed in the strips above their pins they overflowed the gate by 8
  tracks (22I), and fenced there by 6 (22J).
- Routed ECO rounds (commit c0c6713): a round that leaves setup worse, or
  reduces neither antennas nor limit misses, is the last. Trial 22G's
  second and third rounds took setup from -0.386 to -1.612 ns for 4 limit
  misses and 4 antenna nets.

Trials
------

Overflow is the router's own figure for the first global route and for the
last one of the stage's repair, in tracks. Setup is the flow's worst slack
at the slow corner in ``func`` after the stage's repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Threads
     - First, last route
     - Setup (ns)
     - Reached
   * - 22A
     - commit 36b85fd
     - 8
     - 1, 1
     - +0.021
     - gate
   * - 22B
     - no repair inside global placement, repair after it
     - 8
     - 70, 86
     - -1.384
     - gate
   * - 22C
     - rows in the south and north channels, capped at 40%
     - 4
     - 7,737, 10,793
     - -0.663
     - gate
   * - 22D
     - channel met3 pairs end in the east column
     - 8
     - 5, 2
     - -0.144
     - gate
   * - 22E
     - as 22D, every other strap pair in the east column
     - 8
     - 2, 0 (gate read 1)
     - -0.035
     - gate
   * - 22F
     - as 22E, alternate rail vias
     - 8
     - 0, 0 (gate read 40)
     - -0.202
     - GDS
   * - 22G
     - as 22F with the gate's count fixed, read strips
     - 4
     - 1, 0
     - +0.108
     - GDS
   * - 22H
     - as 22G, 0.3 ns of setup margin in the route stage's repair
     - 4
     - 1, 0
     - +0.138
     - GDS
   * - 22I
     - as 22G, capture registers above their read pins
     - 4
     - 0, 8
     - +0.027
     - gate
   * - 22J
     - as 22H, capture registers fenced in the strips above their pins
     - 4
     - 2, 6 at the repair route
     - 
     - gate

22B took out the buffering that timing-driven global placement does on
its way (53,755 um2, 11% of the cell area, at an overflow of 0.34), and
buffered after placement instead. The buffers came out as many (50,000 um2)
and legalization stacked them, so the east column's rows ran from 56 to 95%
full and the route overflowed. 22C gave the placer 130,000 um2 of rows in
the south and north channels, and it spread east-column cells far west along
them. 22H's margin gave -0.025 ns after detailed routing against -0.257 ns,
but its first ECO round took that to -0.860 ns, and sign-off read run 22's
setup as met without it, so it was not kept.

Run 22
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 22, no strips (22F's flow)
     - Run 22
   * - global-route overflow, first and last (router)
     - 10 at the gate (run record 19)
     - 0, 0
     - 1, 0
   * - setup after the route stage's repair (ns)
     - -0.154
     - -0.202
     - +0.108
   * - router markers after detailed routing
     - 31
     - 31
     - 31
   * - antenna nets (flow's check), routed and after the ECO rounds
     - 521, 107
     - 319, 85
     - 308, 95
   * - slew, load and fanout misses (flow), routed and after
     - 291 after
     - 202, 200
     - 80, 16
   * - setup after the ECO rounds, flow (ns)
     - -0.799
     - -0.260
     - -0.386

A whole sign-off of run 22's layout (``signoff run signoff/packetizer.toml
-j 8``, not recorded with ``--record``) passed lock, size, design,
structure, placement, equiv, grid, bench, crossings, parasitics, corners,
macros, coverage, exceptions, sdc, constrained, power, gatesim, ir, lvs,
mutants and goals. Setup met at every corner (+0.014 ns at the slow corner,
hold +0.094 ns), and the slack, clocks and drc items failed only because
their pending rows covered nothing (``nothing fails under the pending row
packetizer:slack:setup/func/ss_100C_1v60: remove the row``), so run 16's
npc.2 and m4.2 markers and its clock slew are gone. The record item failed
on figures recorded from run 16. What was still open:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
        fail nets: 212 nets break an antenna rule: _00127_ on met3 at rebuffer12293/A (ratio 562.44, at most 400.00), ...
   OPEN  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 11 pins over; worst load_slew26770/A 0.886 ns (at most 0.75), ...
   OPEN  routing      5 of 7 items passed
        fail rules/Metal_Spacing/met3: 8 ... _00249_ and inst:g_stream[1].u_stream_buffer.u_sram_high.u_macro at 1250.140 931.793 um, ...
        fail rules/Metal_Spacing/met4: 1 ... inst:g_stream[1].u_stream_buffer.u_sram_high.u_macro and net16074 at 1399.557 931.797 um

The flow's own antenna check read 95 nets where sign-off read 212. The
kit's cell abstract gives the antenna diode's pin a gate area as well as
its diffusion, so every diode counted as a gate in the flow, which lowers
each ratio on its net. Sign-off reads an abstract without it. The same
check on run 22's DEF gives 95 nets with the kit's abstract and 212 with
the diode's gate area taken out, so the flow now reads a run-time copy
without it (commit 2746484, ``flow/cell_views.py``).

The routing markers sit on met3 and met4 beside the read pins
``dout1[24]``, ``dout1[28]`` and ``dout1[30]`` and the address pin
``addr1[1]`` at the top edges of the east SRAMs of rows 0 and 1, the places
of run 16's. The same pins of the west SRAMs route clean.

Not done here: the ECO revisions on this base (they stay on run 16's).

.. image:: 22_routed.png

Horizontal wires per gcell on run 22's last global route
(``flow/route_usage.py``, blue none, red 26 or more):

.. image:: 22_usage.png

Floorplan from wire counts
==========================

Correction (run record 19): overflow figures in this record were counted as
the sum of usage less capacity over the congestion report, where items under
capacity cancelled the rest. They are lower bounds of the router's own count.

Every routed layout up to run 11 was detailed-routed over 3,965 to 4,436
tracks of global-route overflow. This record follows the floorplan that
replaced it. The trials below ran on the netlist synthesized from the RTL
at its freeze (5954291, 42,772 cells), each in a build folder of its own,
through placement and then through the clock tree stage and global route
with its repair (``make route-global``), on 8 threads.

Where the old floorplan overflowed
----------------------------------

The global route of back-end run 4 (flow 4be889a) put its overflow in three
places, read off its congestion report by region:

.. list-table::
   :header-rows: 1

   * - Region
     - Horizontal
     - Vertical
   * - channels over the west SRAM column
     - 159
     - 82
   * - channels over the east SRAM column (south channel 789)
     - 1,912
     - 62
   * - channel between the columns
     - 65
     - 1,843
   * - east column
     - 90
     - 29

The channels between rows were 38.86 um, held rows at a 20% density cap,
and carried about 80 nets at their busiest cut. The south channel also
carried the AXI4-Lite and tunnel pins' nets east to the register file and
tunnel. In the channel between the columns the high words' write data ran
up the array through chains of repair buffers: 433 nets had more than
100 um of vertical wire there.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Placement overflow
     - Placed WNS, after repair (ns)
     - First global route, after repair (tracks)
   * - old plan (run 10)
     - 
     - 443
     - -0.940, +0.807
     - 3,965 after repair (run 11)
   * - 1
     - wire-only horizontal channels (no rows), south pins on the east column's
       stretch, fixed die, grid offset from the SRAM columns
     - 803
     - -6.710, +0.708
     - not run
   * - 2
     - as 1, with a 25% density cap over the west and middle channels
     - 71
     - -0.496, +0.830
     - not run
   * - 3
     - as 2, with the ECO logic padded by 3 sites on each side
     - 109
     - -0.730, +0.755
     - 71,000 (stopped)
   * - 4
     - as 2, no padding
     - 71
     - -0.496, +0.830
     - 183, 1,952
   * - 5 (flow b01441d)
     - as 4, soft blockages at the channel mouths and crossings
     - 61
     - -0.748, +0.462
     - 124, 158

Trial 1 filled the west channel with stream 2's descriptor logic, which
pulled its paths across the array (-6.7 ns) and crowded the west channel
vertically. The density cap of trial 2 sent that logic east again.

Trial 3 tried to hold free sites around the scheduler, the ingress commit
logic and the ingress control register for the ECOs, by padding their 5,700
cells. The east column runs at about 82% row utilization, so the clock tree
stage's legalization pushed cells out of the padded region and into the
middle channel. Repair then put 628 slew buffers there, the nets between the
middle channel and the east column rose from 211 to 1,001, and setup fell to
-3.79 ns. Its global route overflowed over the SRAMs by about 71,000 tracks,
and the run was stopped. Padding is off (``eco_room_padding 0``).

Trial 4's repair raised the overflow from 183 to 1,952 tracks. The congestion
map showed it at the east mouth of the channel between rows 1 and 2, where
the channel's nets turn into the east column beside the stream mux, and at
the crossings of the middle and west channels with the channels between
rows. Soft blockages 40 um deep at each mouth, and over the west and middle
channels' rows within 10 um of each crossing, took it to 158 in trial 5.

Trial 5's remaining overflow is vertical, 117 tracks at the two crossings of
the middle channel with the channels between rows, just above the west
SRAMs' top-right corners, and 52 scattered in the east column. The next run
widens the middle channel from 50 to 58 um (the east column from 449.36 to
441.36 um) and the blockages' reach to 15 um, on the netlist with the
timing fixes of run record 12.

Cells by region
---------------

.. list-table::
   :header-rows: 1

   * - Region
     - Run 11, final (um2)
     - Trial 5, after the clock tree (um2)
   * - west channel
     - 18,644
     - 17,593
   * - channel between the columns
     - 10,536
     - 12,846
   * - horizontal channels
     - 45,880
     - 0
   * - east column
     - 526,158 (80.4% of its rows)
     - 533,352 (83.2% of its rows)

The east column holds more cells than before, since the horizontal channels
hold none, and routes without overflow of its own in trial 5 but for the
scattered 52 tracks. The price is the ECO room's density provision, which
trial 3 showed cannot be bought by padding at this utilization.

Not run here: detailed routing and sign-off of any trial. The trials' setup
figures come from the frozen RTL, whose framer-to-mux path is fixed in run
record 12.

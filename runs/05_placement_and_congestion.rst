First placements of the full RTL, and the channels' density
===========================================================

Runs at STREAMS = 4 on the synthesis of RTL commit 0042f64 (46,641 cells),
floorplan from 48% utilization with 38.86 um inner channels and a 40.48 um
middle channel. The figures are in ``runs.csv`` (rows ``s4-*``).

First run
---------

Global placement with timing-driven placement and legalization only:

.. code-block:: text

   setup_wns_ns -0.963   setup_tns_ns -15.217   hold_wns_ns 0.292
   g_lane[1].u_framer.list_read[0] -> g_stream[1].u_stream_buffer.head_ready     -0.963  (52 cells)
   tun_rsp_valid -> u_tunnel.segment_ready[0]                                   -0.771  (18 cells)
   g_stream[0].u_stream_buffer.head[47] -> g_stream[0].u_stream_buffer.head_ready -0.610 (36 cells)
   g_stream[3].u_stream_buffer.head[30] -> u_frame_scheduler.booked[8]           -0.547  (39 cells)

On these paths the wires' own RC delay is below 0.5 ns; the time is in 36 to
52 cells, so the length of the logic sets the slack. The global route had
38,939 tracks of overflow, most of it over the macros next to the middle
channel, where the router had to cross the SRAMs; the router put the worst
demand at 382% of capacity, near (786.6, 538.2) um (log excerpts of the tool
layer, section "Record 05").

Causes of the congestion
------------------------

The registers of each unit, by where placement put them:

.. code-block:: text

   u_frame_scheduler   197 regs  x 754-1533  y 11-710    (south channel and channel 0, not the east column)
   g_stream[0]        1635 regs  x 643-1756  y 514-1839  (its SRAMs are in row 0, y 94-511)
   middle channel: 4722 cells, 38,721 um2 on about 57,000 um2 of rows

Placement fills every free site to the same density, and the sites nearest
the middle of the block are the channels, so the scheduler stretched between
the register file's configuration copy (south-west) and the framers (east),
each stream buffer's read-ahead buffer followed the stream mux up the east
column, and the middle channel filled with logic that joins west and east.
A count of nets that cross a cut of an inner channel, with all their pins in
that channel or in the east column, gave 78 to 155, against about 90 tracks
of met1 and met3 in 38.86 um.

Tries
-----

.. list-table::
   :header-rows: 1

   * - Change (with setup repair after placement)
     - Setup WNS after repair (ns)
     - Overflow (tracks)
   * - none
     - 0.614
     - 44,726
   * - inner channels 59.56 um, middle channel 60.26 um
     - 0.504
     - 51,117
   * - 25% density cap on the middle channel
     - 0.718
     - 43,507
   * - AXI and tunnel pins moved east
     - 0.837
     - 52,452
   * - density cap over the whole array, 40%
     - 0.924
     - 11,891
   * - 30%
     - 0.916
     - 2,894
   * - 20%
     - 0.826
     - 1,235
   * - 12%
     - 0.328
     - 454

Wider channels only drew more logic into them. The cap over the array (every
channel, not the macros) is what moved the logic that need not be there into
the east column: at 20% the scheduler sits in the east column (x 1494-1644)
and the router reports 1,275 gcell edges over the adjusted capacity, all with
free tracks. At 12% the east column grows too dense and the slack falls. The
flow keeps 20%, as a blockage that global placement reads and that the stage
removes before legalizing, since the legalizer's check refuses fixed taps
under a partial blockage.

Setup repair
------------

Sizing and buffering on the placed wires (ideal clocks, slow corner) took the
first run from -0.963 ns to +0.614 ns, resizing 13,543 cells and replacing
2,221 buffers with 2,013. The flow now repairs setup after legalizing, and
keeps the figure of global placement alone as ``placed_wns_ns``. The clock
nets, which have no tree yet, and the scan swap's tie net (21,307 pins until
the stitch) are left out of the placement stage's global route.

Not settled here: the scheduler's grant loop keeps 0.73 to 1.20 ns of slack
after repair in these runs, short of the 1.5 ns that the ECO provisions ask.

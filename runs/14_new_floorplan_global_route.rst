Global route of the new floorplan with the timing-fixed netlist
==============================================================

Correction (run record 19): overflow figures in this record were counted as
the sum of usage less capacity over the congestion report, where items under
capacity cancelled the rest. They are lower bounds of the router's own count.

These runs take the RTL with the fixes of run record 12 (42,195 cells,
47.41% starting utilization in the frozen outline) through the flow of
run record 13 to global route and its repair, in build/packetizer on 8
threads. None passed the gate to detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placement overflow
     - Setup after the tree (ns)
     - Global route: setup, overflow
     - After repair: setup, overflow
   * - A (flow 32f1197)
     - middle channel 58 um with rows at a 25% cap
     - 84
     - +0.082
     - -0.689, 144
     - -0.272, 260
   * - B
     - middle channel without rows
     - 15
     - +0.113
     - -1.542, none
     - -0.584, 1,725
   * - C
     - middle rows at a 15% cap, setup margin 0.5 ns in the clock tree
       stage's repair
     - 327
     - +0.156
     - -1.249, 237
     - -0.688, 6,455

Run A's overflow after repair sat at the two crossings of the middle
channel with the channels between rows, in the gcells just below the top
edges of rows 0 and 1 (vertical capacity 20 a gcell, usage 21 to 26), and
scattered in the east column. 147 nets cross the lower crossing with a pin
in the middle channel: the read addresses and selects of the west SRAMs (30)
and chains of repair buffers on the high words' write bus.

Run B took the rows out of the middle channel. Its first global route had
no overflow, but the 650 repair buffers that had sat in the middle channel
moved into the east column, setup at global route fell to -1.54 ns, and
repair then resized 3,180 cells and added 616 buffers, which overflowed
the east column vertically beside the mouth of the channel between rows 1
and 2 and at its south-west corner. The rows went back.

Run C asked the clock tree stage's repair for 0.5 ns of setup margin, so that
repair after global route would have less to do. The stage ended at
+0.156 ns, but global route read -1.249 ns and its repair added 2,250
buffers: 6,455 tracks. The margin is back at zero.

What global route reads
-----------------------

A global route of run C's clock tree database, with the worst paths at
the slow corner:

.. code-block:: text

   g_stream[2].u_stream_buffer.head_ready/D    -1.19   (36 cells from head[48], skew -0.41)
   g_stream[1].u_stream_buffer.head_ready/D    -1.03
   g_stream[0].u_stream_buffer.head_ready/D    -0.99
   u_tunnel.segment_ready[0]/D                 -0.94
   g_stream[2].u_stream_buffer.head[9]/D       -0.86
   u_frame_scheduler.credit[51]/D              -0.52
   u_register_file.read_data[0]/D (cfg_clk)    -0.36

The stream buffers' readiness paths are logic depth inside one unit: 36
cells from the head descriptor to ``head_ready``, against 28 in synthesis,
where they already missed by 1.71 ns (run record 12). No placement makes
them close; they go back to the RTL with this report as the reason. The
scheduler's grant loop reads -0.52 ns here, so the ECO provision of 1.5 ns
there is far off as well.

Not run: detailed routing, sign-off.

Placement of the reworked scheduler
===================================

The scheduler's owner shortened its grant loop (RTL commit 5954291). This run
takes the flow and RTL at commit bb4f111, with 4.5 ns of synthesis margin on
the scheduler, through ``make stitch picture equiv early check-floorplan`` in a
clean clone.

.. code-block:: text

   cells 42772   scan_flops 9028   scan_cell_area_um2 484878.8   placeable_um2 1010252.2   utilization 0.4800
   core_um 1925.56 1438.88   die_um 1939.36 1452.68   aspect 1.338   east_column_um 458.88

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - global placement with timing-driven placement, legalized
     - -0.940
     - -6.936
     -
   * - after setup repair on the placed layout
     - +0.807
     - 0
     - +0.205

Before repair the worst endpoints were the stream mux's fetch registers, fed
from a framer's segment list, and one AXI read-data register of cfg_clk:

.. code-block:: text

   u_stream_mux.fetch_word[65]$_DFF_P_/D            11.62   12.56   -0.94 (VIOLATED)
   u_stream_mux.fetch_word[73]$_DFF_P_/D            11.62   12.47   -0.85 (VIOLATED)
   u_register_file.read_data[5]$_DFFE_PP_/D         23.28   23.45   -0.17 (VIOLATED)

After repair the worst core_clk paths, with their cell counts:

.. code-block:: text

   0.81  tun_rsp_valid -> u_tunnel.segment_ready[1]                                        (22)
   0.83  g_stream[1].u_stream_buffer.head[47] -> g_stream[1].u_stream_buffer.head_ready       (36)
   0.85  g_lane[1].u_framer.list_read[0] -> g_stream[2].u_stream_buffer.head_ready           (49)
   0.86  g_lane[0].u_framer.list_read[0] -> g_stream[0].u_stream_buffer.head_ready           (55)
   0.88  u_frame_scheduler.cycle[1] -> g_lane[1].u_framer.segment_left[6]                    (29)
   0.94  g_lane[1].u_framer.list_read[0] -> u_stream_mux.fetch_word[68]                      (37)

The slack kept for the ECOs is 1.82 ns in the grant loop, 2.59 ns on the
ingress commit and 9.52 ns on the ingress control register. The global route
overflows by 443 tracks in 274 gcells, most of them in the middle channel
just above its crossing with the channel between rows 0 and 1, and the rest
at that channel's east mouth and along the middle channel. After placement and repair the east
column holds cells on 76.8% of its area (taps included) and the channels of
the array on 18.2%.

The equivalence check proved the stitched netlist, the early sign-off ended
PARTIAL with nothing failed (lock not applicable in the clone), and the
floorplan check passed every item with eight chains of 1,128 and 1,129 flops.

``10_placed.png`` is the placed layout (``make picture``) and
``10_congestion.png`` the router's overflow over cells and macros.

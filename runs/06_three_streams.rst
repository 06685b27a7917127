Three streams: placement, equivalence and early sign-off
========================================================

The block was set to STREAMS = 3 (six SRAMs, three rows) after the counts of
record 04. This run takes RTL commit 31274e3 through the flow at commit
817432c, in a clean clone, with ``make stitch picture equiv early
check-floorplan``.

Floorplan
---------

.. code-block:: text

   cell_area_um2 417240.2   scan_flops 8998   scan_change_um2 56357.8   scan_cell_area_um2 473598.0
   placeable_um2 987086.2   utilization 0.4798
   core_um 1909.46 1438.88  aspect 1.327   east_column_um 442.78   inner_channel_um 38.86   row_pitch_um 455.40

Timing at the slow corner
-------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - global placement with timing-driven placement, legalized
     - -0.641
     - -1.266
     -
   * - after setup repair on the placed layout
     - +0.594
     - 0
     - +0.203

Global placement alone missed on four endpoints, all in the tunnel's
response queue:

.. code-block:: text

   u_tunnel.segment_ready[1]$_DFF_PP0_/D   11.45   12.09   -0.64 (VIOLATED)
   u_tunnel.segment_ready[0]$_DFF_PP0_/D   11.44   12.06   -0.62 (VIOLATED)
   u_tunnel.count[0]$_DFF_PP0_/D           11.41   11.41    0.00 (VIOLATED)

Their paths start at the port ``tun_rsp_valid``, whose budget leaves 5.7 ns
of the period, and run through the response count's adders. After repair the
worst core_clk endpoints are ``u_tunnel.segment_ready[1]`` (+0.594),
``u_tunnel.segment_ready[0]`` (+0.609), ``u_frame_scheduler.booked[15]``
(+0.724) and ``g_stream[2].u_stream_buffer.head_ready`` (+0.916). Repair
resized 9,743 cells and replaced 351 buffers with 541. The slack kept for the
ECOs is 0.72 ns in the scheduler's grant loop (1.5 ns asked), 2.53 ns on the
ingress commit and 9.70 ns on the ingress control register.

Congestion
----------

The router's global route of the placed layout, without the clock nets and
the scan swap's tie net, overflows by 198 tracks in 157 gcells: at the east
mouth of the channel between rows 0 and 1, in the middle channel beside
row 1, and at the array's north-east and south-east corners, where the
channels meet the east column. An
earlier run of the same flow on RTL 1eef210 gave 1,758 tracks in 1,002
gcells, most of them where the middle channel crosses that channel; a small
change of the register file moved the placement that much.

Pictures
--------

The pictures of this run were replaced by those of the run in record 10,
which has the same floorplan. ``make picture`` draws the placed layout
(``flow/picture.tcl``), where the east column is full and the channels hold
little beside the SRAM pins' drivers, as the density cap intends, and
``flow/congestion_map.py`` draws the router's report: macros grey, cells
blue, overflowed gcells yellow to red.

Checks
------

.. code-block:: text

   scan_stitch: 8998 flops in 8 chains of 1124 to 1125 (0.1%), 190.7 mm between flops, 2 lockup latches
   SIGNOFF PARTIAL packetizer (not signed off): 4 passed; not applicable: lock
   0 checks failed   (floorplan check, stitched layout)

The equivalence checker proved the stitched netlist equal to the RTL, with
scan_en held low and from a reset. Its first job had no reset and ended
undecided after 12 minutes, asking for the reset to be named; with the three
resets held for four edges, and the reference's x values free where its
findings list them (reads past the end of arrays in the scheduler and the
framer), the proof took 39 s. The checker's lines are in the tool layer's log
excerpts, section "Record 06". The lock check was not applicable in the
clone, which has no lock folder beside it.

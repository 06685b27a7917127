Synthesis margin on the scheduler
=================================

After repair the scheduler's grant loop kept 0.72 ns of setup slack (record
06), against the 1.5 ns that the ECO provisions ask. The worst loop path runs
through a chain of six one-bit full adders that synthesis chose while the
clock looked met:

.. code-block:: text

   u_frame_scheduler.booked[15]$_DFF_PP0_/Q -> ... 6 x sky130_fd_sc_hd__fa_1 (0.93 to 0.96 ns each) ... -> u_frame_scheduler.booked[15]/D
   slack 0.72 (MET)

Synthesis now keeps a margin on the scheduler's own paths
(``set_path_margin`` in ``tools/synth.tcl``). The runs below take RTL commit
31274e3 (STREAMS = 3); the last row is the flow at commit 54ae49b.

.. list-table::
   :header-rows: 1

   * - Margin
     - Cells
     - Global placement WNS (ns)
     - WNS after repair (ns)
     - Grant-loop slack (ns)
     - Overflow (tracks)
   * - none
     - 40,597
     - -0.641
     - +0.594
     - 0.72
     - 198
   * - 1.5 ns
     - 42,049
     - -0.809
     - +0.752
     - 1.00
     - 188
   * - 3.0 ns
     - 41,919
     - -0.609
     - +0.704
     - 1.34
     - 820
   * - 4.5 ns
     - 42,946
     - -0.191
     - +0.939
     - 1.89
     - 566

The flow first kept 3.0 ns, and then 4.5 ns, the first margin to leave the
grant loop its 1.5 ns. The full run at 3.0 ns passed the equivalence check, the early
sign-off (PARTIAL, nothing failed) and the floorplan check:

.. code-block:: text

   placed_wns_ns -0.609  placed_tns_ns -3.026  setup_wns_ns 0.704  hold_wns_ns 0.209
   eco_grant_loop_slack_ns 1.34  eco_ingress_commit_slack_ns 2.73  eco_ingress_control_slack_ns 9.62
   u_tunnel.segment_ready[0]$_DFF_PP0_/D                  -0.61 (VIOLATED, before repair)
   g_stream[2].u_stream_buffer.head_ready$_DFF_PP0_/D      -0.56 (VIOLATED, before repair)

At 3.0 ns the grant loop stays short of 1.5 ns, and the tunnel's response
path is the worst before repair in every run; both were reported for the RTL.

The same netlist with wider inner channels (the row pitch one or two steps of
6.9 um longer) gave no clear gain, as placement moves by more than the change:

.. list-table::
   :header-rows: 1

   * - Inner channel (um)
     - WNS after repair (ns)
     - Grant-loop slack (ns)
     - Overflow (tracks)
   * - 38.86
     - +0.704
     - 1.34
     - 820
   * - 45.76
     - +0.344
     - 1.47
     - 231
   * - 52.66
     - +0.564
     - 1.31
     - 526

The channels stay at 38.86 um. The overflow of this run (820 tracks in 448
gcells) sits in the channel between rows 0 and 1 under the east SRAM, where
bank 0's read data and bank 1's write data meet, and at the array's corners
(the pictures of the final run are with record 10).

Rows along the SRAMs' read edges (trials)
========================================

Correction (run record 19): overflow figures in this record were counted as
the sum of usage less capacity over the congestion report, where items under
capacity cancelled the rest. They are lower bounds of the router's own count.
Review finding F-7 showed that each strip held one row fewer than its
setting named, since the row grid does not line up with the SRAM top edges:
S1 had two rows, S2 and S3 one.

Run 16's sign-off failed the load limit at 190 SRAM read-data pins (up to
114 fF against 27.56 fF) and the slew limit at 93 pins, because the
horizontal channels hold no rows and the read data runs unbuffered to the
east column (review finding F-1). These trials keep a strip of rows along
the top edge of each SRAM row, just outside its 4 um halo, capped at 40%
density in global placement, for the capture registers and the drivers of
the read buses. Each ran in a scratch copy of the repository at commit
d4c0948 with the change below, from synthesis to the route stage's gate.
None is part of the committed flow.

.. code-block:: text

   floorplan.tcl: for each channel above an SRAM row, clear the rows only
   from (top edge + halo + read_strip_rows x 2.72 um) up, and cap the strip
   at strip_density (40%) in global placement

.. list-table::
   :header-rows: 1

   * - Trial
     - Strip
     - Placement overflow
     - Global route, setup (ns) and overflow
     - After repair and the fresh route
   * - S1
     - 3 rows above every SRAM row
     - 70
     - -1.095, 16
     - -0.211 ns, 88 tracks
   * - S2
     - 2 rows above every SRAM row
     - not kept
     - -1.356, none
     - -0.021 ns, 2 tracks
   * - S3
     - 2 rows above rows 0 and 1 only
     - 20
     - -0.268, 3
     - +0.020 ns after repair; the fresh route -0.585 ns, 1 track

S1's overflow sat at the north channel's east mouth (72 of its 88 tracks),
where row 2's read buses leave a channel that the strip had narrowed from
51.18 to 39 um. S2 had 2 tracks left after the fresh route and did not pass
the gate either, nor did S3, which left the north channel without a strip:
1 track, and setup on the fresh route 0.6 ns worse than on the repaired
incremental one. Not run on any of them: detailed routing and sign-off, so
whether the strips clear the load and slew items is not shown.

Cells in the macro halos
========================

Runs on the same scratch netlist, through global placement and the scan
stitch, with the floorplan check.

Global placement alone left cells inside the 4 um halos, since cut rows bind
only the legalizer, and the stitch placed its scan_en buffers where their
loads are:

.. code-block:: text

   FAIL halos   2002 cells within 4.0 um of a macro, such as _21401_ _36625_ _36941_
   FAIL halos   48 cells within 4.0 um of a macro, such as scan_en_buf_0_125 ...

Each macro now has a hard placement blockage over its halo, the placement
stage legalizes after global placement, and the stitch stage legalizes the
cells that the stitch adds (``flow/legalize.tcl``).

The channel mouths first had partial blockages (40% density). The legalizer's
check refused them, because 70 fixed tap cells lay under them (log excerpts
of the tool layer, section "Record 02"). They are soft blockages now, which keep global placement out of the mouths
and let the taps stand.

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells in halos
     - Placement check
   * - global placement only
     - 2002
     - not run
   * - halo blockages, stitched, not legalized
     - 48
     - not run
   * - halo blockages, legalized after placement and stitch
     - 0
     - clean

An early sign-off run on the unstitched layout failed its exceptions check,
because the scan port bounds matched no path while the scan swap holds SCD and
SCE on a tie cell. The equivalence check, the early sign-off and the floorplan
check therefore take the stitched layout.

SRAM supplies cut off from the grid
===================================

Run on a scratch netlist of the right ports and the eight SRAMs (29,290 cells,
never committed), to try the power grid stage before the RTL was complete.

The first grid had met1 rails and met4 straps only. The straps stop short of
each macro, and the kit's abstract lets the SRAM's met4 supply columns be
reached from met5 alone, which this block must not use. The grid check
found each SRAM's supply pins cut off from the rest of VPWR and VGND, eight
parts on each net, and failed the stage (the lines are in the tool layer's
log excerpts, section "Record 01").

The GDS shows no met4 between each supply column and the macro edge, only the
abstract's obstructions. The views step (``flow/sram_views.py``) now writes a
run-time copy of the LEF with the four met4 supply columns run out to both
edges and the met4 obstructions cleared 0.3 um around them, and it stops if
the GDS has any met4 shape where it clears the way. The grid puts a strap on
each column in every channel and a strap over each macro's column that
overlaps the channel pieces by 2 um. A met3 pair runs along the middle of each
inner channel, in the middle of a cell row, so it blocks no rail via.

.. list-table::
   :header-rows: 1

   * - Grid
     - SRAM parts cut off, VPWR
     - SRAM parts cut off, VGND
   * - rails and straps only
     - 8
     - 8
   * - supply columns opened and bridged
     - 0
     - 0

A first try of the channel pair at the default spacing stopped the grid
generator, which could not join the rails under the straps to the met4
above, since the straps lay over the rail vias; placing each strap in the
middle of a row mended it. The sign-off
configuration names the layout's LEF copy under ``[[macro]]``. Not checked
yet: the router's DRC next to the opened columns, and IR drop.

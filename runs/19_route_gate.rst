Route gate, antennas and read strips (trials 19A to 19G)
========================================================

These trials set out to clear run 16's sign-off misses at their causes:
the npc.2 markers, the antenna violations, the clock slew at three pins, and
(in 19B, 19D and 19F) the SRAM read-data loads through a strip of rows along
each SRAM row's read edge. All ran on 8 threads from synthesis, with the RTL
of run 16. Along the way the review of the strips (rows F-7 to F-13 of the
design review) found that the route stage's overflow count was wrong, so
run 16's gate had passed a layout with 10 tracks of overflow. With the count
corrected, no trial passed the gate, and no layout of this record is a
release candidate.

Changes and their causes
------------------------

- npc.2: all 16 of run 16's markers sit at the left edge of an ``and2_0``
  abutting an ``o21ai``, ``buf_1`` or ``clkbuf_1``, not at tie cells as run
  16's record said. ``and2_0`` now keeps a free site on its left in every
  stage that legalizes (commit 351a70e).
- Antennas: on global routes the router's check leaves out what metal
  bridges could cure, and the detailed router builds none. Run 16's global
  routes read 1 violation, its detailed routes 521. With diodes only, the
  repair counts all of them (849 on run 16's global routes, 559 diodes), and
  the routed ECO rounds add diodes only, since their bridges and repeaters
  rerouted about a thousand nets a round and took setup from -0.154 to
  -0.799 ns in run 16 (351a70e). From 19E the margin at global route is 50%,
  because 19B's detailed routes read a median 1.37 and an upper quartile of
  1.71 times the limit on the pins that still failed (3d7599f).
- Overflow count: the stage summed usage less capacity over the congestion
  report, and items under capacity cancelled the rest. It now sums each
  item's congestion, the usage over the adjusted capacity, which matches the
  router's own summary (GRT-9010). The old figures are lower bounds
  (621696b).
- Clock slew: after the tree, a leaf that also feeds a far SRAM clock
  buffer reached 0.40 ns at the slow corner (19A, ``clkbuf_2`` on
  ``clknet_leaf_401_core_clk``). Leaf drivers with a pin over 0.2 ns now go
  to the strongest cell of their kind: 3 in 19C, 1 left over 0.2 ns; 2 in
  19E to 19G, none left (3d7599f).
- From 19E the tree's nets get no wider spacing (non-default rule), since
  the last overflowed edges of 19C were crossed by such clock nets, and 19G
  pads the 3,072 read-ahead slot registers by a site on each side, since
  their nets crossed the overflowed edge in 19C and 19E (3d7599f).
- Read strips (19B, 19D, 19F): rows kept along each SRAM row's top edge,
  just clear of the halo, capped at 40% in global placement. Review finding
  F-7 showed that each strip holds one row, not the two that the scratch
  setting named; 19D and 19F keep one row on purpose. Not committed.

Figures
-------

Setup is the flow's worst slack at the slow corner in ``func``. Overflow is
the corrected count, in tracks, after repair and after the fresh global
route that the stage runs when repair leaves any.

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow
     - Setup after repair (ns)
     - Overflow after repair
     - Fresh route: setup, overflow
     - Reached
   * - 19A
     - 351a70e
     - -0.156
     - 1
     - -0.199, 1
     - final, 31 markers
   * - 19B
     - 351a70e, strips
     - +0.094
     - 4
     - +0.095, 7
     - final, 52 markers
   * - 19C
     - 621696b, clock drivers
     - -0.037
     - 2
     - -0.252, 2
     - gate
   * - 19D
     - as 19C, strips
     - -0.134
     - 4
     - -0.891, 6
     - gate
   * - 19E
     - 3d7599f without the padding
     - -0.080
     - 1
     - -0.146, 1
     - gate
   * - 19F
     - as 19E, strips
     - -0.030
     - 6
     - -1.945, 10
     - gate
   * - 19G
     - 3d7599f
     - +0.022
     - 1
     - +0.021, 8
     - gate
   * - 19H
     - 3d7599f, channel straps cut, diodes routed
     - +0.025
     - 4
     - +0.020, 9
     - gate

19A and 19B ran before the count was corrected, so their gate read 0 and
they were routed and taken to GDS. Their figures below come from layouts
routed past a gate that should have stopped them, so they only compare the
two floorplans:

.. list-table::
   :header-rows: 1

   * - After the routed ECO rounds
     - Run 16
     - 19A
     - 19B (strips)
   * - antenna nets, router's check
     - 107
     - 138
     - 88
   * - slew and load misses, flow
     - 291
     - 216
     - 41
   * - setup, flow (ns)
     - -0.799
     - -0.528
     - -0.271

A sign-off of 19B's layout with ``--only slack,electrical,antenna,clocks``
(not recorded with ``--record``) found setup met, 1 pin over its load limit
against 190 in run 16, 32 pins over the slew limit at ss (buffers that the
third ECO round added, ``load_slew27525/A`` worst at 1.924 ns), and 179 nets
over the antenna ratio, mostly on met3 and met4 and a median 1.37 times the
limit.

Where the overflow sits
-----------------------

In every trial the last tracks sat in one of three places, always on edges
where the router reports free tracks beyond the met1 reserve:

- the east column beside the east SRAMs, on edges crossed by the read-ahead
  slot registers' nets (``g_slot[...].word_stored``) and clock nets (19A,
  19C, 19E, and 19G before its fresh route);
- the gcell row along the south edge under the AXI and tunnel pins (run 16,
  19B, 19G after its fresh route), where a fresh global route put 2 to 8
  tracks;
- with strips, the strip's crossing with the middle channel above SRAM
  row 0 (19D, 19F).

On 19C's global routes, 150 rounds of rip-up in place of 50 left the same
track, and three rounds of padding the cells of the overflowed gcell and
legalizing again did too. 19G's last track before its fresh route sat on a
gcell whose met3 the channel straps take, so 19H ended the channel straps
one strap pitch past the east macros, where the column's met4 straps run
unbroken, and routed the antenna diodes in an incremental session of their
own. It left 4 tracks after repair, 4 after the diodes and 9 after the
fresh route, on other edges of the same region, so the strap change was
taken out again. Not tried: a smaller met1 reserve, which would only count
the same routes against more capacity.

The fresh global route never lowered the corrected count (19C 2 to 2, 19D
4 to 6, 19E 1 to 1, 19F 6 to 10, 19G 1 to 8, 19H 4 to 9), so the stage now
routes the diodes incrementally and gates on that route.

What stands
-----------

The committed flow stops at the route gate with 1 to 4 tracks of overflow
after repair, so ``make`` from a clean checkout does not reach detailed
routing.
The released layout stays run 16's, with its corrected figure of 10 tracks
recorded in run record 16. The strips gave the best electrical figures but
more overflow at the channel crossings, and were not committed.

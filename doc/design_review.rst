Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete
cases through it and reported only faults they could show with a failing
case. A second round of cases on the plan came in later and is listed from
R2-1 on. Each row gives the failing case, its severity, the fix now in the
specification (or the reason for none) and the test or run that covers it.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One virtual channel at the input ceiling gets about 63% through. With
       361-word lines back to back, only 151 of 512 words are free after line
       1, and line 2 waits for 210 reads after the first commit, so a line
       takes about 574 cycles.
     - serious
     - Words are admitted one by one against free space, the commit stays at
       packet end, and the bank is read ahead of grants at one word per
       cycle.
     - ``test=workload`` one-channel phase; ``ingress_mbps`` is the lower of
       the one-channel and four-channel phases
   * - DR-2
     - An untrusted word count hangs or corrupts the ingress. A two-bit error
       turning WC 0x0B40 into 0xCB40 never fits a bank and holds
       ``csi_ready`` low, a shrunken WC overwrites unread packets, and an
       oversized legal line never fits.
     - serious
     - Packet end from ``csi_last`` and ``csi_keep``. Uncorrectable header,
       WC above 4,088 or stream off: consumed to ``csi_last``, nothing
       stored, counted. Length mismatch flagged. Input discarded after a
       core reset until a ``csi_last``.
     - ``test=header_errors``, ``test=core_reset``
   * - DR-3
     - A ``csi_ready`` decided combinationally from the header word misses the
       west budget: 12.5 - 5.0 - 5.0 - 0.375 leaves about 2.1 ns for ECC
       correction, map lookup and a free-space compare, which take 4 to 7 ns
       at the slow corner.
     - serious
     - ``csi_ready`` is a register, and the header is decoded in a two-word
       skid buffer.
     - Placed and signed-off setup slack on the ``csi_*`` ports in ``func``
   * - DR-4
     - A frame header cannot give the offset of the first segment header
       that starts in its frame, because that segment may be granted after
       the header has left.
     - serious
     - The header gives the end of the segment that runs into the frame,
       known when that segment was granted. Idle bytes use a code that no
       segment header starts with.
     - ``test=resync``
   * - DR-5
     - A 1.6 x 2.0 mm first cut leaves a 114 um strip east of the array for
       about 0.21 mm2 of cells, over 84% local density.
     - serious
     - The outline is built as a budget from the first synthesis: channels
       sized by wire count and filled with logic, the east column gets the
       rest.
     - Floorplan check script and the first global route's congestion map
   * - DR-6
     - At least 109 wires cross between two rows (32 read, 47 write, about
       30 descriptor), and a 28 um channel has about 80 usable tracks.
     - serious
     - Channel height from the crossing count plus straps; descriptor queues
       at each channel's east end.
     - Run record 15, run K: a global route of the whole repaired layout
       had no overflow and passed the gate to detailed routing at its
       defaults. The overflow left in runs F to G0 lay at the middle
       channel's crossings, not along the channels between rows.
   * - DR-7
     - Counters in ``cfg_clk`` miss one-cycle core events, and a ``cfg_clk``
       write strobe acts twice on the core side.
     - serious
     - Counters count in ``core_clk`` and are read synchronously; a write is
       one event on the core side.
     - ``test=header_errors`` (short packets in adjacent cycles),
       ``test=registers`` (a write that must act once)
   * - DR-8
     - Resetting one side of the command FIFO replays or invents bridge
       commands.
     - serious
     - The FIFO is emptied when either reset is asserted, and
       ``tun_cmd_valid`` stays low for new commands until both domains are
       out of reset.
     - ``test=bc_reset``, ``test=core_reset``; the link message model
   * - DR-9
     - A weight of zero starves a stream until its bank is full, which then
       stops all input; a zero reset weight sends nothing.
     - serious
     - Weight 0 switches the stream off at the ingress; reset weights are 4.
     - ``test=stream_control``
   * - DR-10
     - ``cfg_rst_n`` alone reaches core logic unsynchronized and can file a
       packet in a stream that neither setting names.
     - serious
     - The core uses its own copy of the configuration, reset only by
       ``core_rst_n``.
     - ``test=cfg_reset``
   * - DR-11
     - The locked ceiling of 66,000 cells lets synthesis reach 99,000 under
       the 1.5 ratio.
     - raised as serious
     - None. The locked value is a ceiling at twice the estimate; the
       planned size is met by choosing ``STREAMS`` from the first synthesis,
       and the README reports the count against 33,000.
     - First-synthesis cell counts for each stream count, in the runs
   * - DR-12
     - ECO 2 would land outside the reserved slack and density, and an ECO
       flop on the nearest clock leaf can sit behind another gate or in
       another domain's chain.
     - minor
     - Write pointer and commit in the ingress, slack and density reserved
       at the ingress control register, and new flops on their siblings'
       leaf and in a chain of their domain.
     - ECO runs: frozen checks, displacement script, scan shift simulation
       of the ECO netlist
   * - DR-13
     - 60 um row channels walk the SRAMs off the 6.9 um grid.
     - minor
     - Rows are pitched on a multiple of 6.9 um.
     - Floorplan check script

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - One stream cannot drain at one word per cycle when bursts are booked
       by grant: a segment that spans the frame header and parity leaves the
       bank port idle at least once per frame, so at most 50 words leave for
       51 that arrive, and the spare words are gone after about 21 lines.
     - serious
     - The bank is read into a 16-word read-ahead buffer ahead of grants,
       and both lanes draw from it, so the port streams through frame gaps.
     - ``test=workload`` one-channel phase over at least 40 lines
   * - R2-2
     - Switching a stream off while its next line is being received leaves
       the line waiting for space that never frees, and ``csi_ready`` stays
       low for every stream.
     - serious
     - A packet in progress is dropped when its stream goes off, and the
       scheduler still drains the stream's committed packets.
     - ``test=stream_control``
   * - R2-3
     - A packet whose ``csi_last`` comes long after its word count fills the
       whole bank and can never commit, so the ingress hangs.
     - serious
     - Words beyond the word count abort the packet, release its words and
       are counted. The case's arithmetic for the limit (513 words) does not
       hold here, since header, payload and CRC are packed without gaps and
       WC = 4,088 takes exactly 512 words.
     - ``test=header_errors``
   * - R2-4
     - After ``core_rst_n`` alone the core copy returns to reset values while
       the registers keep the programmed ones, and settings written while
       ``core_rst_n`` is still low are lost.
     - serious
     - After a core reset the core reloads every copy from the registers
       before ``csi_ready`` or any grant.
     - ``test=registers``, ``test=core_reset``
   * - R2-5
     - An asynchronous reset of one domain corrupts logic in another: the
       core side of the command FIFO sees a pointer change between edges,
       and a ``cfg_rst_n`` during an update loads a mixture.
     - serious
     - ``bc_rst_n`` reaches the core side only through a synchronizer and
       flushes there; the write pointer is reset only with the core; an
       offered command is held; the ``cfg_clk`` registers reset
       synchronously.
     - ``test=bc_reset``, ``test=cfg_reset``; the link message model
   * - R2-6
     - A bridge that stalls for an I2C transfer lets the 8-entry command
       FIFO overflow, with no flow control and no rule for a full FIFO.
     - serious
     - A full FIFO drops whole commands and counts them, and the frame
       header carries the FIFO's read and write counts (see S-2), so the far
       end keeps its own credit and sees every loss.
     - ``test=back_channel``

Review of the specification
---------------------------

The specification changed the plan (read-ahead buffer, short packets stored
in the bank, counts in the frame header), so it went through the same kind of
review, by a reviewer given only the requirements and the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - The command FIFO's write side left reset on a ``core_clk`` edge, so a
       ``bc_clk`` edge 0.1 ns later sees a recovery violation and the pointer
       bits leave reset apart.
     - serious
     - The write side and the back-channel counters take ``core_rst_n``
       through a reset synchronizer clocked by ``bc_clk``.
     - Sign-off crossings check; ``test=core_reset``
   * - S-2
     - A free-entry snapshot in the frame header cannot serve as a credit:
       with six commands queued the header says 2 free for two frames in a
       row, and the far end's four commands overflow the FIFO.
     - serious
     - The header carries the FIFO's read and write counts modulo 16, so the
       far end keeps its own credit and sees every loss.
     - ``test=back_channel``
   * - S-3
     - The sync hunt can lock onto a 0xD5 byte inside command data after a
       reset or a sync error, swallow the next real sync, and lose frames in
       a row.
     - serious
     - A twelve-nibble window slides one nibble at a time, and a frame
       clears it. The residual chance of a false frame is stated.
     - ``test=back_channel`` with 0xD5 in command data
   * - S-4
     - An offset that names the last byte of the run-in segment makes the
       receiver land one byte short, and a segment ending at payload byte 0
       gives the same offset as none.
     - serious
     - The offset is the number of payload bytes the run-in segment takes
       in the frame.
     - ``test=resync``; the reference model's round trip
   * - S-5
     - The whole 3% IR budget was given to the block, so a 1% drop in the
       chip's mesh takes cells to 4%.
     - serious
     - The block is built as one level, so the specification's 3% per rail
       is its own budget, as the locked limit states. The project keeps a
       stricter margin of 2% as a setting of its own script, which leaves
       room for the chip's mesh.
     - Static IR drop from sign-off, checked against 2%
   * - S-6
     - A registered ``csi_ready`` is set before the next word's stream is
       known, so a header for a full stream has nowhere to go.
     - minor
     - The two-word skid buffer holds such a word; ``csi_ready`` falls when
       a word cannot move on.
     - ``test=stream_control``, ``test=header_errors``
   * - S-7
     - Back-to-back long packets with WC = 2 need 12 link bytes per input
       word, so the input ceiling meets back pressure.
     - minor
     - The claim is limited to short packets and long packets of 32 stored
       bytes or more, and the descriptor queue's burst is stated.
     - ``test=workload`` (RAW12 lines)
   * - S-8
     - A tunnel weight of 0 gives a quantum of 0 and starves the tunnel.
     - minor
     - Any weight of 0 gives a quantum of 16.
     - Reference model's scheduler test
   * - S-9
     - A ``VC_MAP`` field naming a stream that is not built has no outcome.
     - minor
     - It counts as stream off.
     - ``test=stream_control``
   * - S-10
     - Several ingress inputs had no outcome: extra bytes inside the last
       needed word, packets shorter than their header, the order of drop
       reasons, a stream switched off and on during a pause.
     - minor
     - Each has a row or rule now, with one drop counter per packet taken in
       table order.
     - ``test=header_errors``
   * - S-11
     - A scrambler enable that changes inside a frame leaves half the frame
       unscrambled, and the far end parses garbage.
     - minor
     - The setting takes effect at byte 0 of a frame.
     - ``test=lanes``
   * - S-12
     - After a ``cfg_rst_n`` reset alone the registers read reset values
       while the core runs on the old settings, and a later write to another
       register does not reconcile them.
     - minor
     - When the reset ends the registers take back their core copies.
     - ``test=cfg_reset``
   * - S-13
     - The core's view of the configuration side's reset was asserted
       between edges and could load part of a copy.
     - minor
     - The core sees that reset only through a flag registered on
       ``cfg_clk`` edges.
     - ``test=cfg_reset``; sign-off timing of the flag
   * - S-14
     - Once the chains are stitched, ``scan_out`` follows a flip-flop in
       ``func``, against the port table.
     - minor
     - The port table says ``scan_out`` has no meaning in ``func``, and the
       equivalence check leaves those outputs out.
     - Equivalence check settings
   * - S-15
     - The floorplan ignored the SRAM's pin sides: port 0's control pins
       face the core's west edge and port 1's the gap between the columns.
     - minor
     - Channels on every side of the array, the ingress in the west channel.
     - Floorplan check script; congestion map of the first global route

Timing fixes after RTL freeze
-----------------------------

These came from the sign-off of run 11 and the back-end runs of record
backend 02, not from a review of the plan. They change no port behaviour
apart from the one cycle noted for T-2.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T-1
     - Setup at the slow corner missed by 0.101 ns from the framer's list
       read pointer to the stream mux register (run 11), and by 0.190 ns at
       six endpoints in back-end run 4, the worst from the same pointer to
       a stream's ``head_ready``. The fetch select went through the list's
       read mux and a slot adder before the read-ahead and stream mux
       selects, and the bank read test waited for the release sum.
     - serious
     - The next fetch's source, slot and last-element flag are registered
       a cycle ahead, loaded from the grant register when the list is
       empty, and a full read-ahead buffer issues on its oldest slot's
       release. No cycle is added.
     - All twelve testbench runs, with lane words identical to the frozen
       RTL and at most 11 cycles from grant to lane; synthesis paths in run
       record 12
   * - T-2
     - The ingress stage gate's enable came as a 0.647 pF net from the
       register file and took 0.946 ns of wire (back-end run 4); its
       ``GATE`` pin was the worst endpoint at global route.
     - serious
     - The stream on states and ``DROP_CORRECTED`` are registered inside
       the ingress, so the long wire has a whole cycle. The ingress acts
       on a write to them one cycle later.
     - ``test=header_errors`` (corrected headers dropped on request),
       ``test=stream_control``, ``test=random``; synthesis paths in run
       record 12. No run checks the cycle at which such a write acts.

Floorplan of the routed base
----------------------------

This review was made after the runs of run records 13 to 15 and before the
sign-off of that layout, from the documents and run records only. It covers
the floorplan that replaced the one of run 11: horizontal channels without
rows, rows in the west and middle channels, read capture registers in the
east column, the ``cfg_clk`` tree delayed to meet ``core_clk``, the south
pins on the east column's stretch and the core straps beside the SRAM
supply columns. Nothing was run for it. The figures were worked out
from the records, the flow's settings and scripts, and the kit's SRAM views
(LEF and the typical Liberty view).

Rows F-7 to F-13 come from a later review of one change to that floorplan,
a strip of standard-cell rows along the read (top) edge of every SRAM row,
just outside the halo and across the array, capped at 40% density in global
placement. It was laid out as trial 19B, the flow at commit 351a70e with the
change in the floorplan script and settings, run in a scratch copy up to
detailed routing, and it is compared with run 19A, the same commit without
the strips. Neither has a run record yet. The figures were read from the two
build trees (floorplan DEF, placed and routed databases, congestion,
antenna and router reports). The read paths were timed again on each
layout's global routes in ``func`` at the slow corner with the typical SRAM
view, so those figures are estimates. That timing put the worst setup slack
of the whole design at -0.10 ns (19B) and -1.16 ns (19A), where the flow's
own figures are +0.095 and -0.199 ns, so it compares the two layouts and
does not replace the flow's figures. No sign-off check was run on either
layout, and the floorplan check was run on both placed layouts.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-1
     - The channels above and below the SRAM rows hold no rows, so no cell
       can stand within 148 um of a read data pin (``dout1``), and the
       nearest row is 246 um away on average. The Liberty view limits these
       pins to 27.56 fF, about 160 um of met1 in the flow's wire model, so
       all but 6 of the 192 read data nets exceed it before their first
       buffer. Since run I the west macros' read data run 898 to 1,285 um
       to their capture registers in the east column (155 to 221 fF of
       met1). Beyond 27.56 fF the pin's delay is extrapolated from a
       typical-only table, 0.94 ns at 100 fF against 0.53 ns at the table's
       end. The specification's Read path section still places the capture
       register beside the macro's top edge, where no row exists.
     - serious
     - Not made yet. One or two rows along each macro's read data pins
       (143.7 to 530.6 um from its west edge), kept for the capture
       registers and their buffers, would bring every pin within a few um
       of a cell. They take 8 to 16 of the channel's 134 met1 tracks and
       leave about 1.8 times the busiest cut. The Read path section must
       then say where the capture registers stand.
     - Run 28's sign-off, with the read strips of F-7 to F-13 (one row
       along each SRAM row's read edge): no pin over its capacitance limit,
       the worst a ``dout1`` pin (stream 0's low SRAM, ``dout1[17]``,
       21.62 fF against 27.56 fF at the slow corner).
   * - F-2
     - 24 of run K's 31 router markers are 6 macros times 2 ``vccd1``
       columns times 2 edges. These columns end 4.76 um short of the macro's
       top and bottom edges, and the views copy runs them out to the edges
       by clearing the met4 obstruction 0.30 um on each side. The
       obstruction left beside each extension is 3.54 um wide (0.62 to 4.16
       um and 412.38 to 415.92 um above the bottom edge), and met4 needs
       0.4 um from a shape 3 um wide or more. The ``vssd1`` columns, which
       reach within 1.36 um of the edges, gave none. The other 7 markers, on
       met3 and met4 beside the east SRAMs' top-edge pins, where the west
       macros' read data pass over them, were not diagnosed.
     - serious
     - The views copy clears 0.4 um around each extension, and its GDS
       check looks at that width. The 7 markers need a diagnosis on the
       next detailed route.
     - Run 28's sign-off: DRC (236 rules on the merged GDS) and LVS pass,
       and its routing check counts no violation or short. The 7 pin
       markers went with the strap rule of commit 28d4dab (run record 24).
       The router still lists the 24 column-end markers in every route
       stage, between the run-time view's extension and its obstruction;
       the sign-off's DRC of the GDS finds nothing there.
   * - F-3
     - The specification's ECO provisions keep local density at most 60%
       within 30 um of the scheduler, the ingress commit logic and the
       ingress control register, and 1.5 ns of setup slack on the grant
       loop. The scheduler and the register file stand in the east column,
       at about 82% row utilization (83.2% in trial 5 of run record 13).
       At 76.8% in run 11 the ECO room check already read 99.8% within
       30 um of the scheduler. Padding those units (trial 3) pushed cells
       into the middle channel and took setup to -3.79 ns. The grant loop
       read -0.52 ns at global route in run C (run record 14) and has not
       been reported since. The starting utilization of 47.41% does not
       show this, because it counts about 238,000 um2 of channel without
       rows, so the cells take about 62% of the row area.
     - serious
     - None yet. The outline is frozen and the channels cannot take cells
       (run D), so the room must come from inside the east column. A
       density cap over the scheduler and the register file that holds
       through legalization has not been tried. Until the ECO room check
       passes, the ECO limits (150 cells added, 200 moved, 10 um) rest on
       trial.
     - Open. The ECO room check on the routed base, whose miss from run 11
       stands in the pending list.
   * - F-4
     - The integration notes (Outline and pins) place the south pins from
       197.57 to 1,779.51 um. The floorplan now puts them from 77.5% to
       98.5% of the 1,939.36 um edge, 1,503.0 to 1,910.3 um, so all 196
       south ports (106 ``axi_*``, 68 ``tun_*``, 18 scan, 4 clock and
       reset) have moved, ``axi_araddr`` by about 1.3 mm. A chip planned
       from the notes routes the bridge and interconnect to the wrong
       places.
     - serious
     - The south table is written again from the floorplan's pins and
       compared with the hand-off LEF.
     - ``make check-notes`` holds every pin table of the integration notes
       to the hand-off LEF. On run 28's views it passes with the tables as
       they stand, and it fails a south span moved by 0.46 um (run record
       "Hand-off views").
   * - F-5
     - The ``cfg_clk`` tree now reaches its registers at about 3.3 ns at
       the slow corner, with ``core_clk`` (runs F and J), while the
       integration notes still give 1.99 to 2.21 ns from run 3's views. The
       notes ask the chip to bring each clock pin early by the block's tree
       delay, because the AXI budgets count from the mean arrival, so a
       chip that follows the table loses about 1.1 ns of each ``axi_*``
       port's 13.75 ns. The typical and fast figures (1.10 to 1.21 and
       0.72 to 0.79 ns) are short in the same way. The balance is set at
       the slow corner only, the chain gave -1.85 ns of hold in run I, and
       no hold figure at the fast corner is given for runs J and K.
     - minor
     - The tree delays in the integration notes are taken again from the
       next hand-off views, and each run record gives the hold slack at
       the fast corner on the paths between the two clocks.
     - Run 28's sign-off meets hold in every mode at every corner
       (+0.073 ns), the paths between the two clocks included. The notes'
       tree delays now come from run 28's views, and ``make check-notes``
       holds them to the views (it failed the run 16 figures
       that the notes still gave). The paths between the two clocks keep
       +0.141 and +0.310 ns of hold at the fast corner on run 28, and
       +0.139 and +0.311 ns in the ECO revision
       (``runs/28_cross_clock_paths.txt``), which the integration notes give
       as the skew allowed between the two pins.
   * - F-6
     - The specification's Floorplan section says that global routing
       keeps a tenth of met2 to met4. The flow keeps none since run G0
       (commit 12fa0a1), and run K's route without overflow rests on that.
       With a tenth kept, run G left 54 to 72 tracks at the middle
       channel's crossings. The Power grid section says that every core
       strap stays at least 4.84 um from the SRAM supply columns. The
       script's rule, worked through with the kit's columns, gives an
       offset of 1.84 um, the nearest kept strap 3.84 um from a column of
       its own net, and one VGND strap (x = 742.4 um) left out, because it
       would overlap the west macros' ``vccd1`` column (743.50 to
       745.24 um).
     - minor
     - The specification gives the flow's reserve and takes the strap
       figures from the power grid stage's report. The strap left out
       costs nothing, since the column's own strap carries VGND through
       the channels there.
     - Run record 15 (run K's routes); the power grid stage's count of
       straps left out, which no record quotes
   * - F-7
     - The strip holds one row, not two. Rows lie on multiples of 2.72 um
       from the die's origin, and the SRAM top edges at 470.0, 932.3 and
       1,394.6 um are off that grid. The script keeps rows up to the top
       edge plus 9.44 um (479.44, 941.74 and 1,404.04 um). The row just
       above the macro (473.28 to 476.0 um over row 0) reaches into the
       halo and is cut around the macros, and the row that crosses the
       upper line (478.72 to 481.44 um) is removed whole. Trial 19B's
       floorplan DEF has only ``ROW_172``, ``ROW_342`` and ``ROW_512`` (at
       476.0, 938.4 and 1,400.8 um) across the array, so each strip is
       2.72 um of rows in a 9.44 um band. By the same arithmetic the
       trials of run record 18 had one row fewer than its table says, S1
       two rows and S2 one. The north channel that S1 overflowed by 72
       tracks at its east mouth therefore had two rows, and trial 19B does
       not test two.
     - serious
     - None in the change. The strip's upper line must be set on the row
       grid, counted from the first whole row above the halo. Two rows
       take 11.44 um above row 0, 11.54 um above row 1 and 11.64 um above
       row 2, and 2.0 to 2.2 um above each halo hold no row either way.
       The north mouth must then be routed again with two real rows,
       since S1 did not pass there. Trials 19D and 19F then kept one row
       on purpose, set on the row grid, and the strips were not adopted
       (run record 19). Adopted in commit 825212b with one row on purpose:
       the setting gives the band (5.44 um above the halo) in which one
       whole row fits.
     - Run record 19 (trials 19D, 19F). The floorplan check counts no rows
       in the strips (F-13).
   * - F-8
     - The strips hold no capture register. The placement stage still moves
       every capture and channel register that lands west of the east
       column to one point per bank, 64 um east of the array at the
       bank's top edge (run record 15). In trial 19B it moved 189 of them,
       against 75 in run 19A, and all 384 ended between x = 1,495 and
       1,638 um. Every one
       of the 192 read-data nets has its only load in a strip, a median
       4 um from its pin (at most 94 um), 38 of them drive-1 cells. Each
       read bit then passes 1 to 5 buffers or inverters in its strip and
       runs unbuffered from the last one to its capture register. 192
       nets driven from the strips are longer than 500 um (half-perimeter,
       at most 2,508 um). The registers piled at one point per bank are
       where trial 19B's congestion is left: the placement's crowded
       gcells at x = 1,490 to 1,600 um and y = 924.6 to 931.5 um, and the
       fresh global route's one edge over capacity at (1,524.9, 910.8) um.
     - serious
     - None in the change. Either the move leaves alone the capture
       registers that land in a strip, which is where the specification's
       Read path section puts them (beside the macro), or the
       specification and run record 18 say that the strip holds drivers
       only and the channel run starts from a buffer. Made with the strips
       in run 22 by the second way: the capture registers stay where global
       placement puts them, and the placement script and the specification
       say so (G-1). Placed in the strips above their pins, they
       overflowed the route stage (trials 22I and 22J, run record 22).
     - Run 22's sign-off: no read-data pin over its load limit, and setup
       met at every corner
   * - F-9
     - The 40% cap holds in global placement only. The placement stage
       removes every density cap before legalizing, and no later repair
       knows it. Cell width over the strip's 1,432.2 um inside the array,
       in trial 19B above rows 0, 1 and 2, is 68.3, 45.1 and 33.6% after
       placement, 80.0, 46.7 and 36.3% after the clock trees and 87.3,
       48.4 and 36.6% after routing. The strip above row 0 then holds 519
       cells: 103 taps, 154 cells of the read chains, 12 diodes, 8 tie
       cells and 242 others, which are repair buffers of other nets, 29
       logic gates and 8 flip-flops (of the ingress and bank 1 among
       them). A later repair or an
       ECO on row 0's read data finds that strip nearly full.
     - serious
     - None in the change. The cap must hold through legalization and
       repair (a blockage kept to the end, or a region for the read
       chains), and a run record must give each strip's final density.
       Not made. With the strips adopted in run 22 the cap still holds in
       global placement only, and G-2 gives the densities.
     - Not covered: the cap is not held. Run 28's strips, measured by
       ``runs/review_figures.tcl``, are at 52.3, 63.1 and 39.1% after
       placement and 70.2, 69.6 and 44.3% after the ECO stage (G-2).
   * - F-10
     - The route stage read no overflow after trial 19B's fresh global
       route, while the router's own summary of that route says that 5
       gcell edges exceed the adjusted capacity by 7 tracks. The stage
       adds usage less capacity over every item of the congestion report,
       whose capacity figure leaves the adjustment out (an edge of 27
       tracks with 27 in use is listed as 2 over), so an edge with room
       cancels one that is over. Trial 19B's report lists four edges at
       the south pins (27 of 27 tracks in use three times, 26 of 27 once)
       and one in the east column at (1,524.9, 910.8) um with 17 of 16,
       which sum to 0. Run 19A's fresh route read 0 for one
       edge over by one track. The placement stage counts alike (run 19A
       66 tracks, 73 in the router's summary). Trial 19B passed the gate
       to detailed routing on that count, while run record 18's S2, with
       the same one-row strip, stopped there at 2 tracks.
     - serious
     - Made in commit 621696b: the route and placement stages and the
       congestion map add each item's congestion, its usage over the
       adjusted capacity, which matches the router's summary. Run records
       13 to 18 say that their figures are lower bounds, and run record 16
       gives its layout's 10 tracks.
     - Run record 19: on run 16's report the new count reads 10 tracks
       where the old one read 0, and it stopped trials 19C to 19G at the
       gate.
   * - F-11
     - The strips clear the load on the SRAM pins and move the long-wire
       faults one stage on. On the global routes no read-data pin is over
       27.56 fF in trial 19B, against all 192 in run 19A (up to 0.37 pF).
       After detailed routing the router's own antenna check lists 309
       nets (336 in run 19A), 3 of them read-data nets (72), and 64 driven
       from strip cells. Most are on met3 (222 of 348 violations). The
       limit count is 159 after routing and 94 after the first ECO round
       (317 and 262 in run 19A). What is left sits on the spans from the
       last strip stage to the east column, and antenna repair places
       diodes only.
     - minor
     - None for the change, since both counts fall. The spans left need
       repeaters in the strips along the channel or diodes, and the
       sign-off antenna and electrical items decide.
     - Run record 19: a partial sign-off of trial 19B (routed past the
       gate) found 1 pin over its load limit, 32 over the slew limit and
       179 antenna nets
   * - F-12
     - The strip's cells bring nets of their own into the channel between
       rows 0 and 1. The specification sums about 158 tracks for a
       45.76 um channel against a busiest cut of about 80 nets. The strip
       row and its rails take met1 from 475.76 to 478.96 um (about 9 of
       134 tracks), and the same sum then gives about 150. In trial 19B,
       138 nets cross that channel at x = 1,200 um and at its east mouth
       (x = 1,493 um), against 94 and 100 in run 19A, and 79 of those at
       x = 1,200 um are driven from strip cells. Above the strip the
       routes there use 70 met1 and 39 met3 tracks of about 107 and 48.
       The channels between rows 1 and 2 and north of row 2 carry fewer
       nets than in run 19A (79 to 93 and 63 to 71, against 99 to 110 and
       72 to 81).
     - minor
     - The specification's cut count and track sum are redone for the
       strips. A strip kept for the read chains (F-9) would take most of
       these nets out again.
     - Trial 19B's detailed route, with no router marker in any channel
       (run record 19)
   * - F-13
     - The specification still says that the four horizontal channels
       hold no rows (Floorplan section and its Sizes table), and its Read
       path section that the read data runs the channel unbuffered from
       registers at the east column's west edge. The floorplan script's
       channel comment says the same, and its figures give the channel
       heights with or without strips (45.76 and 51.18 um), so no record
       can show the strip. The floorplan check has no item on rows in the
       channels. It passed the placed layouts of runs 19A and 19B alike
       (11 items each) and would pass a strip of no rows, of three, or
       rows across the whole channel.
     - minor
     - With the change the specification gives the strip's rows, density
       and contents, and the check holds the rows of each strip to the
       setting and the rest of each horizontal channel free of rows. The
       strips were adopted in run 22: the specification gives the strips
       (Floorplan and Read path sections), and the floorplan check's
       ``channels`` item holds each strip to the rows that fit in its band
       and the rest of each horizontal channel over the SRAMs to none.
     - The floorplan check's ``channels`` item (commit a93911e) fails
       trial 22F's floorplan (no strip rows) and trial 22C's (rows through
       the south and north channels), and passes run 22's (one row in each
       strip).

The following cases were worked and held.

- Busiest cut. At the east mouth of a channel between rows about 80 nets
  cross: the read data of both macros of the row below (64), their read
  address bits and selects, and two SRAM clocks. A 45.76 um channel without
  rows has 134 met1 tracks (0.34 um pitch) and 67 met3 tracks (0.68 um),
  less 5 for the met3 strap pair, so 196 tracks, or 157 with a fifth kept.
  That is the specification's figure of about 158, twice the cut. Run K
  has no overflow there.
- Middle channel crossings. The 58 um channel is 8 gcells of 6.9 um, each
  with 15 met2 and 7.5 met4 tracks (about 22), so 176 vertical tracks, less
  about 5 for the channel's two met4 straps. Run G's 181 nets at the upper
  crossing were more than that. Moving the capture registers took out 34
  and left about 147 (86%), and run K routed them with no overflow and no
  router marker there.
- Outline. The core is 1,925.56 x 1,438.88 um (aspect 1.338), and the east
  column is 1,925.56 - 60 - 2 x 683.1 - 58 = 441.36 um wide. The row
  pitch of 462.3 um leaves 45.76 um between rows, and with the top edges
  at 470.0, 932.3 and 1,394.6 um the south and north channels are 46.56
  and 51.18 um. The starting utilization of 47.41% (about 479,000 um2 over
  1,010,252 um2) lies in the floorplan check's band of 47% to 48%, below
  the specification's 48%.
- South pins. The stretch from 1,503.0 to 1,910.3 um lies inside the east
  column (1,491.1 to 1,932.46 um). The 106 AXI pins get 1.83 um each, the
  68 tunnel pins 2.28 um, the scan pins 2.15 um and the clock and reset
  pins 4.85 um, all above twice the met2 pitch. The south channel's east
  mouth carries only the read address bits on the bottom edge of row 0, so
  the pins' nets meet no bus there.
- Read path timing. Read data leaves the SRAM after the falling edge, so a
  capture register in the east column has 6.25 - 0.375 = 5.875 ns for the
  output delay, up to 1.3 mm of wire and its setup. With the extrapolated
  0.94 ns and the macros' own 10% derate, about 1.5 ns of buffered wire and
  0.3 ns of setup, about 3 ns is left. Hold is 6.25 ns clear, since data
  is launched at the falling edge. These are estimates on a typical-only
  SRAM model.
- Paths between ``cfg_clk`` and ``core_clk`` have 12.5 ns less the skew
  within each tree, with the mean arrivals 0.078 and 0.082 ns apart (runs
  G and J), and the register file's read of core-side counts that lost
  2 ns in run F is gone. The two trees share no clock path, so the 5%
  derates take about 0.33 ns from each such check. The AXI budgets count
  from the mean arrival, so inside the block an output keeps
  25 - 13.75 - 0.75 = 10.5 ns from its register's clock, beside its pin.
- Core straps beside the SRAM supply columns. With the one VGND strap left
  out, the west channel keeps straps at 8.7 um (VPWR), 34.0 um (VGND) and
  59.3 um (VPWR), the middle channel at 767.7 um (VPWR) and 793.0 um
  (VGND), and the east column 17 straps at the 25.3 um half pitch, so no
  row loses a supply. The VGND strap at x = 71.3 um that overlapped the
  west macros' ``vccd1`` column in every earlier layout (pending list) is
  gone, and the nearest VGND strap now stands at 84.6 um.

For the strips of trial 19B the following cases were worked and held.

- Taps. Each strip row has 103 taps inside the array, 13.8 um apart, since
  the taps are placed after the rows are cut and a lone row gets them at
  the edge-row spacing. No point of the row is more than 6.9 um from a
  tap.
- Rails. Each strip row has its VGND (lower) and VPWR (upper) met1 rail
  across the whole core width, with a via stack to met4 at every strap of
  its own net that crosses it (41 and 42 stacks on each strip, at most
  50.6 um apart over the macros). The static IR drop of the strips was not analysed.
- North channel. The strip leaves 41.74 um without rows north of row 2
  (39.02 um in S1, 51.18 um without a strip). At the east mouth 71 nets
  cross (81 in run 19A). Above the strip they use 19 met1 and 27 met3
  tracks of about 122 and 61, since no met3 strap pair runs there. No
  congestion item lies north of row 2 in the placement report or in any
  of the four route reports. With one row, S1's overflow there does not
  return (F-7 says why this does not cover two rows).
- Router markers. Trial 19B's 31 markers stand at the same places as run
  19A's 31: 24 at the ``vccd1`` columns (F-2) and 7 beside the top-edge
  pins of the east SRAMs of rows 0 and 1. None lies in a strip.
- Read path timing. From ``dout1`` through the strip chain to the capture
  register the worst setup slack is +2.442 ns (+1.538 ns in run 19A). The
  pin's own delay is 0.452 ns at about 7 fF, against 2.618 ns at 0.355 pF
  in run 19A, extrapolated beyond the view's table. One drive-1 first
  stage at 41 fF gives 0.758 ns of slew, just over the 0.75 ns limit, one
  of the 182 slew and load misses of this timing (377 in run 19A). Hold
  stays clear by half a period, since the data is launched on the
  falling edge. These are estimates on the typical-only SRAM view.
- Floorplan check. The starting utilization counts the core outside the
  macros and their halos, so it reads 47.41% with or without strips,
  which add 3 x 1,432.2 x 2.72 = 11,687 um2 of rows.

Rows G-1 to G-5 come from a review of the change that took the layout
through the route gate (run record 22): the overflow count of the route
stage, the thinner power grid of the east column, and the read strips. It
was made after trial 22G and run 22 and before run 23, on trial 22G's build
tree against run 16's and the figures of the same flow without strips, by
reading the commits, DEFs and reports with scripts and by timing, power
grid, IR and global route runs in the layout tool on copies of the
databases.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - The capture registers do not stay near their macro, as commit
       825212b and the placement script's comment say. In trial 22G's
       routed DEF only 49 of the 192 stand in a strip (20 of bank 1's high
       word, 15 of bank 2's high word and 12 of its low word). All 64 of
       bank 0 went to the east column (x = 1,495 to 1,693 um, y = 525 to
       1,235 um), up to 765 um above their macro's top edge, so the strip
       above row 0 holds none. 66 stand in the middle channel (all 32 of
       bank 1's low word at x = 754 to 772 um, y = 732 to 1,189 um) and 2
       in the west channel (x = 26 um). The move that run record 15 made to
       keep the read data out of the middle channel's crossings now skips
       every capture register, not only those that land in a strip. Net
       routed length from the last strip stage to the capture register is
       236 um median and up to 1,093 um (48 nets over 500 um). The read
       path itself held (see the cases that held), so the fault is the
       stated placement, on which the Read path section and finding F-8
       would be closed.
     - serious
     - Either keep the capture registers in their strip (a region or a
       move into the strip above their own bank, done before legalization,
       with the strip row counted for their width), or say in the commit,
       the script's comment and the Read path section that the strips hold
       drivers only and global placement takes the capture registers where
       it likes. F-8 stays open until one of them is done. Made the second
       way in commit 2a1478b after trials 22I and 22J (run record 22): in
       the strips above their pins the capture registers overflowed the
       route stage by 8 and 6 tracks.
     - ``runs/review_figures.tcl`` on run 28 (``runs/28_review_figures.txt``)
       finds all 192 capture registers from the ``dout1`` pins through
       buffers and inverters. After placement 2, 24 and 12 of the 64 of
       banks 0, 1 and 2 stand in their own strip, 62, 0 and 28 in the east
       column and the rest in the middle channel. After routing and in
       both ECO revisions bank 1 has 22 in its strip, the others are
       unchanged. No ``dout1`` net drives more than 21.62 fF, and the
       slowest capture register input sees 661.8 ps at the slow corner,
       with setup met by 4.04 ns on that path. The figures are read from
       the DEFs, with no check that holds them.
   * - G-2
     - The 40% cap again holds in global placement only (F-9). Cell width
       in the strip row inside the array (62.9 to 1,495.1 um) in trial 22G
       is 54.8, 54.3 and 49.0% after placement, 67.6, 59.1 and 56.2% after
       the clock trees, 71.8, 61.6 and 58.3% after routing and 72.5, 63.1
       and 58.6% after the ECO stage, for the strips above rows 0, 1 and 2.
       After the ECO stage the strip above row 0 holds 456 cells: 103
       taps, 294 buffers and inverters, 26 diodes, 26 logic gates and 7
       flip-flops of the ingress (``byte_count[0]`` to ``[3]`` and
       ``commit_descriptor[7]``, ``[8]`` and ``[11]``, at x = 283 to
       1,375 um), and no capture register. A later repair or ECO on
       bank 0's read data finds that strip about three quarters full, in
       a single row with no other row within 100 um of those registers.
     - minor
     - Hold the cap through legalization and repair (a blockage kept to
       the end, or a region for the read chains and capture registers
       only), and give each strip's final density in the run record, as
       F-9 asked.
     - Not held, measured on run 28 by ``runs/review_figures.tcl``
       (``runs/28_review_figures.txt``). Cell width in the strips above rows
       0, 1 and 2, without fill: 52.3, 63.1 and 39.1% after placement,
       66.6, 66.5 and 43.2% after the clock trees, 69.9, 68.8 and 44.1%
       after routing, 70.2, 69.6 and 44.3% after the ECO stage, and 70.3,
       69.9 and 44.3% in the ECO revision. The strip above row 0 holds 103
       taps, 255 buffers and inverters, 18 diodes, 7 registers and 27 other
       cells at the end, and fill takes every strip to 100%.
   * - G-3
     - The timing gain that commit 825212b gives (+0.108 ns against
       -0.202 ns) is the estimate on global routes. After detailed routing
       trial 22G reads -0.257 ns in ``func_slow`` against -0.278 ns
       without strips, and after the first ECO round (where the commit
       quotes its 16 limit misses) -0.386 ns against -0.279 ns. The second
       and third rounds take it to -1.574 and -1.612 ns (eco/timing.txt),
       against -0.264 and -0.260 ns without strips. Run 22 on the main
       line gives the same -0.257 and -0.386 ns. The worst path after the
       third round runs from ``g_stream[0].u_stream_buffer.head[47]`` to
       ``next_ready`` of the same stream buffer (-1.612 ns, by a timing
       run on the ECO database with the stage's slow SPEF). So the strips
       trade about 0.1 ns of routed setup for fewer limit misses, and the
       commit shows only the side that improved.
     - serious
     - The run record gives the routed and per-round figures with and
       without strips, and the choice of round is made on both setup and
       limits. Commit c0c6713, made after this change, stops the rounds
       when setup gets worse, which bounds the loss but leaves the routed
       -0.257 ns with 80 limit misses, or -0.386 ns with 16.
       Why stream 0's buffer paths got worse was not traced here.
     - Sign-off slack and electrical checks on the next run's routed
       layout, with and without strips. Run record 23: the stream
       buffers' paths end at the ready registers, which now capture 0.3 ns
       later (useful skew), and run 24's sign-off met setup (+0.049 ns)
   * - G-4
     - The strips put part of ECO 2's ingress commit logic where ECO room
       is hardest to find. In run 16 all 59 ``u_ingress.commit*``
       registers stood in the east column. In trial 22G 47 do, 9 stand in
       the middle channel and 3 (``commit_descriptor[7]``, ``[8]`` and
       ``[11]``) in the strip above row 0, at 72.5% (G-2), where a new
       cell within the 10 um displacement limit must land in that one
       row. The ECO room check, run on trial 22G's ECO-stage DEF with
       parasitics estimated (its SPEF is older than the DEF), fails the
       commit logic's density at 100.0% with 352 of 461 windows over 60%
       (mean 79.9%), against 99.4%, 365 of 520 and 73.8% on run 16's final
       layout. The grant loop fails in both (mean 94.1% against 91.9%,
       F-3), so the strips take no room near the scheduler that it had.
     - minor
     - Keep the ingress commit logic out of the strips (a region for the
       ingress group, or the strip blockage at 0% for cells outside the
       read chains), and rerun the ECO 2 stage on the new base before the
       change is adopted.
     - ECO room check on run 28's final layout (run record 27): the
       ingress commit logic keeps 2.492 ns of setup, and its local density
       reaches 98.9% (mean 82.1%), so the ``eco_room`` row on the open list
       stays. ECO 2 on run 28 added 27 cells and moved 3 start cells, by
       7.36 um at most (run record 26). Which commit registers stand in the
       strips on run 28 was not counted.
   * - G-5
     - The comment in the power grid script says that a rail carries well
       under a milliamp, so the longer feed adds well under a millivolt.
       In trial 22G's grid 131 of the 264 ``VPWR`` rails in the east
       column are joined only to the straps at x = 1,679.34 and
       1,881.74 um, so their west ends (x = 1,495.46 um) hang 183.9 um
       from the nearest via, against 32 um in run 16. With 78 mW of logic
       (run 11's 102.3 mW less 24 mW of SRAM) spread by cell area, a rail
       there carries up to 177 uA, and a 0.48 um met1 rail (0.26 ohm/um)
       drops about 1.8 mV along that end alone. A static analysis in the
       layout tool (typical cells, activity 0.1 on every net, 84 mW,
       sources at the met5 crossings that ``flow/power_sources.py`` derives
       from each power grid DEF) gives the east column's worst cell
       4.04 mV on ``VPWR`` (at 1,498.9, 255.7 um) and 2.29 mV on ``VGND``,
       against 0.97 and 0.58 mV on run 16's final layout. The median rose
       from 0.23 to 0.78 mV. The block's worst figure stays at 0.22%, well
       inside the project's 2%, so only the stated figure and the margin
       are affected.
     - minor
     - The comment gives the measured rise (commit f6746df). The integration notes' drop
       figures and feed point count (146 for each net, now 111 for
       ``VPWR`` and 114 for ``VGND``) are taken again from a sign-off IR
       run on the new grid.
     - Sign-off IR analysis and the mesh tap check on the next run's
       hand-off views: on run 24, 0.214% (3.86 mV), and on run 28, 0.196%
       (3.53 mV), with every one of the 111 and 114 feed points tapped
       (``make check-mesh-taps``)

The following cases were worked and held. Power grid: trial 22G's grid
is the same shape for shape as run 22's (same special nets, same feed
points, which equal the regenerated ``signoff/power_sources.toml`` of
commit a93911e). Every east-column rail keeps at least two via stacks.
33 ``VPWR`` and 34 ``VGND`` rails keep all of theirs, one every 43.52 um,
which ties the two sets of straps together, and no pad or via is left
without its stack. The channels' met3 pairs end at 1,578.94 um and are
still joined to the first east-column strap of each net (``VGND`` at
1,502.24 um and ``VPWR`` at 1,578.14 um) in both channels between rows.
The 14 vias removed beyond that point are exactly those of the trimmed
pairs, and no rail via was taken. Every kept strap runs the full height
(7.92 to 1,444.56 um), so each gets eight crossings of its net's 180 um
met5 stripes. The power grid check finds every shape of both nets
connected on the routed database, the IR analysis finds every cell pin
joined, and the east column has its tap cells (8,263 against 8,215 in run
16). Strips: each strip holds exactly one row (``ROW_172``, ``ROW_342`` and
``ROW_512`` at 476.0, 938.4 and 1,400.8 um) with 103 taps, as the commit
says (F-7). No read data pin is over its limit. The largest load on a
``dout1`` net is 20.3 fF against 27.56 fF, the slowest capture register
input sees 0.648 ns against 0.75 ns, and the half-cycle path from the
SRAM's falling edge to the capture register has at least +1.069 ns
(bank 0's high word, ``dout1[5]``), from the SRAM's typical-only Liberty
and so an estimate. The slew misses left after the ECO stage (12) are on
the read-ahead slots and repair buffers, not on the read data. Channels:
133 nets cross the channel between rows 0 and 1 at x = 1,200 um and at its
mouth (103 and 108 in run 16), on 88 met1 and 45 met3 tracks of about 125
and 62 left by the strip row, its rails and the strap pair. The other
channels carry fewer nets than in run 16 (93 to 98 and 65 to 71, against
105 to 120 and 63 to 79). At the middle channel's crossing with the
channel above row 0, horizontal nets rose from 50 to 75 and vertical ones
fell from 131 to 89. The router's 31 markers are the 24 SRAM column
markers of F-2 and 7 at the east macros' top-edge pins, as in run 16, none
in a channel or strip. Overflow count: the route stage's count equals the
router's summary in each of trial 22G's four routes (1, 1, 1 and 0
tracks). A route with overflow writes its report, the two incremental
routes with overflow did too, a route without overflow leaves no report
and no markers, and the marker category that the script removes is the
one the router makes ("Global route"). A summary line that the pattern
misses, or a report without a summary, stops the stage, so it cannot read
zero over a report that has overflow. A fresh global route of the gated
database (``route/global.odb``) with the stage's adjustments gives 6 edges
over by 8 tracks, 4 of them at the south pins, against 0 from the
incremental route that the gate reads. The stage reads the incremental
route on purpose (run record 19), and the detailed route closed those
areas without markers.

Not checked: the sign-off IR analysis and the mesh tap check on the new
grid (no hand-off views of it exist), the analysis at the slow corner and
current density, the ECO revisions rebuilt on the new base, and the cause
of stream 0's slower buffer paths in G-3. The timing figures from the ECO
database use the stage's slow SPEF, which was written a minute before the
database's last edits.


Pin access change (run 25)
--------------------------

The change of commit 28d4dab, which widens the middle channel from 58.0 to
58.42 um and moves any core strap that comes within 0.3 um of an SRAM
top-edge met4 pin sideways by whole met4 tracks, was reviewed on the power
grid DEF of its build and on run 24's, before run 25. Short scripts
measured every core strap against every met4 signal pin of the six macros
(pins from the SRAM view that the flow reads, tracks from the floorplan
script) and replayed the strap rule with and without the wider channel.
No layout tool run was made for the review.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H-1
     - The wider channel is said to put the east SRAMs' top-edge pins on
       the met4 tracks as the west SRAMs' are. It makes the two columns
       alike, since the east column now stands 741.52 um (806 met4 pitches)
       east of the west one instead of 741.1 um. It puts neither column's
       pins on the tracks. The pins stand on a 0.68 um step inside the
       macro, so in either column their centres lie from 0.41 um west to
       0.43 um east of the nearest track. 8 of the 35 are within 0.05 um of
       a track, and 7 are 0.34 um or more off, where a minimum met4 wire on
       the track does not overlap the pin. Run 24's marker pin
       ``dout1[28]`` stood 0.09 um from a track and is now 0.41 um off.
       The four marker pins of run 24 were the four that a strap
       overlapped (by 0.04 to 0.84 um). The strap rule alone, replayed at a
       58.0 um channel, moves four straps and clears those pins by 0.50 to
       1.00 um. Trial 24J took both changes, so it does not show that the
       shift is needed, and the shift costs the east column 525 sites
       (657 um2).
     - minor
     - Say in the specification's Sizes and Power grid sections and in the
       settings comment that the shift gives the east column the west
       column's offsets from the met4 tracks, and that the strap rule
       cleared the pins of run 24's markers. Or drop the shift after a
       route at 58.0 um with the strap rule shows the same result.
     - The specification's Sizes and Power grid sections and the settings
       comment now say so. Open: no detailed route of the strap rule alone
       at a 58.0 um channel (trials 24B and 24C stopped at the route gate)
   * - H-2
     - The integration notes' Power section, from which the chip taps the
       block's power pins, does not match the grid. It says that each net
       repeats every 50.6 um with ``VGND`` at x = 20.7 um plus multiples of
       50.6 um and ``VPWR`` 25.3 um to its right, and puts the east
       bridges at 792.71 and 1,471.35 um (``VGND``) and 796.11 and
       1,467.95 um (``VPWR``). In this change's grid every strap centre
       is at 9.54 um (``VPWR``) or 34.84 um (``VGND``) plus a multiple of
       50.6 um, except the three moved straps at 1,298.92 and 1,402.88 um
       (``VGND``) and 1,326.98 um (``VPWR``). The east bridges are at
       810.65 and 1,489.29 um (``VGND``) and 814.05 and 1,485.89 um
       (``VPWR``). The phase and the bridges were already wrong in run 24
       (bridges at 810.23, 1,488.87, 813.63 and 1,485.47 um), and this
       change adds three straps off the pitch.
     - minor
     - Give the strap and bridge positions as the hand-off LEF has them,
       or the pattern with its three exceptions, and point to
       ``signoff/power_sources.toml`` for every feed point.
     - The integration notes' Power section gives the positions of run
       25's grid. ``make check-mesh-taps`` and ``make check-handoff`` on
       run 25's views (run record 24)
   * - H-3
     - The specification's Power grid section says that the core straps
       run down to about a micron above each SRAM's top edge (as does the
       power grid script's comment) and that the two nets are evenly
       interleaved. In this change's grid 50 of the 53 strap pieces in each
       channel start 0.02 um inside the top edge (469.98 um against the
       edge at 470.0 um over row 0). Only the 3 within 0.6 um of a pin stop
       0.6 um above it (47 and 6 in run 24). The moved straps leave gaps of
       21.86 to 26.46 um between neighbours, where every gap was 23.70 um.
       Neither harms spacing or supply (see the cases below), but both
       statements are wrong.
     - minor
     - Correct both statements in the Power grid section and the comment.
     - The Power grid section and the comment corrected

The following cases were worked and held. The three moves that the rule
makes at 58.42 um are exactly those in the power grid log, each on the
met4 track grid, and every east SRAM top-edge pin now stands at least
0.38 um from a strap (run 24 had four pins overlapped on each east SRAM).
Bottom-edge pins still sit under straps (four on each east SRAM of banks 1
and 2), but every such strap stops 0.6 um below the edge, and run 24 had
seven there with no marker. The least gap from a core strap to a supply
column fell from 3.84 to 3.42 um, above the 3 um clearance. Each moved
strap keeps its met3 channel vias and rail via stacks, the feed points stay
at 111 and 114, and the committed feed point file equals the one
regenerated from the grid. By reasoning on G-5's load, the worst east-column
drop changes by about 0.01 mV. The middle channel gains one met4 track and
no met2 track, and the east column loses 0.105% of its rows (0.09 points
of utilization on run 24's cells). Nothing holds the east column on the
west column's track offsets if the SRAM width or the middle channel
changes, since it rests on their sum being a multiple of 0.92 um.

Not checked in the review: a route of the strap rule alone at a 58.0 um
channel, current density, and timing. Sign-off, the mesh tap and hand-off
checks and the ECO revisions on the new base were run afterwards (run
record 24).

ECO reserve (run 27)
--------------------

Rows I-1 to I-4 come from a review of the ECO reserve, which after
legalization puts a hard placement blockage, one row high and 26 sites wide,
in each 30 um square that holds a register of the ECO logic and takes it
out before fill. Short scripts measured the stretches, row use and distances
on run 27's placed and final DEFs against run 26's, and on the ECO stages
built on run 27. The layout tool only read run 27's clock tree database and
ran the ECO room check on both final DEFs. No layout stage was run.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I-1
     - Both registers of the ingress control register lie in one square and
       share one stretch of 11.96 um, while ECO 2's new ``sdfxtp_1``
       (9.66 um) and ``sdfrtp_1`` (11.5 um) need 21.16 um. In run 27's
       final layout it is the only free run of 9.66 um or more within 15 um
       of either clock gate (5.7 um from ``g_register_gate[4]``, over 15 um
       from ``g_copy_gate[4]``). ECO 1's ``ID`` read-back gate and a repair
       buffer then take 4.6 um of it, and neither flop fits in the 7.36 um
       left. ECO 2 puts ``drop_crc`` and ``copy_drop_crc`` 42.6 and 60.0 um
       from their first places and 37.9 and 43.6 um from their gates, as
       against 37 and 42 um on run 26, so the clock slew miss of
       ``packetizer_eco2`` on the open list stays.
     - serious
     - Place this reserve by the clock gates, with at least 26 free sites
       within 15 um of each gate, and give ``read_data[0]`` and
       ``read_data[1]`` a stretch of their own for ECO 1's ``ID`` cells and
       ECO 2's read-back.
     - Run 28 (run record 26, flow at commit b9081f1): each clock gate of
       the ingress control register keeps a stretch of 26 sites, 15.3 and
       13.5 um from it, which the ECO stages keep for a register on that
       gate. ECO 2's two flops stand in them, their clock pins read 109.5
       and 119.8 ps at tt, and ECO 2's clocks check passes in its recorded
       sign-off; the clock slew row is gone from the open list. The
       read-back registers got no stretch of their own: ECO 1's ``ID`` gate
       for bit 1 now stands 53.8 um from its first place and ECO 1 meets
       setup at sign-off (+0.150 ns). Earlier, trial 27H doubled the
       stretch; ECO 1's read mux gates took part of it again and one flop
       still stood 39.6 um out (run record 25).
   * - I-2
     - Squares are counted from the die origin, so the column of squares
       from 1,470 to 1,500 um holds only 4.08 um (8 sites) of east rows. No
       26-site window fits, and the square is skipped without a message.
       Run 27's placed layout has 7 ingress registers there
       (``commit_descriptor[0]`` to ``[2]``, ``committed_pointer[16]``,
       ``write_pointer[4]``, ``[6]``, ``[7]``) and 88 squares with an ECO
       register against 82 stretches. ``commit_descriptor[0]``, ``[1]``
       and ``[2]`` are 62.5, 94.2 and 57.3 um from the nearest stretch.
     - minor
     - Count the squares from the west edge of each row region, or hand a
       square with no window to its neighbour, and log each square left
       without a stretch.
     - The placement log names each square left without a stretch (commit
       898f52d); run 27's log names four, at the east column's west edge.
       The squares are still counted from the die origin.
   * - I-3
     - Only registers anchor a square, but new cells start beside the gates
       they feed. In the east column 2,127 marked gates lie in 56 squares
       with no stretch, and 32 of ECO 1's 97 edit cells and 6 of ECO 2's 9
       started in such a square. ECO 1's wait count logic (``eco1_u_step``,
       ``eco1_u_wait0_sum`` to ``eco1_u_wait2_next``, ``tunnel_wait[1]``)
       went 35 to 49 um west, five of its nine cells into the stretches at
       x = 1,801 and 1,804 um. The changed registers outside the marked
       logic get none either. The nearest stretch is 30.0 and 39.5 um from
       ``u_tunnel.segment_ready``, up to 61.4 um from
       ``u_tunnel.segment_end`` and 49.5 and 48.5 um from ``read_data[0]``
       and ``[1]``. A square gets one stretch for up to 16 registers, and
       ECO 1 used up 6 stretches.
     - minor
     - Anchor on the marked gates of the east column and on the tunnel and
       read-back registers that the ECOs change, or give a square one
       stretch for each few anchors.
     - Open. The read-back registers as anchors (trials 27E and 27F) failed
       the route gate by 2 tracks (run record 25).
   * - I-4
     - The specification's ECO provisions still ask for at most 60% local
       density within 30 um, and neither they nor the Floorplan section
       mention the stretches. A stretch is 3.6% of a full square's rows.
       The ECO room check on run 27's final layout gives means of 90.9%,
       82.1% and 91.3% (grant loop, ingress commit, ingress control) and
       worst windows of 99.8%, 98.9% and 99.7%, against 91.5%, 83.4% and
       96.3% on run 26. The reserve's comments cite run record 25, which
       does not exist.
     - minor
     - Give the reserve in the ECO provisions (pitch, width, release before
       fill), say that the 60% provision stays open, and write the record.
     - The specification's Floorplan and ECO provisions sections, run
       record 25; the ``eco_room`` row on the open list

The following cases were worked and held. The 82 stretches of the placed
DEF are the 82 blockages with ``eco_reserve`` in the clock tree database,
one to a square, 2,667.6 um2 in all. Each lies in one row, on the site grid,
clear of taps, macros, halos and the other hard blockages, and holds no
cell. The final DEF keeps only the 18 floorplan blockages, and fill covers
each stretch end to end. None lies in a read strip or the west channel.
Nine lie in the middle channel beside ``commit_descriptor`` registers,
where rows are 16.0% used, and one in the soft mouth blockage above bank 0,
which steers global placement only. The scheduler's changed registers
are 1.4 to 20.4 um from a stretch. ECO 1 put 74 of its 97 edit cells in 37
stretches, and ECO 2 3 of its 9 in 2.

.. list-table:: Run 26 and run 27
   :header-rows: 1

   * - Figure
     - Run 26
     - Run 27
   * - east column, cell area over 626,941 um2 of rows
     - 81.76%
     - 81.79% (82.17% with the 73 stretches of 2,374.8 um2)
   * - 82 squares with a stretch, median cell area over rows
     - 89.1%
     - 88.5% (92.1% with the stretch), -11.0 to +5.0 points
   * - ECO 1 and ECO 2, largest new-cell move (start cells moved)
     - 85.0 um (168), 83.3 um (7)
     - 60.6 um (34), 60.0 um (2)

The ECO 1 edits of the two builds differ. Every stage that sources the
reserve has it in its stamp and reads the database before it, which keeps
the property (82 released). The ECO stages stamp the base's final database.

Not checked: sign-off of run 27 and its ECOs, where the registers stood
when the reserve was placed (later legalization and repair moved cells by
up to 16.9 um), and floorplans with rows under a hard blockage.

Rooms beside the clock gates (run 28)
-------------------------------------

Rows R-1 to R-7 come from a review of the rooms that the routed ECO stage
keeps beside the ingress control register's two clock gates (commit
b9081f1). Short scripts read run 28's route, ECO-stage and final DEFs and
its ECO revisions' DEFs and placement lists, and the layout tool ran the
room search, the legalizer and timing on copies of the databases. No stage
of the project's build and no sign-off was run.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - The ECO stage's legalizer does not know the rooms. On a copy of ECO
       1's database, with fill taken out and start cells locked, a
       ``nand2_1`` placed over a register went 8.2 um into the copy gate's
       room. A cell left there by ECO 1 would push ECO 2's flop out.
     - minor
     - Check every room after each legalization and stop on a cell that is
       not a register on its gate.
     - Commit 5637a7b. Seen to fail with the rooms' keep-out turned off in
       a scratch copy: ECO 1's ``eco1_u_id1`` went into the copy gate's
       room and the stage stopped (run record 26).
   * - R-2
     - The search has few windows to choose from: 12 of 390 within reach of
       the copy gate and 6 of 390 of the register gate hold no tap,
       register or clock cell, and all are full, so distance alone decides.
       The six cells moved out went 7.8 to 45.8 um. A gate with no window
       stops the flow loudly, but only in the routed ECO stage.
     - minor
     - Log the open windows and the moved cells, run the search as an early
       check at placement, and weigh cells by how far they must go.
     - Open.
   * - R-3
     - A square's stretch within reach is taken before a nearer window is
       looked at: the register gate took the stretch 15.3 um away while a
       window 2.95 um away was open. The read-back cells that used that
       stretch on run 27 now stand 47 to 54 um from their first places;
       their paths keep 3.1 ns of setup or more.
     - note
     - Compare the stretch and the best new window by one cost, or give the
       read-back registers a stretch of their own.
     - Open.
   * - R-4
     - Run record 26 placed ``copy_drop_crc``'s room two rows below its
       gate (it is one row above), gave 43 and 50 um for two ECO 2 cells
       (54.3 and 47.1 um), paired the room distances with the old flop
       distances in the wrong order in the README, and left out
       ``_36152_``, which moved 44.0 um in the same stage.
     - minor
     - Correct the figures.
     - Run record 26 and the README (commit after 5637a7b).
   * - R-5
     - On a start database without the rooms' property the ECO stage
       logged 0 rooms and ran as before the change, so ECO 2's flops would
       land 38 to 44 um out again unseen until sign-off.
     - minor
     - Stop the stage when the property is missing.
     - Commit 5637a7b. Seen to fail on run 27's base (run record 26).
   * - R-6
     - A room of 26 sites holds ``sdfrtp_1`` and ``_2`` and every
       ``sdfxtp``, but not ``sdfrtp_4`` or any ``sdfstp``. A room flop that
       the ECO stage's repair upsized past that would leave the room.
     - note
     - Name the limit in the ECO provisions.
     - The specification's Floorplan section names the limit; the check
       of R-1 stops the ECO stage on a cell in a room, and the ECO scan and
       clock check (``make check-eco2``) fails on a new flop that stands
       outside the room of its gate, seen on a copy of ECO 2's database
       with ``drop_crc`` moved out (run record 27). ECO 2's flops are
       ``sdfxtp_1`` and ``sdfrtp_1`` (21 and 25 sites), were not resized,
       and stand in their rooms.
   * - R-7
     - A room flop's first place is reset to the middle of its room, so the
       ECO stage's list of new places measures it from the room and not
       from where the edit put it.
     - note
     - Log the edit's place as well.
     - The ECO stage's log gives each room flop's distance from the edit's
       place (23.91 and 27.90 um for ECO 2 on run 28).

The following cases were worked and held. The room search on a copy of the
route database gives the flow's two rooms, and only these two gates clock
registers of the ECO logic alone. The final stage releases 83 stretches and
fill covers both rooms. Gate names with escaped brackets survive the
property, which carries from ECO 1 to ECO 2. No cell of ECO 1, and no start
cell it slid, lies in a room, and each room holds only its own flop after
ECO 2, whose repair buffers stand outside them. The paths through the six
moved cells keep 3.06 ns of setup or more and 1.53 ns of hold at the slow
corner.

Not checked in the review: the clock slew figures and every sign-off
figure, the trials and anything compared with run 27, hold at the fast
corner and the shift mode through the moved cells.


Verification findings
---------------------

These cases came from the testbench and its runs after the RTL freeze, and
were handled without changing the design.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V-1
     - The bound of 11 cycles from a grant to the lane output was checked only
       by the reduced pipeline model, so a pipeline change in the framer, the
       stream mux or the read path could break it with every run passing.
     - serious
     - An assertion-only block in the top module parses each lane's output,
       matches every segment header with its grant and fails above 11
       cycles. Synthesis leaves the netlist unchanged. The largest value in
       the twelve runs is 11 cycles. With the bound set to 10 in a scratch
       copy, ``test=header_errors`` fails in Verilator and in the team's
       simulator.
     - Every bench run, in Verilator and in the team's simulator
   * - V-2
     - Verilator and the team's simulator took different paths through ten
       of the twelve runs from about 1.8 us on, so printed counts differed
       between them. There were three causes in the bench. Sequences woke
       on ``core_clk`` beside the per-cycle processes that wrote their flags
       and drew from one shared generator. Calls drew several random
       arguments, which the two simulators evaluate in different orders.
       ``bc_clk`` edges that fall on ``core_clk`` edges ran their process in
       either order. A first fix of the first cause alone made
       ``test=lanes`` fail in the team's simulator with a grant-order
       mismatch at 477,387.5 ns. That was a fault of the bench's model of
       the grant order, which took two heads leaving 3 cycles apart in the
       wrong order, and not of the design.
     - minor
     - One process makes the clocks and one runs every edge's steps in a
       fixed order, sequences wait on its event, each process draws from a
       generator of its own and no expression draws twice (commits 4c44828
       and f51db8a). The grant-order model keeps the state before a grant
       that either lane's head fits and returns there when a later grant
       fits neither lane. All twelve runs now print the same lines in both
       simulators and pass in both.
     - Every bench run, in Verilator and in the team's simulator (testbench
       notes, section Running in the team's simulator)
   * - V-3
     - Four mutants of the draw on the present RTL survived (21, 23, 27 and
       28, numbered 22, 24, 28 and 29 in an earlier draw). The never-reset
       core copy of the weights cannot be seen at any output, because
       nothing acts on it before the reload that raises ``config_valid``.
       The saturation compare of a second refill with bit 6 of its sum
       stuck at 0 gives the same result for every sum. The early-room table
       read at frame cycles 32 to 39 only moves a segment to the other lane.
       The tunnel's stale end marker after a two-response read leaks an
       entry of the response queue, which no run checked.
     - minor
     - The response queue's capacity of 16 is now checked after the
       back-channel run's responses as well, which catches mutant 28.
       Mutant 23 was shown equivalent by evaluating the compare for all
       32,768 sums. Mutant 21 is argued from the RTL in the testbench's
       notes. Mutant 27 is caught by a case at the end of ``test=lanes``
       that enables both lanes on three waiting single-segment packets and
       checks that lane 0, after a 20-byte segment from an empty queue,
       takes the waiting segment in the next cycle (testbench notes,
       section Lane asking after a short segment). The control draw's
       survivors 99 and 108 are argued equivalent and not observable there.
     - Sign-off mutant check, 27 of 30 (2 more proved equivalent) and 18 of
       20 caught, at commit f51db8a; 28 of 30 (the same 2 proved
       equivalent) and 18 of 20 with the case, in ``make signoff-front``
       of the change that added it. The case failed on a scratch copy of
       the RTL with mutant 27.

ECO revisions
-------------

The specification of the two ECO revisions was reviewed in the same way,
against the requirements, the base specification, the reference model's
options and the frozen RTL of the scheduler, tunnel, framer, ingress and
register file. The cases below were worked by hand and, where the model
holds the rule, with its unit tests. No RTL was simulated for this review,
since the ECO patches do not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - The bridge response latency, which is what the customer approves,
       was given only as the due time of a response taken into an idle
       queue (154 to 204 cycles). With the streams busy and the tunnel at
       weight 1, nine responses taken in one frame go out as a forced
       segment of eight at about 204 cycles, and the ninth starts a new
       wait from 0, so it is due about 408 cycles after it was taken. The
       end-to-end figure and this second wait were not stated.
     - serious
     - The specification gives the latency to the segment header on
       ``lane0_data``: about 235 cycles (2.94 us) for a response with none
       waiting ahead, about 459 cycles (5.74 us) behind a full segment, with
       lane 0 enabled. The figures are derived and must be measured.
     - Model test ``test_queued_responses_wait_again``; tunnel wait cases
       in ``test=stream_control`` of both ECO revisions: one response due
       after 154 and after 204 cycles, its header 178 and 223 cycles after it
       was taken, and nine responses, the ninth 375 cycles after it was taken
   * - E-2
     - The port check said that the first segment header starting on
       ``lane0_data`` in cycle *D* + 12 or later is the tunnel's. A grant
       decided in cycle *D* can start its header from *D* + 8. With stream
       0 sending CSI-2 short packets (8-byte segments), lane 0 asks again
       in cycle *D*, the forced tunnel header starts near *D* + 10, and
       stream 0's next segment, granted in *D* + 1, is the first header at
       *D* + 12 or later, so a correct revision fails the check.
     - serious
     - The check is that the tunnel's header starts no later than the first
       header that starts in cycle *D* + 12 or later, unless lane 1 took
       the tunnel first, and it applies only while the tunnel wins nothing
       on credit.
     - Every forced header in ``test=stream_control`` of both ECO revisions
       is held to the corrected check (headers seen at *D* + 17 to *D* + 24).
       The case itself is reached since commit 412efb4 by ``tunnel wait,
       lane 0 empty at D`` in ``test=stream_control`` of both ECO revisions:
       lane 0 off across the due edge and on again at *D* + 1 or *D* + 2,
       the forced header at *D* + 8, the next lane 0 header at *D* + 15, and
       the corrected check passes.
   * - E-3
     - The ingress table took the first case that applies. A long packet
       of WC = 100 that ends 8 bytes early and fails CRC-16 then takes the
       length row, so under ``DROP_CRC`` it is stored with only
       ``LENGTH_MISMATCH``, while the ECO 2 section and the model drop it
       and count both. In the base the same rule would set one flag where
       the RTL and the model set two.
     - serious
     - The first-case rule covers the drop rows only. The length and CRC
       rows are flags of a stored packet, taken together.
     - Model test ``test_other_counters_as_if_stored``;
       ``test=header_errors`` of ``packetizer_eco2``, a packet of WC = 100
       with 98 bytes and a failed CRC-16 dropped and counted in
       ``CRC_ERRORS`` and ``LENGTH_MISMATCH``; ``test=header_errors`` of the
       base, both flags on the lane
   * - E-4
     - Software cannot tell the revisions apart. ``ID`` read the same in
       all three and ECO 1 changes no register, so a driver cannot pick
       its I2C response time-out for the base or ``packetizer_eco1``, and
       the stated test for ``packetizer_eco2`` (write 1 to ``DROP_CRC``
       and read it back) turns dropping on as it probes.
     - minor
     - The low byte of ``ID`` gives the revision (0x01, 0x02, 0x03), up to
       two cells in each ECO's read-back of address 0x000.
     - ``ID`` read in ``test=registers``, ``test=core_reset`` and
       ``test=random``, expected by the testbench's revision;
       ``INGRESS_CONTROL`` bit 0 written and read in ``test=header_errors``
       and ``test=registers`` of each revision
   * - E-5
     - The interface page had no outcome for the tunnel due while video
       sources want lane 0, a meeting of requests on one resource, so
       lane 1's choice in that cycle could not be checked from it.
     - minor
     - A row in "Where requests meet" gives lane 0's forced grant, lane 1
       without the tunnel from stream 0, and lane 1 on credit when lane 0
       does not ask.
     - Model test ``test_lane1_searches_from_stream0``. Not checked at the
       ports (see below).
   * - E-6
     - The ECO 1 section of the specification said that a grant decided in
       cycle *D* or later starts its header in *D* + 8 or later, and the
       bench counts a tunnel header before *D* + 8 as granted on credit. With
       nothing queued on lane 0 a grant reaches the lane output register
       seven cycles after it is decided (the Pipeline table), so a forced
       grant in cycle *D* starts its header at *D* + 7. In a scratch copy of
       the bench whose ``LANE_ENABLE`` write landed at *D* it did (211 cycles
       after the response was taken), and the check counted it as on credit.
       A try so counted is tried again, and if every try were so counted the
       case would fail with no forced grant.
     - minor
     - The specification now gives *D* + 7 for a lane with nothing queued
       (commit 412efb4). The bench's rule stays, since from the ports a
       forced header at *D* + 7 cannot be told from a grant on credit
       decided at *D* - 1 with bytes queued; its comment says so.
     - Not covered: no committed case lands a forced grant in cycle *D*.
       The directed case of E-2 writes at *D* - 4, so its grant falls in
       *D* + 1 or *D* + 2.

The following cases were worked and held. ECO 1: a wait count of 3 in frame
cycle 50 with a tunnel grant in that cycle returns to 0, and without it the
tunnel is due from frame cycle 0; the counted edge is three edges before
frame byte 0 reaches ``lane0_data`` (payload, encoder and lane output
registers of the framer). Lane 1 cannot take the tunnel in the cycle of a
forced grant, because the tunnel has no next segment, and with lane 0 not
asking lane 1 may take it on credit and clear the count. An idle tunnel
never counts, and 2,000 random cycles match the base in the model. A
stream at weight 0 is passed over with its credit kept, the tunnel is not
charged so its -67 floor holds, and a lane 1 refill adds the tunnel's
quantum. The pointer moves to stream 0, which the RTL's empty mask after
the tunnel already gives. The forced grant is made only when lane 0 asks,
with the tunnel's usual booking, so the 11-cycle bound holds. A due tunnel
is not eligible for lane 0 only while a lane 1 tunnel segment is being
read, and that grant has cleared the count. ECO 2: a packet whose last word
is taken on the write's edge or later commits two or more edges later, when
the core copy is new; earlier packets may see either value, as stated. A
value changed in mid-packet is taken at the commit. A corrected header with
a failed CRC is dropped and counts in ``ECC_CORRECTED`` and ``CRC_ERRORS``,
and with ``DROP_CORRECTED`` set in ``DROP_ECC`` and ``ECC_CORRECTED``. With
the commit suppressed the stream's committed pointer and the bypass stay
off, so the next packet of the stream starts at the dropped one's first
word, while the dropped packet's last word still waits for a descriptor
entry. ``CRC_ERRORS`` keeps the base counter's timing, so it wraps from
0xFFFF to 0 and a clear in the cycle of a drop reads 1. The bit resets to
0, is restored after a ``cfg_rst_n`` reset alone and reloaded after a core
reset, and the base revision reads 0 and ignores writes. A 5-byte long
packet cannot pass the RTL's residue check (no byte brings 0xFFFF to 0), so
packets too short for a CRC are dropped in the RTL as in the model.

Bench cases that the ECO patches must carry:

.. list-table::
   :header-rows: 1

   * - Run
     - Case
   * - ``test=tunnel_wait``
     - one response into an idle queue with three streams busy at weight 4
       and the tunnel at 1, taken so that the next cycle is frame cycle 50
       and again frame cycle 0 (due after 154 and 204 cycles); the tunnel's
       header comes no later than the first header from *D* + 12, and the
       latency is recorded against 235 cycles
   * - ``test=tunnel_wait``
     - the same with CSI-2 short packets on stream 0, so that the tunnel's
       header starts before *D* + 12 (E-2)
   * - ``test=tunnel_wait``
     - nine responses in one frame; the ninth goes in a second forced
       segment, recorded against 459 cycles (E-1)
   * - ``test=tunnel_wait``
     - the tunnel granted on credit on lane 1 in frame cycle 50 with three
       frame ends counted; no forced grant follows within 154 cycles
   * - ``test=tunnel_wait``
     - both lanes asking in the forced cycle: lane 1 carries a stream
       segment chosen from stream 0, never the tunnel
   * - ``test=tunnel_wait``
     - tunnel due with ``CONTROL.LANE_ENABLE`` bit 0 clear: nothing forced,
       lane 1 carries the tunnel on credit
   * - ``test=tunnel_wait``
     - a stream at weight 0 still draining when the tunnel is forced
   * - ``test=workload``
     - with no bridge responses the ECO revisions give the base's lane words
   * - ``test=drop_crc``
     - ``DROP_CRC`` set: a failed packet gives no segment, ``CRC_ERRORS``
       rises and ``STREAMn_PACKETS`` does not, and the stream's next packet
       arrives intact with the next sequence number
   * - ``test=drop_crc``
     - a failed packet just before the bit is set, with nothing in flight
       at the write, is stored flagged; the bit set while a failed packet is
       being received drops it
   * - ``test=drop_crc``
     - a failed CRC with a length mismatch, with a corrected header, and with
       a corrected header under ``DROP_CORRECTED`` (E-3)
   * - ``test=drop_crc``
     - a dropped packet of 512 words against a full bank and a full
       descriptor queue: ``csi_ready`` as for a stored packet, no hang
   * - ``test=drop_crc``
     - a 4-byte long packet is dropped, short packets are kept
   * - ``test=drop_crc``
     - ``CRC_ERRORS`` at 0xFFFF wraps to 0 on a drop, and a clear in the
       cycle of a drop reads 1
   * - ``test=cfg_reset``, ``test=core_reset``
     - ``DROP_CRC`` reads 0 after each reset; set before a ``cfg_rst_n``
       reset alone it keeps dropping and reads back 1
   * - ``test=registers``
     - ``ID`` reads 0x504B0001, 0x504B0002 and 0x504B0003 by revision, and
       bit 0 of ``INGRESS_CONTROL`` reads 0 and ignores writes in the base
       and ``packetizer_eco1`` (E-4)

The sign-off bench keeps its twelve runs, so the patches carry the
``test=tunnel_wait`` cases at the end of ``test=stream_control`` and the
``test=drop_crc`` cases at the end of ``test=header_errors``. Results and
the runs that gave them are in the notes of the ECO patches. The cases
differ from the list above as follows:

- At stream weights of 4 no forced grant can arise. A refill comes about
  every three segments (some 25 cycles) and adds 16 to a waiting tunnel's
  credit, so even a credit of -67 is positive after five refills, long
  before 154 cycles. The cases therefore run with the streams at weight 255
  and the tunnel's credit first taken to zero or below by a segment of eight
  responses.
- The forced header before *D* + 12 (E-2) was not reached by traffic. A
  lane asks once a new header can just leave within 11 cycles of the grant,
  so behind 64-byte segments a forced header starts at *D* + 12 or later,
  and in six tries it started at *D* + 17 to *D* + 22. With short packets
  alone on stream 0 the tunnel is often the only source ready, the refill
  that follows lifts its credit, and it wins on credit before it is due.
  Since commit 412efb4 a directed case reaches it by turning lane 0 off
  across the due edge (E-2).
- A due tunnel granted on credit on lane 1 (lane 0 off) is followed by a
  response that must wait its own four frames, which checks that lane 1's
  grant ends the wait. The review's case of that grant in frame cycle 50
  with three frame ends counted, and lane 1's choice in the cycle of a
  forced grant (E-5), are not checked. The ports show when a header leaves
  but not the cycle in which its grant was decided, so these rest on the
  model's unit tests.
- The comparison of lane words with the base is not a bench check, because
  ``test=workload`` has bridge responses and the two simulators take
  different paths through it. With an idle tunnel, the grant order check of
  ``test=lanes``, which replays the base's deficit round robin for every
  grant, passes on both ECO revisions, and ``test=workload`` gives the
  base's figures. Outside the bench, the base testbench was run on the base
  RTL and on both ECO revisions in Verilator with a checksum of every lane
  word. The words were the same in ``test=bc_reset``, ``header_errors``,
  ``stream_control``, ``back_channel`` and ``resync``, and differed in
  ``test=workload`` and ``test=lanes``. Both of these let bridge responses
  wait while the lanes are off, so the tunnel is likely due when the lanes
  return, which was not traced. The five runs that read ``ID`` stop on its
  new value and gave no checksum.
- The wrap of ``CRC_ERRORS`` on a drop and a clear in the cycle of a drop
  are not carried. The counter and its clear are the base's.

Faults found in releases 1.6 and 1.7
------------------------------------

Rows K-1 to K-4 are faults found in release 1.6 after its sign-off, in the
base and both ECO revisions alike, since the ECO patches do not touch the
lines involved. K-2 to K-4 are of the class of R2-5, where it held only for
the ``cfg_clk`` registers' own edge. K-5 was found in release 1.7, whose
change to the reset synchronizers caused it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K-1
     - With one lane enabled and a 66-byte RAW12 packet followed by eight
       one-word short packets, repeated, lane 0 books nine short segments
       within eleven cycles. The grant-to-lane check kept eight grants
       until the fourth byte of each header, so it stopped the run with
       "more than 8 grants wait for their headers", although every header
       left within 11 cycles.
     - serious (the check, not the design)
     - A grant leaves the record when its header's first byte leaves, and
       the record holds 12, one more than the 11-cycle limit, which no
       legal traffic can fill.
     - ``test=lanes``, case ``one_lane_short_segments`` (lane 0 only, then
       lane 1 only), which failed with the old record
   * - K-2
     - ``cfg_rst_n`` falling a few hundred picoseconds before the
       ``cfg_clk`` edge of an AXI write reached the registers' synchronous
       reset inside that edge's setup window, so ``update_event`` could take
       the write while ``DROP_CRC`` took its reset value. The core copy then
       loaded 0, the restore wrote it back, and packets that fail CRC-16 were
       forwarded.
     - serious
     - Every reset synchronizer asserts as well as releases on an edge of
       its own clock, so the registers and events change together on one
       edge, which the core samples in time.
     - ``make check-reset-crossings``, which lists every register, SRAM
       input and clock-gate enable fed from flops that a reset clears
       between the sink's clock edges and failed with 852 findings on
       release 1.6
   * - K-3
     - ``bc_rst_n`` falling just before the ``bc_clk`` edge on which a frame
       completes cleared the receiver's fill count between edges. The
       write pointer's bit and slot *i*'s clock gate could resolve
       differently, so the pointer could pass an entry that kept the
       command of eight writes before, and the read side could offer it.
     - serious
     - As K-2: the receiver's reset asserts on a ``bc_clk`` edge, so a frame
       on that edge is written whole or not at all.
     - ``make check-reset-crossings``
   * - K-4
     - ``core_rst_n`` cleared the core copy, ``config_valid`` and the
       counters between edges while ``cfg_clk`` registers loaded from them:
       the restore after a ``cfg_rst_n`` reset alone and the AXI read data.
       Registers, SRAM inputs and clock gates of the core without a reset
       of their own (queue entries, read addresses) also loaded from flops
       the core reset cleared.
     - minor
     - As K-2.
     - ``make check-reset-crossings``
   * - K-5
     - A core reset while ``bc_clk`` is stopped (the CDR has no clock before
       lock) never reached the command FIFO's write side, whose reset
       synchronizer samples ``core_rst_n`` on ``bc_clk`` edges. The read
       side restarted at zero behind the old write pointer and offered
       commands that the bridge had already taken, and the headers and
       both back-channel counters kept the old or power-up counts.
     - serious
     - Each core reset toggles a request flop that keeps its value through
       the reset. The write side and the receiver are cleared when the
       toggle arrives in ``bc_clk``, and the read side reads and counts
       nothing until the acknowledge has come back. The same cause, a
       register set cleared by a reset while its clock may be stopped,
       occurs nowhere else, since every other reset must be held with its
       own clock running.
     - ``test=bc_reset``, the cases of a core reset with ``bc_clk`` stopped,
       with and without ``bc_rst_n``, and of ``bc_clk`` idle from power-up,
       which failed before the mend (run record 35)

The four-state reset check then stopped on assertions whose
``disable iff (!rst_n)`` does not disable them while the reset is unknown,
which it now is until the second clock edge after power-up. They use
``rst_n !== 1'b1``, and ``make check-reset`` passes.

Not checked: the Murphi model of the command FIFO still lets the receiver
write only while ``bc_rst_n`` is high, while the receiver now writes for up
to two ``bc_clk`` edges after the port falls. Such a command is flushed, or
offered whole if the read side sees it before its flush starts, which the
specification allows for a read during the synchronizer's delay. The model
was not changed or run for this.

First synthesis of the full RTL, and STREAMS
============================================

Synthesis of the RTL at commit 0042f64 (all fifteen files of the design),
at 12.5 ns on the slow corner with the registers kept by name, then the same
script at STREAMS = 3 and 5 (``make counts``). The counts include the SRAM
macros, tie cells and the 196 clock gates of the RTL. Standard-cell area is
the total less 284,538 um2 for each SRAM.

.. list-table::
   :header-rows: 1

   * - STREAMS
     - Cells
     - Registers
     - Standard-cell area (um2)
     - Synthesis estimate at 12.5 ns
   * - 3
     - 41,129
     - 8,991
     - 416,418
     - met, 0.22 ns to spare
   * - 4
     - 46,641
     - 10,653
     - 480,453
     - met, 0.19 ns to spare
   * - 5
     - 54,072
     - 12,315
     - 557,786
     - missed by 0.61 ns

A stream adds 5,500 cells and 1,660 registers from 3 to 4, and 7,400 cells
from 4 to 5, where the scheduler, the stream mux and the read side widen and
the clock is no longer met. The planned size is about 33,000 cells, so every
value lies above it and STREAMS = 3 comes nearest; the specification builds 4,
which is 41% over the plan and inside the locked ceiling of 66,000 cells.

At STREAMS = 4 synthesis's estimate of the layout puts its worst path in the
scheduler's credit update, from ``u_frame_scheduler.credit[0]`` to
``u_frame_scheduler.credit_positive[0]``, with 0.234 ns to spare through a
row of eight full adders (log excerpts of the tool layer, section
"Record 04").

Scan will swap all 10,653 flops, which the floorplan counts as 66,720 um2 more
from the Liberty areas of the scan twins, for 549,381 um2 in all.

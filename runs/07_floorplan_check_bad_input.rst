Floorplan check on a broken layout
==================================

The floorplan check must fail where the layout misses a target. It was run
on a copy of the stitched DEF of the STREAMS = 3 layout (flow at commit
c1cc497) in which two lines were changed by hand: the west SRAM of bank 0 was
turned to FS (mirrored about x) and the pin ``csi_data[0]`` was moved off the
west edge to the top of the die.

.. code-block:: text

   DEF=../bad/packetizer_bad.def SCAN_STITCHED=1 START_DEF=build/packetizer/scan/packetizer.def \
     openroad -no_splash -exit checks/floorplan_check.tcl        -> exit 1

   FAIL orientation            all R0; not: g_stream\[0\].u_stream_buffer.u_sram_low.u_macro
   FAIL pins                   1 off their edge, such as {csi_data[0] (inside, not west)}
   2 checks failed

The same check on the unchanged DEF passes every item, with eight chains of
1,124 and 1,125 flops. The moved pin is reported as inside rather than north,
because its shape stops 0.15 um short of the die edge; either way it fails.

Earlier runs of the check failed for the check's own faults, which are mended:
it counted eight SRAMs after the design went to three streams, and it lost
chain 0 at its lockup latches, because it followed a functional buffer on a
flop's output before the lockup latch.

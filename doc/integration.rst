Integration notes
=================

The packetizer is delivered as a hard block for flat placement in the chip,
with its CSI-2 pins on the west edge, its lane and back-channel pins on the
east edge, and its register, bridge, reset and test pins on the south edge.
The north edge has no pins. Ports, registers and formats are in
:doc:`interface` and :doc:`plan`.

Views
-----

``make views`` builds the hand-off views from a clean checkout, and
``make signoff`` builds them and runs the whole sign-off.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the block with its cells and SRAM macros merged, pins on the kit's
       pin datatype and on the drawing datatype
   * - LEF
     - the block's abstract, with its met4 power straps as pins
   * - Liberty
     - one timing view for each corner (ss_100C_1v60, tt_025C_1v80,
       ff_n40C_1v95), each written in a session of its own
   * - Verilog
     - the final netlist with scan
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - the constraints of both modes, ``func`` and ``shift``

Timing through the SRAMs rests on the kit's typical view, derated by 10% at
every corner, so every figure that depends on it is an estimate.

Clocks
------

``cfg_clk`` must be ``core_clk`` divided by two, with its rising edges on
every second rising edge of ``core_clk`` at the block's pins. The block times
paths between the two as synchronous with a 12.5 ns budget, so the chip must
balance the two clocks at the pins within the uncertainty of the block's
constraints. ``bc_clk`` comes from the back-channel CDR together with its
data and is asynchronous to both. Its inputs are timed from the ``bc_clk``
pin, not from the block's tree.

Resets
------

Each reset must be held low for at least four cycles of its clock with the
clock running. The three resets may be applied and released in any order:
the block waits for the configuration side before it loads its core settings
and accepts traffic. A reset of one domain alone leaves the others running
as the specification states.

Power
-----

The block's power pins are its met4 straps (``VPWR`` and ``VGND``). The chip's
met5 mesh must cross them and drop its vias on them. The block's share of the
static IR-drop budget is 2% of the supply, from the met5 crossings to its
cells, so the chip's mesh above it must stay within the other 1%. The
analysis takes 4 mW for each SRAM macro.

Test
----

In ``shift`` mode ``scan_en`` and ``test_mode`` are high and all three clocks
run at 25 MHz. Eight chains run from ``scan_in[n]`` to ``scan_out[n]``. With
``test_mode`` high the reset synchronizers pass their reset ports straight
through. In ``func`` both test inputs must be low, and ``scan_out`` carries no
meaning.

The far end
-----------

The link partner must merge the two lanes by source and sequence number, and
keep its own credit for back-channel commands from the read and write counts
in every frame header (at most eight commands sent and not yet read).

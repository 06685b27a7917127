The flow's own checks on bad input
==================================

The placement stage must stop on a constraint that names nothing, an
unconstrained endpoint, an illegal macro or a supply pin on no net. Each was
seen to stop it, on the STREAMS = 3 layout of record 08 unless said. The
tools' lines are in the tool layer's log excerpts, section "Record 09".

.. list-table::
   :header-rows: 1

   * - Bad input
     - How it was made
     - Where the flow stopped
   * - a constraint that names nothing
     - a copy of the func SDC with ``bc_rx_enable`` added to the back-channel inputs
     - ``place.tcl, 18 ... names objects that the design lacks``, quoting the timer's warning that port ``bc_rx_enable`` was not found
   * - an illegal macro
     - the east SRAM of bank 0 turned to MX in the scan stage's database
     - the legalizer's check, which found the turned macro outside the die, before the macro check itself
   * - an unconstrained endpoint
     - the RTL of commit 0042f64, where ``bc_rst_n`` feeds a core_clk synchronizer
     - ``constraints leave gaps: ... u_back_channel.u_bc_reset_sync.stage1$_DFF_PP0_/D``
   * - a supply pin cut off from the grid
     - the first power grid (record 01)
     - the grid's connectivity check on VPWR

The third case was a fault of the check rather than of the constraints: the
synchronizer's data pin is bounded by the set_max_delay on the reset ports,
which the timer's list of unconstrained endpoints does not count. The check
now fails only on a listed endpoint that no timed path reaches. Synthesis has
its own test for constraints that name nothing, a search of its log for the
warning on an SDC file. The search was tried on the log of a scratch
synthesis with a bad constraint; the make rule around it was not run on one.

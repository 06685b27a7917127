Packetizer interface
====================

This page gives what is seen at the block's ports and registers, with reset
values and the outcome wherever two requests meet on one register or
resource. The formats on the lanes and the back channel are in
:doc:`plan`.


Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Value in reset
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - east
     -
     - 80 MHz core clock
   * - ``cfg_clk``
     - in
     - 1
     -
     - south
     -
     - 40 MHz register clock, ``core_clk`` divided by two
   * - ``bc_clk``
     - in
     - 1
     -
     - east
     -
     - 46.875 MHz back-channel clock from the CDR
   * - ``core_rst_n``, ``cfg_rst_n``, ``bc_rst_n``
     - in
     - 1
     -
     - south
     -
     - active-low resets of the three domains
   * - ``scan_en``
     - in
     - 1
     -
     - south
     -
     - scan shift enable; low in ``func``
   * - ``test_mode``
     - in
     - 1
     -
     - south
     -
     - reset bypass for scan; low in ``func``
   * - ``scan_in``
     - in
     - 8
     - all (shift)
     - south
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - all (shift)
     - south
     -
     - scan chain outputs; no meaning in ``func``
   * - ``csi_data``
     - in
     - 64
     - core
     - west
     -
     - packet bytes, byte *k* on bits 8k+7 to 8k
   * - ``csi_keep``
     - in
     - 8
     - core
     - west
     -
     - valid bytes of the last word
   * - ``csi_last``
     - in
     - 1
     - core
     - west
     -
     - last word of a packet
   * - ``csi_valid``
     - in
     - 1
     - core
     - west
     -
     - word offered
   * - ``csi_ready``
     - out
     - 1
     - core
     - west
     - 0
     - word accepted when high with ``csi_valid``
   * - ``lane0_data``, ``lane1_data``
     - out
     - 40
     - core
     - east
     - 0
     - lane words, byte *k* on bits 8k+7 to 8k
   * - ``bc_rx_data``
     - in
     - 4
     - bc
     - east
     -
     - back-channel nibble
   * - ``bc_rx_valid``
     - in
     - 1
     - bc
     - east
     -
     - nibble valid
   * - ``axi_awaddr``, ``axi_awvalid``, ``axi_awready``
     - in, in, out
     - 12, 1, 1
     - cfg
     - south
     - ready 0
     - write address channel
   * - ``axi_wdata``, ``axi_wstrb``, ``axi_wvalid``, ``axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - cfg
     - south
     - ready 0
     - write data channel
   * - ``axi_bresp``, ``axi_bvalid``, ``axi_bready``
     - out, out, in
     - 2, 1, 1
     - cfg
     - south
     - valid 0
     - write response channel
   * - ``axi_araddr``, ``axi_arvalid``, ``axi_arready``
     - in, in, out
     - 12, 1, 1
     - cfg
     - south
     - ready 0
     - read address channel
   * - ``axi_rdata``, ``axi_rresp``, ``axi_rvalid``, ``axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - cfg
     - south
     - valid 0
     - read data channel
   * - ``tun_cmd_valid``, ``tun_cmd_data``, ``tun_cmd_ready``
     - out, out, in
     - 1, 32, 1
     - core
     - south
     - valid 0
     - commands to the bridge
   * - ``tun_rsp_valid``, ``tun_rsp_data``, ``tun_rsp_ready``
     - in, in, out
     - 1, 32, 1
     - core
     - south
     - ready 0
     - responses from the bridge

Every handshake is valid/ready: a transfer happens on a rising edge of the
port's clock where both are high. An offered ``tun_cmd`` word, an
``axi_bvalid`` response and an ``axi_rvalid`` response stay unchanged until
they are taken. ``csi_ready``, ``tun_rsp_ready`` and the AXI ready outputs are
low while the logic behind them is in reset, and the outputs named valid are
low too, except for an offered ``tun_cmd`` word during a ``bc_rst_n`` reset
alone.


AXI4-Lite slave
---------------

The slave has 12-bit byte addresses and 32-bit data, with no ``PROT``
signals. Only aligned 32-bit accesses are defined; address bits 1:0 are
ignored. It takes one write and one read at a time. A write address and its
data may arrive in either order or together, and the write happens on the
edge where the second of them is taken. ``axi_bvalid`` rises on the edge
after the write's edge, and a read raises ``axi_rvalid`` on the edge after
its address is taken, so either response can be taken two edges after its
handshake at the earliest.
A read and a write that are taken on the same edge are independent, and if
they name the same register the read returns the value from before the
write.

``axi_wstrb`` selects the bytes written in configuration registers. A write
to a status counter clears it whatever ``axi_wstrb`` holds, 0 included.

An address that is not in the table below reads as zero with response
SLVERR (2'b10), and a write to it changes nothing and is answered with
SLVERR. Every other access is answered with OKAY (2'b00).


Registers
---------

The table is for ``STREAMS`` = 3, the implemented value. Bits and counters of
streams that are not built read zero, and their counter addresses are
unmapped. The reset value of ``VC_MAP`` sends virtual channel 3 to stream 3.
With three streams that stream is not built, so the channel's packets are
dropped as stream off until software maps it. With ``STREAMS`` of 4 or 5,
``CONTROL``, ``WEIGHT_A`` and ``WEIGHT_B`` reset to 0x0000130F, 0x04040404
and 0x00000400 (the table's values are these masked to three streams), so
stream 3 is on at reset and takes virtual channel 3, and stream 4 is off.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x504B0001
     - 31:8 block identifier 0x504B00, 7:0 revision (0x01 ``packetizer``,
       0x02 ``packetizer_eco1``, 0x03 ``packetizer_eco2``). The reset
       column gives the base revision's value.
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x00001307
     - 4:0 stream enable (one bit a stream), 9:8 lane enable, 12 scrambler
       enable; other bits reserved (read 0)
   * - 0x008
     - ``VC_MAP``
     - RW
     - 0x00000688
     - stream of virtual channel *v* in bits 3v+2 to 3v; 31:12 reserved
   * - 0x00C
     - ``WEIGHT_A``
     - RW
     - 0x00040404
     - weight of stream *k* (0 to 3) in bits 8k+7 to 8k; 0 switches the
       stream off
   * - 0x010
     - ``WEIGHT_B``
     - RW
     - 0x00000400
     - 7:0 weight of stream 4 (when built), 15:8 weight of the control
       tunnel; 31:16 reserved
   * - 0x014
     - ``INGRESS_CONTROL``
     - RW
     - 0x00000000
     - 0 ``DROP_CRC``, reserved in the base and ECO 1 revisions (reads 0,
       writes ignored), and in the ECO 2 revision drop packets that fail
       CRC-16 (see `Revisions`_);
       1 ``DROP_CORRECTED``, drop packets whose header ECC was corrected;
       31:2 reserved
   * - 0x100 to 0x110
     - ``STREAM0_PACKETS`` to ``STREAM4_PACKETS`` (0x100 to 0x108 built)
     - RO, write clears
     - 0
     - packets committed to each stream
   * - 0x120
     - ``DROP_ECC``
     - RO, write clears
     - 0
     - packets dropped for their header ECC
   * - 0x124
     - ``DROP_OVERSIZE``
     - RO, write clears
     - 0
     - packets dropped for their size
   * - 0x128
     - ``DROP_STREAM_OFF``
     - RO, write clears
     - 0
     - packets dropped because their stream is off
   * - 0x12C
     - ``CRC_ERRORS``
     - RO, write clears
     - 0
     - packets stored with a failed CRC-16, and in the ECO 2 revision also
       those dropped under ``DROP_CRC``
   * - 0x130
     - ``ECC_CORRECTED``
     - RO, write clears
     - 0
     - headers with a corrected ECC error
   * - 0x134
     - ``LENGTH_MISMATCH``
     - RO, write clears
     - 0
     - packets whose length disagreed with their word count
   * - 0x138
     - ``BC_CRC_ERRORS``
     - RO
     - 0
     - back-channel frames with a bad CRC
   * - 0x13C
     - ``BC_COMMAND_DROPS``
     - RO
     - 0
     - back-channel commands dropped because the FIFO was full
   * - 0x140
     - ``TUNNEL_RESERVED_DROPS``
     - RO, write clears
     - 0
     - commands of the reserved type
   * - 0x144
     - ``LANE0_SEGMENTS``
     - RO, write clears
     - 0
     - segments granted on lane 0
   * - 0x148
     - ``LANE1_SEGMENTS``
     - RO, write clears
     - 0
     - segments granted on lane 1

The counters are 16 bits in bits 15:0 and read zero above. They wrap.
``BC_CRC_ERRORS`` and ``BC_COMMAND_DROPS`` are cleared by ``core_rst_n`` only;
writes to them are ignored with an OKAY response.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI write clears a counter
     - the clear acts on the first ``core_clk`` edge after the write's
       ``cfg_clk`` edge; an event in that same ``core_clk`` cycle is counted
       after the clear (the counter reads 1); an event counted on the
       write's own edge is cleared with the rest, so a read on that edge
       followed by the clear can miss one event
   * - two events for one counter in the same cycle
     - cannot happen; each counter has at most one event per cycle
   * - AXI read and write of one register on the same edge
     - the read returns the old value
   * - AXI write to a configuration register
     - its core copy changes once, one or two ``core_clk`` cycles after the
       write's edge; traffic in flight continues, and the next decision
       uses the new value. The ingress takes a stream's on state (enable
       bit and weight) and ``DROP_CORRECTED`` one cycle later again, two
       or three cycles after the write's edge
   * - ``WEIGHT_A``, ``WEIGHT_B`` or ``CONTROL`` switches a stream off while its packet is
       being received
     - that packet is dropped and counted in ``DROP_STREAM_OFF``; committed
       packets of the stream are still sent. Receiving ends when the ingress
       takes the packet's last word (a short packet's first word) out of its
       input buffers, which back pressure can delay past that word's transfer
       on ``csi_*``, so a packet whose last word was transferred before the
       write can still be dropped.
   * - ``VC_MAP`` changes while a packet is being received
     - the packet stays in the stream chosen at its header
   * - ``DROP_CRC`` changes while a packet is being received (ECO 2
       revision)
     - the packet is dropped or stored by the value at its commit, one cycle
       after its last word is taken. A packet whose last word is transferred
       on the write's edge or later sees the new value.
   * - descriptor commit and scheduler read of the same queue in one cycle
     - the scheduler sees the new descriptor in the next cycle
   * - both lanes want the same stream in one cycle
     - lane 0 is decided first; lane 1 may take the stream's next segment
       if its data is there, else another source
   * - the tunnel is due (ECO revisions) while video sources want lane 0
     - lane 0 takes the tunnel's segment whatever the credits say, and lane
       1 decides in the same cycle without the tunnel, searching from
       stream 0; with lane 0 not asking, lane 1 decides on credit and may
       take the tunnel
   * - command FIFO full when a good back-channel frame ends
     - the command is dropped whole and counted
   * - ``tun_rsp_valid`` while the response queue is full
     - not taken; ``tun_rsp_ready`` is low


Revisions
---------

The block is delivered in three revisions with the same ports, pins and
register map, told apart by the low byte of ``ID``. What the ECO
revisions change is specified in :doc:`plan`, section "ECO revisions".

.. list-table::
   :header-rows: 1

   * - Revision
     - ECOs
     - Seen at the ports and registers
   * - ``packetizer``
     - none
     - as this page says for the base
   * - ``packetizer_eco1``
     - ECO 1
     - a tunnel that has waited four frames takes lane 0's next grant
       whatever the credits say, so its segment header can come earlier on
       ``lane0_data`` than in the base. ``ID`` reads 0x504B0002, and no
       other register changes.
   * - ``packetizer_eco2``
     - ECO 1 and ECO 2
     - as ``packetizer_eco1``, ``ID`` reads 0x504B0003, and
       ``INGRESS_CONTROL.DROP_CRC`` (bit 0) is a read-write bit

In ``packetizer_eco2``, ``INGRESS_CONTROL.DROP_CRC`` resets to 0, and a
write with strobe 0 set loads it. While it is set, a long packet that fails
CRC-16 is dropped at its commit in place of being stored with the CRC flag.
It is received as a stored packet up to its last word (``csi_ready``
behaves the same), it never reaches a lane, and it is counted in
``CRC_ERRORS``, in ``LENGTH_MISMATCH`` and ``ECC_CORRECTED`` where its flags
say so, and not in ``STREAMn_PACKETS``.

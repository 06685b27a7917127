Video link packetizer: specification
=====================================

The packetizer sits between the CSI-2 receiver controller and the link PHY of
a camera-side serializer. It takes CSI-2 packets on a 64-bit stream, checks
them, and keeps them per virtual channel in one SRAM bank for each video
stream (three banks of two macros in this block). A scheduler
hands out segment slots on two 40-bit lanes, and each lane is framed,
scrambled and Reed-Solomon encoded on its way to the PHY. A back channel from
the PHY carries I2C and GPIO commands for the chip's bridge, and the bridge's
responses travel back inside the forward frames. Configuration and status
registers sit behind an AXI4-Lite port.

This page is the specification that the RTL, the reference model in
``model/`` and the testbench are written from. Ports and registers are listed
in :doc:`interface`. The review findings and the test that covers each are in
:doc:`design_review`.

The block is implemented flat as one level, ``packetizer``, in sky130hd. Its
parameter ``STREAMS`` sets the number of video streams (3 to 5), and with it
the number of SRAM macros (two a stream). It was set from the first
synthesis to the count nearest the planned 33,000 cells: 41,129 cells with
3 streams, 46,641 with 4 and 54,072 with 5, so the block is built with 3
streams and six SRAM macros.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Use
   * - ``core_clk``
     - 80 MHz (12.5 ns)
     - PHY PLL
     - ingress, banks, scheduler, framers, encoders, tunnel, status counters
   * - ``cfg_clk``
     - 40 MHz (25 ns)
     - ``core_clk`` divided by two outside the block
     - AXI4-Lite slave and configuration registers
   * - ``bc_clk``
     - 46.875 MHz (21.333 ns)
     - back-channel CDR
     - back-channel receiver and the write side of the command FIFO

Every rising edge of ``cfg_clk`` coincides with a rising edge of ``core_clk``
at the block pins. Paths between the two domains are therefore timed as
synchronous with a 12.5 ns budget and have no synchronizer. ``bc_clk`` is
asynchronous to both, and everything that crosses to or from it goes through
a two-stage synchronizer or a Gray-coded pointer.

Inside the block each clock has a tree of its own, built at the slow corner
with 2% of the period as the skew bound. The ``cfg_clk`` tree drives about
110 registers and the ``core_clk`` tree about 8,600, so the ``cfg_clk`` tree
is delayed at its root by clock buffers until the two trees' mean arrivals
agree within a buffer's delay. The paths between the two domains then get
their 12.5 ns less only the skew within each tree.

Two skews are set on purpose. Each stream buffer's ``head_ready`` and
``next_ready`` registers end the block's longest logic (about 40 cells from
the head and next pointers), and a delay buffer of about 0.3 ns at the slow
corner on each of their six clock pins lets them capture later. The paths
that these registers start keep over 1 ns (run record 23). The tunnel's two
``segment_ready`` registers get a delay for the paths from the tunnel's
response inputs, whose budget counts from a later register of the tunnel;
it is put in on the routed layout (run record 24). As port registers they
must stay within 0.5 ns of the mean clock arrival, so the sign-off repair
stage gives them the clock cell with the longest delay that keeps them
within 0.45 ns and their clock slew within the tree's aim: a ``clkbuf_4``
on run 31, 0.384 ns from the mean at the sign-off. The same stage adds one
clock cell more at a register that its sizing leaves short of setup, where
the paths that the register starts allow it: a ``clkbuf_2`` at two of the
``head_ready`` registers on run 31 (run record 36).

Each SRAM's clock pin hangs on a clock buffer beside the macro, fed from the
register leaf nearest the pin. Where that leaf's driver stands more than
200 um from the SRAM's buffer, the buffer is fed from a copy of the leaf
driver on the same parent net instead, so the SRAM keeps the registers'
number of stages and the leaf keeps only its nearby sinks (two SRAMs in run
26).

Each clock has an active-low reset port (``core_rst_n``, ``cfg_rst_n``,
``bc_rst_n``). Each port is sampled by a reset synchronizer in its own
clock, and the reset is asserted and released on the second rising edge of
that clock after the port changes. A domain's flops are therefore cleared
only on its clock edges, and logic of another domain that reads them never
sees a value change between edges. A reset must be held low for at least
four cycles of its clock with the clock running.

There are two modes. In ``func`` every clock runs at its rate and
``scan_en`` and ``test_mode`` are low. In ``shift`` both are high and all
three clocks run at 25 MHz (40 ns) to shift the eight scan chains.


Ingress
-------

Input stream
~~~~~~~~~~~~

The receiver controller offers one 64-bit word per cycle on ``csi_data`` with
``csi_valid``. A word is transferred on a ``core_clk`` edge where
``csi_valid`` and ``csi_ready`` are both high. Byte *k* of a word is
``csi_data[8k+7:8k]``, and byte 0 comes first in the packet's byte order.
``csi_last`` marks the last word of a packet, and on that word ``csi_keep``
gives the valid bytes (a run of ones from bit 0). On other words
``csi_keep`` is ignored and all eight bytes are valid. The packet's length
is taken from ``csi_last`` and ``csi_keep`` only, never from its header.

``csi_ready`` comes straight from a register. Words enter a two-word skid
buffer, so a word taken while ``csi_ready`` was high always has a place,
even when it turns out to belong to a stream whose bank is full.
``csi_ready`` falls once the skid buffer holds a word that cannot move on,
which can happen in the middle of a packet, and the receiver then holds its
word until ``csi_ready`` rises again.

A packet is a CSI-2 packet as a byte stream, packed without gaps:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 0
     - data identifier, ``{VC[1:0], DT[5:0]}``
   * - 1, 2
     - word count (WC), low byte first
   * - 3
     - header ECC, bits 5:0 (bits 7:6 are zero)
   * - 4 to WC + 3
     - payload (long packets only)
   * - WC + 4, WC + 5
     - payload CRC-16, low byte first (long packets only)

A data type below 0x10 is a short packet, whose word count field carries the
short-packet data and which has no payload or CRC. Its length is four bytes,
and only the first word is stored. Any further bytes are discarded and the
packet is flagged as a length mismatch. Every other data type is a long
packet of WC + 6 bytes.

Header ECC
~~~~~~~~~~

The ECC is the CSI-2 header code (MIPI CSI-2 specification, section Error
Correction Code) over the 24 header bits D[23:0], with D[7:0] the data
identifier and D[23:8] the word count. Each data bit enters the parity bits
given by its syndrome:

.. list-table::
   :header-rows: 1

   * - Bits
     - Syndromes
   * - D0 to D7
     - 0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15, 0x16, 0x19
   * - D8 to D15
     - 0x1A, 0x1C, 0x23, 0x25, 0x26, 0x29, 0x2A, 0x2C
   * - D16 to D23
     - 0x31, 0x32, 0x34, 0x38, 0x1F, 0x2F, 0x37, 0x3B

The received syndrome is the computed parity XOR the received ECC bits 5:0.
Received ECC bits 7:6 are ignored. Zero means no error. A syndrome equal to
one data bit's entry is corrected
by flipping that bit, and a syndrome with a single bit set is an error in the
ECC byte alone. Both count as corrected. Every other syndrome is
uncorrectable. A stored header carries the corrected data identifier and word
count and a recomputed ECC byte, so the far end always receives a consistent
header.

Payload CRC
~~~~~~~~~~~

The CRC is the CSI-2 payload checksum (MIPI CSI-2 specification, section
Checksum Generation): polynomial x^16 + x^12 + x^5 + 1, register preset to
0xFFFF, bytes taken least significant bit first, no final inversion. It
covers the bytes from byte 4 up to the third-last byte of the packet as
received, and the last two bytes are the received CRC. A long packet of
fewer than six bytes fails the check. The specification's
example payload FF 00 00 02 B9 DC F3 72 BB D4 B8 5A C8 75 C2 7C 81 F8 05 DF
FF 00 00 01 gives 0x00F0, which the model's own test checks.

Streams and what is dropped
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The virtual channel selects a stream through the ``VC_MAP`` register. A
stream is on when its bit in ``CONTROL`` is set and its weight is not zero,
and a stream number that is not built counts as off. Bytes 0 to 3 of a
packet's first word are always taken as its header, whatever ``csi_keep``
says. A packet of fewer than four bytes (``csi_last`` on its first word, with
one to three bytes in ``csi_keep``) therefore goes through the table like any
other, and if it is stored, its four corrected header bytes are stored and
sent with its flags. The ingress decides at the header word and, for some
cases, later in the packet. At the header, and again at every later word of
a long packet, the first drop case of the table that applies is taken. A
short packet is decided at its header alone, where the WC limit does not
apply to it, so its further words are discarded with the mismatch flag
whatever the configuration does meanwhile. The last two rows are flags of a
stored packet rather than outcomes, and a packet that has both gets both
flags and both counts:

.. list-table::
   :header-rows: 1

   * - Case
     - Decided at
     - Outcome
     - Counter
   * - header ECC uncorrectable
     - header
     - consumed up to ``csi_last``, nothing stored
     - ``DROP_ECC``
   * - header corrected while ``INGRESS_CONTROL.DROP_CORRECTED`` is set
     - header
     - consumed up to ``csi_last``, nothing stored
     - ``DROP_ECC`` and ``ECC_CORRECTED``
   * - stream off
     - header
     - consumed up to ``csi_last``, nothing stored
     - ``DROP_STREAM_OFF``
   * - WC above 4,088 (the limit of the plan; 4,094 bytes fit in 512 words)
     - header
     - consumed up to ``csi_last``, nothing stored
     - ``DROP_OVERSIZE``
   * - more words arrive than WC + 6 bytes need
     - that word
     - words stored so far released, rest consumed up to ``csi_last``
     - ``DROP_OVERSIZE``
   * - stream off when a later word of its packet is taken
     - that word
     - words stored so far released, rest consumed up to ``csi_last``
     - ``DROP_STREAM_OFF``
   * - length from ``csi_last`` differs from WC + 6 without needing more
       words, or a short packet is not exactly four bytes
     - ``csi_last``
     - stored, mismatch flag set
     - ``LENGTH_MISMATCH``
   * - CRC-16 fails
     - ``csi_last``
     - stored, CRC flag set
     - ``CRC_ERRORS``

In the ECO 2 revision, ``INGRESS_CONTROL.DROP_CRC`` turns the last row into a
drop (see `ECO 2: dropping packets that fail CRC-16`_ below).

Every corrected header is counted in ``ECC_CORRECTED``, also when its
packet is then dropped, and a stored packet with a corrected header carries
the flag.
A packet that is stored is counted in ``STREAMn_PACKETS`` at its commit.

Releasing stored words means that the write pointer returns to the packet's
first word. Nothing past the last commit is ever read, so a released packet
leaves no hole in the bank.

After a core reset the ingress discards every word up to and including the
first word with ``csi_last``, because it cannot know where the receiver was
in its packet. The first packet offered after a core reset is therefore
always lost, and it is not counted.

Banks and admission
~~~~~~~~~~~~~~~~~~~

Each stream has a bank of two ``sram_512x32`` wrappers side by side (low 32
bits in the west macro) that holds 512 words of 64 bits, used as a ring.
Packets are stored as received, one packet after the other with no gap, each
starting on a new word. A long packet of WC + 6 bytes takes
ceil((WC + 6) / 8) words, so a 1,920-pixel RAW12 line (WC = 2,880) takes 361
words, and the largest packet stored (WC = 4,088) takes exactly 512. A short
packet takes one word.

Words are admitted one at a time against the free space of their stream's
bank. A word is free once the read side has copied it to its read-ahead
buffer. When the bank has no free word, or the stream's descriptor queue has
no free entry for a new packet, the ingress stops taking words and
``csi_ready`` falls. It never drops a packet for lack of space.

At ``csi_last`` the ingress commits the packet: it writes a descriptor (byte
count, flags) into the stream's 16-entry descriptor queue and moves the
stream's commit pointer past the packet. The scheduler sees a packet only
after its commit. A descriptor committed in the same cycle in which the
scheduler reads the queue is seen in the next cycle.

The ingress must accept a word in every cycle while the banks have room, with
one virtual channel or several, so that the input ceiling of 64 bits per
cycle (5.12 Gb/s) never meets back pressure. This holds for short packets
and for long packets of at least 32 stored bytes (WC of 26 or more), whose
segments fit the link's 9.2 payload bytes per cycle. Shorter long packets
need more link bytes than input bytes (WC = 2 takes 12 link bytes for one
input word), so a long run of them fills the descriptor queue and meets
back pressure; the 16-entry queue absorbs a burst. Back-to-back packets of
the full 512 words also lose a few cycles each, because the first free word
of a full bank comes only after the read pipeline. The sustained workload
measures the input rate as ``ingress_mbps``.


Lanes
-----

Lane frame
~~~~~~~~~~

Each lane sends one 5-byte lane word per ``core_clk`` cycle on
``laneN_data``, byte *k* on bits 8k+7 to 8k, byte 0 first on the wire. A lane
frame is 51 cycles, or 255 bytes, and is exactly one RS(255,239) codeword:

.. list-table::
   :header-rows: 1

   * - Frame bytes
     - Frame cycles
     - Content
   * - 0 to 3
     - 0
     - frame header
   * - 4 to 238
     - 0 to 47
     - payload, 235 bytes
   * - 239 to 254
     - 47 to 50
     - RS parity, 16 bytes

Frame cycle 47 therefore carries the last four payload bytes and the first
parity byte. Both lanes run their frames in step, and frames follow each
other with no gap. After a core reset both lanes send zero until the first
frame, which starts within 20 cycles of the rising edge of ``core_rst_n``. The
scrambler setting takes effect at byte 0 of a frame, never inside one. A
lane
whose bit in ``CONTROL.LANE_ENABLE`` is clear still sends frames, but its
payload is all idle bytes.

The frame header, before scrambling:

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 7:0
     - frame number, counting from 0 after core reset, modulo 256
   * - 1
     - 7:0
     - offset: the number of payload bytes that the segment running into
       this frame takes in it, which is the index of the first payload byte
       after that segment; 0 when no segment runs in
   * - 2
     - 3:0
     - back-channel commands read out of the command FIFO, modulo 16
   * - 2
     - 7:4
     - back-channel commands written into the command FIFO, modulo 16
   * - 3
     - 6:0
     - 0x25
   * - 3
     - 7
     - lane number

Payload stream
~~~~~~~~~~~~~~

The payload bytes of successive frames on one lane form one continuous
stream of segments and idle bytes. An idle byte is 0xFF. A segment is a
4-byte segment header followed by 1 to 64 data bytes, all from one source.
Once a segment has started, its bytes follow each other without idle bytes,
across frame boundaries where it runs into the next frame. Idle bytes may
stand only between segments.

A receiver that has lost its place (after a lost codeword, or on joining
mid-stream) takes the offset from the next frame header, skips that many
payload bytes, then skips idle bytes. The next byte is a segment header.
This works because no segment header starts with 0xFF.

Segment header:

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 2:0
     - source: 0 to ``STREAMS`` - 1 for the video streams, 7 for the control
       tunnel
   * - 0
     - 3
     - first segment of a packet
   * - 0
     - 4
     - last segment of a packet
   * - 0
     - 7:5
     - zero
   * - 1
     - 7:0
     - sequence number of this source, from 0 after core reset, modulo 256
   * - 2
     - 5:0
     - data bytes minus one
   * - 2
     - 7:6
     - zero
   * - 3
     - 0
     - the packet failed its CRC-16
   * - 3
     - 1
     - the packet's header ECC was corrected
   * - 3
     - 2
     - the packet's length disagreed with its word count
   * - 3
     - 7:3
     - zero

A video packet is carried as its stored bytes (corrected header, payload and
received CRC), cut into segments of 64 data bytes and a last segment with the
rest. Every segment of a packet carries the packet's flags. The segments of
one packet go out in order, and consecutive segments may take different
lanes. The far end merges the two lanes by source and sequence number. A
missing segment may be taken as lost only when a later segment of that
source has arrived, no header of the missing one is held or being received,
and the other lane has been received 11 cycles past that later segment's
header. The far end therefore buffers segments for the lane skew plus 11
cycles.

A tunnel segment carries 1 to 8 bridge responses of 4 bytes each (low byte
first), and has both the first and the last flag set.

Scrambler
~~~~~~~~~

The scrambler adds a keystream to frame bytes 0 to 238. The keystream comes
from a 16-bit Fibonacci LFSR with polynomial x^16 + x^14 + x^13 + x^11 + 1,
loaded with the lane's seed at byte 0 of every frame (0xACE1 on lane 0,
0x1D0F on lane 1). Each step outputs state bit 0 and shifts the state right,
with bit 15 taking the XOR of bits 0, 2, 3 and 5. Bit *i* of frame byte *j*
is XORed with output *8j + i*. With ``CONTROL.SCRAMBLE`` clear at byte 0 of
a frame, the keystream of that whole frame is zero.

Reed-Solomon encoder
~~~~~~~~~~~~~~~~~~~~

The code is RS(255,239) over GF(2^8) with field polynomial x^8 + x^4 + x^3 +
x^2 + 1 (0x11D) and generator polynomial g(x) = (x - a^0)(x - a^1) ... (x -
a^15), a = 0x02. It is systematic: frame byte 0 is the coefficient of x^254,
and bytes 239 to 254 are the remainder of the message times x^16 divided by
g(x), highest degree first. The parity covers the scrambled bytes.

The encoder absorbs five symbols per cycle through one GF(2) matrix, so each
remainder bit is a single XOR tree. Because 239 is not a multiple of 5, the
encoder works on the message with one zero symbol in front of it, which does
not change the remainder. It then absorbs 240 symbols in 48 cycles, one byte
behind the lane word, and a one-byte register carries byte 4 of each lane
word into the next cycle.

Scheduler
~~~~~~~~~

Every cycle the scheduler may grant the next segment on each lane. Lane 0 is
decided first and lane 1 in the same cycle, on the state that lane 0's grant
left. A lane asks for a grant when its next segment header is due at the
lane output within 11 cycles, counting the bytes queued ahead of it, the
segments still in the grant and stream mux registers, and the frame header
and parity cycles. The first byte of a segment header leaves the
lane output at most 11 cycles after the cycle in which the grant register
holds its grant, SRAM read and registered ports included.

A source is eligible for a lane when it has committed bytes that are not yet
granted, and the data of the segment will be there when the lane reaches it.
For a video stream this means that every word of the segment has been
issued to the bank, or, for a segment of one or two words, has reached the
read-ahead buffer. The tunnel is eligible when its response queue holds a
response and no tunnel segment granted to the other lane still has
responses in the queue. When lane 0 has just granted the tunnel's segment,
the tunnel counts as having no bytes waiting for lane 1's refill.

The grant is a deficit round robin over the sources (the streams and the
tunnel) with a signed credit each and one rotating pointer:

1. Among eligible sources whose credit is above zero, the first at or after
   the pointer wins. The order is the streams from 0 upwards, then the
   tunnel, then stream 0 again.
2. If there is none but some source is eligible, every credit is refilled
   first in the same cycle: a source that has committed bytes not yet
   granted gets its quantum added, and any other source's credit is set to
   its quantum. Step 1 is then taken on the refilled credits, and if no
   eligible source has a credit above zero even then, that lane gets no
   grant in this cycle.
3. The winner's credit drops by the segment's length (header and data), and
   the pointer moves to the source after the winner.

A quantum is 16 times the weight register, in bytes, and 16 for a source
whose weight is 0 (the tunnel included). Credits saturate at +4,095. The
weights set the quanta of the round robin, not a guaranteed share of the
link. A source that is not eligible at its turn is passed over, and the
credit it keeps while its bytes wait stops at that ceiling. A stream's
read-ahead buffer also holds at most two full segments (16 words), so with
both lanes busy a stream weighted for a large part of the link can get less
than its quantum's share. After a
core reset every credit is zero and the pointer is at stream 0. A stream that is switched off (weight 0 or its enable clear) is
still drained of its committed packets, with a quantum of 16, so that no
packet is left in a bank. A video segment is the smaller of 64 and the bytes
left in the head packet. A tunnel segment takes up to 8 queued responses.
The ECO revisions add one exception to this order, a forced grant on lane 0
for a tunnel that has waited four frames (see `ECO 1: tunnel wait limit`_
below).

Read path
~~~~~~~~~

Each stream's bank is read through SRAM port 1 into a read-ahead buffer of
16 words. The read side copies committed words in order, one per cycle,
whenever the buffer has room, without waiting for a grant. Both lanes draw
words of granted segments from it, so the bank port keeps streaming through
frame headers, parity and segment boundaries. One stream alone can then
drain its bank at one word per cycle, which is its fill rate at the input
ceiling (see the review's case on draining one stream).

The SRAM gives read data after the falling edge of the clock, so the data
is captured in a register and registered once more before it reaches the
read-ahead buffer. The read strip above each SRAM row buffers the read data
from the pins, so each pin drives a short net (20.3 fF at most against the
pin's 27.56 fF in trial 22G). Global placement puts the capture registers
where their wiring is shortest, beside the strips in the middle channel or
in the east column, and the half-cycle path to them keeps about 1 ns (an
estimate on the SRAM's typical view). The channel registers stand at the
east column's west edge, level with their bank. In the strips above their
pins the capture registers overflowed the route stage (run record 22).

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle after grant
     - Stage
   * - 0
     - grant register in the scheduler
   * - 1
     - the framer's list of granted segments, and the registered source,
       slot and last-element flag of its next fetch
   * - 2
     - fetch strobe to the read-ahead buffer, stream mux register
   * - 3
     - the framer's byte queue
   * - 4
     - gearbox and frame header
   * - 5
     - scrambler
   * - 6
     - encoder data register
   * - 7
     - lane output register
   * - 8 to 11
     - the lane's queued bytes ahead of the segment

A lane asks for a grant while its booked bytes let a new header leave its
byte queue within 10 cycles of the decision. The framer fetches one element
a cycle (a segment header with its first word, then one word) while its
byte queue holds 44 bytes or fewer, so a segment never waits for its data
once it has started.

The fetch select is held in registers: the source, the read-ahead slot and
whether the element is the segment's last. The framer works them out a cycle
ahead from its list, and a grant that finds the list empty loads them
straight from the grant register, so the fetch can still follow in the next
cycle. The read-ahead and stream mux selects therefore start at flops
instead of behind the list's read mux and a slot adder. On the read side a
full read-ahead buffer issues its next bank read in the cycle in which its
oldest slot is released, found by comparing each lane's slot with the
release pointer. Neither adds a cycle to the table above. With a probe bound
into the framers (not a committed test), the twelve testbench runs at
commits 3aeb39e and 6f1bf45 gave lane words identical cycle for cycle to
those of the frozen RTL, and 11 cycles as the longest of 22,166 grants to
lane output.

The bank side runs ahead of the grants: read address register, SRAM read,
capture register beside the macro, channel register at the east end of the
row, and the 16-slot read-ahead buffer. Both lanes can take segments of one
stream in the same cycle.


Back channel and tunnel
-----------------------

The PHY delivers the back channel as one nibble per ``bc_clk`` cycle on
``bc_rx_data`` while ``bc_rx_valid`` is high (187.5 Mb/s). A back-channel
frame is twelve nibbles, sent with ``bc_rx_valid`` high, low nibble of each
byte first:

.. list-table::
   :header-rows: 1

   * - Nibbles
     - Content
   * - 0, 1
     - sync byte 0xD5 (nibble 0x5, then 0xD)
   * - 2 to 9
     - command word, bits 3:0 first
   * - 10, 11
     - CRC-8 of the command word's four bytes, low byte first in, polynomial
       x^8 + x^2 + x + 1, preset 0, most significant bit first, no inversion

The receiver keeps the last twelve valid nibbles in a sliding window and
checks it after every nibble. A window that starts with the sync byte and
whose CRC matches is a frame: its command word is written into the command
FIFO, and the window is cleared so that the next frame is made of new
nibbles only. When the FIFO is full the whole command is dropped and counted
in ``BC_COMMAND_DROPS``. A window that starts with the sync byte and whose
CRC fails is counted in ``BC_CRC_ERRORS`` only when it is made of exactly
the twelve valid nibbles that follow the last frame. Before the first frame
after a core or back-channel reset no window is counted, and a failed window
is not cleared. Two failed frames in a row therefore count once. Because the window slides one nibble at a time, a sync
byte inside command data never hides the next real frame. Nibbles with
``bc_rx_valid`` low are skipped.

A false frame needs a 0xD5 byte at a nibble offset inside received data and
a matching CRC-8, about one window in 256 of those. The far end sees any
frame that was lost, dropped or invented through the counts in the frame
header: it keeps its own count of commands sent and holds no more than eight
unread, using the header's read count, and compares its sent count with the
header's written count.

The command FIFO holds 8 words, written in ``bc_clk`` and read in
``core_clk``, with Gray-coded pointers passed through two-stage
synchronizers. The tunnel reads it, checks the command type in bits 31:30
(00 I2C write, 01 I2C read, 10 GPIO), and offers each valid command
unchanged on ``tun_cmd_data`` with ``tun_cmd_valid``. Type 11 is reserved;
such a command is dropped and counted in ``TUNNEL_RESERVED_DROPS``. An
offered command stays on the port until ``tun_cmd_ready`` takes it.

The bridge returns responses on ``tun_rsp_data`` with ``tun_rsp_valid``.
``tun_rsp_ready`` is a register and is high while the 16-entry response queue
has room. Queued responses go to the far end in tunnel segments.


Configuration and status
------------------------

The registers are listed in :doc:`interface`. They live in ``cfg_clk`` and
reset synchronously to ``cfg_clk`` from the synchronized ``cfg_rst_n``.

The core uses a ``core_clk`` copy of each configuration register. A write
to a register loads that register's copy exactly once, one or two
``core_clk`` cycles after the write's ``cfg_clk`` edge. The ingress
registers the settings that steer its drop decision once more, beside its
stage gate, because the copy sits at the register file in the south
channel: each stream's on state (its enable bit and a weight that is not
zero) and ``INGRESS_CONTROL.DROP_CORRECTED``. The ingress acts on a write to
these fields one cycle later than the rest of the core, two or three
``core_clk`` cycles after the write's edge. After a core reset
the core reloads every copy from the registers once ``cfg_clk`` is out of
reset, and until then ``csi_ready`` stays low and nothing is granted.

Status counters are 16 bits wide, count in ``core_clk`` and wrap. The
``cfg_clk`` side reads them directly, since the two clocks are synchronous,
so an event in any ``core_clk`` cycle is counted. The two back-channel
counters count in ``bc_clk`` in Gray code and are read through
synchronizers, and their binary values are registered in ``core_clk`` ahead
of the read mux, so a count reaches the read data one ``core_clk`` cycle
later than a core counter.


Resets of one domain alone
--------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What keeps running
   * - ``core_rst_n``
     - ingress state, banks (all packets lost), descriptor queues, scheduler
       credits, sequence numbers, frame numbers, tunnel queues, core status
       counters, both sides of the command FIFO, the back-channel receiver
       and counters; the core configuration copy returns to the registers'
       reset values until it reloads; ``csi_ready``, ``tun_cmd_valid`` and
       ``tun_rsp_ready`` are low and the lanes send zero
     - configuration registers and the AXI port
   * - ``cfg_rst_n``
     - configuration registers return to their reset values; AXI ready and
       valid outputs are low
     - all traffic, on the settings it had (the core copy is kept)
   * - ``bc_rst_n``
     - back-channel receiver; commands still in the command FIFO when the
       read side sees the reset are dropped, and one read during the
       synchronizer's delay is offered as usual
     - a command already offered on ``tun_cmd`` stays until accepted;
       everything else
   
No port accepts a transfer while the logic behind it is in reset.

The command FIFO needs care because its two sides sit in different
domains. Its write pointer, the write side's copy of the read pointer and
the two back-channel counters are reset only by ``core_rst_n``. With
``bc_clk`` running, a reset synchronizer clocked by ``bc_clk`` takes the core
reset to the write side and the receiver, which then enter reset within two
``bc_clk`` cycles of the read side. Because ``bc_clk`` comes from the
back-channel CDR, it may also be stopped during a core reset, and a
synchronizer then never sees the reset. So each core reset also toggles a
request flop in ``core_clk``, which keeps its value through the reset. The
write side takes the toggle through a synchronizer, passes it on once two
samples agree, clears the write side and the receiver on the edge where it
arrives and returns it as an acknowledge. From the core reset until the
acknowledge has come back through a synchronizer in ``core_clk``, the read
side reads nothing and holds its read pointer at zero, and the frame header's
written count and both back-channel counters read zero. With ``bc_clk``
running this takes about six ``bc_clk`` cycles after the reset ends. With it
stopped, the read side waits until the clock runs again, so entries and
counts from before the reset are never offered or shown. The request changes only
while the core is in reset and only after the acknowledge has changed, so
only one toggle is on its way at a time. Passing it on only once two samples
agree keeps that true for stale samples that a stopped clock or power-up
left in the synchronizer. Commands flushed by a ``bc_rst_n`` count as read
in the frame header. ``bc_rst_n`` reaches the read side only through a
synchronizer in ``core_clk``. While it is seen, the read side sets its read
pointer to the synchronized write pointer, which drops every command in the
FIFO, and reads nothing. The window's fill count is reset with the
receiver, so a frame cut short by a reset is never completed with new
nibbles, and the data registers need no reset. Because the receiver's reset
also asserts on a ``bc_clk`` edge, a frame that completes on that edge is
written whole, with its entry and the write pointer in agreement.
A new command needs at least twelve ``bc_clk`` cycles after the receiver
leaves reset, while the read side leaves its flush within four ``core_clk``
cycles, so no command written after a ``bc_rst_n`` is lost.

The ``cfg_clk`` registers and the update events use a synchronous reset,
which their synchronizer asserts on a ``cfg_clk`` edge. A ``cfg_rst_n``
pulse therefore changes them all on one ``cfg_clk`` edge, and the core never
sees a register change between edges. A write taken before the reset
asserts loads the core copy, which the restore below writes back, and the
AXI ready outputs are low from the edge on which it asserts, so no write is
taken in part. The core sees the
configuration side's reset through a flag registered on ``cfg_clk`` edges,
and ignores update events while it is set. When a ``cfg_rst_n`` reset alone
ends, each configuration register takes back the value of its core copy, so
that AXI reads back the settings in use. If the core copy is not loaded
(the core is in reset, or has not reloaded since), the registers keep their
reset values.


The ordering rules of the link (segments of one source over two lanes, the
far end's merge and resynchronization, and the command FIFO under each reset
alone) and the grant pipeline are model-checked; see
:doc:`protocol_models`.


Scan and clock gating
---------------------

Register groups that load together (descriptor queue entries, read-ahead
buffer entries, response and command queue entries, configuration registers)
are clocked through ``clock_gate`` wrappers around ``sky130_fd_sc_hd__sdlclkp``
cells, whose test enable is ``scan_en``.

Every flip-flop except the SRAMs' internal registers is a scan flop after the
floorplan stage. Eight chains run from ``scan_in[n]`` to ``scan_out[n]``,
balanced within 10% of each other. A chain stays in one clock domain or
changes domain only through a lockup latch, and never ends on a
synchronizer's first stage. With ``test_mode`` high each reset synchronizer
passes its reset port straight through, so the tester controls resets.

In the RTL ``scan_out`` is tied low and ``scan_in`` is unread. The chains are
stitched after global placement, and from then on ``scan_out`` follows the
last flip-flop of its chain in ``func`` too, where it carries no meaning.


Floorplan
---------

The six SRAMs (683.1 x 416.54 um each, 1.71 mm2 together) form two columns
and three rows in the west part of the core, bank *k* in row *k*, low word in
the west column, all at R0. Every macro edge carries pins at R0: port 0's
clock, select, write enable and address on the west edge and its data and
mask on the bottom, port 1's address and select on the east edge (two address
bits on the bottom, two on the top) and its data and clock on the top. The
write side of every macro therefore faces west or south, and the read side
east or north.

The east column holds the logic that the read buses converge on: the
read-ahead buffers, stream mux, scheduler, framers, encoders, register file,
tunnel and back channel. The west channel holds the ingress beside the
``csi_*`` pins and carries the low words' write bus up the array. The channel
between the columns carries the high words' write bus and the west macros'
read addresses. The four horizontal channels (south of row 0, between the
rows and north of row 2) carry buses, and hold no rows except a read strip
along the top edge of each SRAM row: one row just clear of the halo, for
the buffers of that row's read data.

We measured the wires that cross each channel on a trial placement (run
record 13): nets with a macro pin on the channel, plus nets between the
middle channel and the east column. The busiest cut is at the east end of a
channel between rows, with about 43 nets to the macro pins on that channel
and about 37 nets from the middle channel to the east column, 80 in all. A
channel of 45.76 um with no rows has about 134 met1 and 67 met3 tracks, less
five for the strap pair, so about 158 after the router's 20% reserve. With
rows in the channels, even at a 20% density cap, the channels between rows
overflowed by 2,767 tracks over the east column of macros (run record 15),
and up to run 11 a 38.86 um channel with rows gave the signals about 80
tracks and overflowed too.

The total placeable area is fixed by the outline, so with no rows in the
horizontal channels the east column runs at about 82% row utilization after
placement. The west and middle channels keep rows, capped in global
placement at 35% and 25%. They take the ingress, the drivers of the SRAM
pins and about 650 repair buffers of the long write and address nets. With
the middle channel's rows taken out, or its cap lowered to 15%, those cells
moved into the east column and its repair overflowed by 1,725 to 7,657
tracks (run records 14 and 15). Each crossing of the west or middle channel
with a horizontal channel is where about 150 nets turn, so a soft blockage
keeps global placement out of the rows within 25 um of it, and a soft
blockage 60 um deep keeps the east column's first rows clear where each
horizontal channel opens into it.

Global routing keeps a fifth of met1 for the detailed router, which
reaches the cells' pins there, and nothing of met2, met3 and met4. The
crossings of the middle channel, which hold no cells, were the last gcells
to overflow with a tenth kept back (run record 15). The east column then
uses about nine tenths of its horizontal tracks, and with the full power
grid its last overflow sat on the strap columns (run record 22), so the
grid there is thinner (see Power grid below). Detailed routing starts
only when the last global route of the route stage's repair leaves no
overflow by the router's own summary.

After the routed ECO stage, a sign-off repair stage times the routed layout
on SPEF from OpenROAD's extractor, as the sign-off extracts, on which the
router's timer gives the sign-off's setup and hold figures, and takes its
slew list from OpenROAD's timer, since the router's misses slew on long
wires. It changes only what misses there: the tunnel registers' clock
cells, drivers over 0.70 ns of slew (a repeater where the sinks lie over
400 um away), hold ends under 0.03 ns, runs of single-load buffers on late
paths, cell sizes on late paths, a clock cell at a register left short, and
mirrored ``and2_0`` cells whose cut faces an ``o21ai`` or ``buf_1`` (npc.2).
Two rounds and a check run on fresh extraction (run record 36).

The placement stage keeps an ECO reserve in the east column and the
middle channel. After legalization, every 30 um square that holds a
register of the ECO logic (the scheduler, the ingress commit and the
ingress control register, as the ECO room check groups them) gets a hard
placement blockage one row high and 26 sites wide (11.96 um, one scan
flip-flop), over the stretch of its rows that holds the least cell width
already, and legalization runs again. On run 27 (and run 28) that is 82 stretches of
2,668 um2 in all, 73 of them in the east column, whose rows go from 81.76
to 82.17% in use with them, and 1,328 um2 of cells moved out of them by a
few microns. Legalization, the
clock tree and repair keep out of the stretches, and the final stage takes
the blockages out before the fill, so the delivered layout has fill there,
which an ECO stage removes. A square whose rows hold no whole stretch, such
as the squares at the east column's west edge, gets none, and the placement
log names it. Stretches placed at the middle of the registers, ahead of
legalization, pushed cells aside and overflowed global routing by 2 to 10
tracks (run record 25).

A new register of an ECO hangs on the clock gate of its siblings. The two
clock gates of the ingress control register are ``sdlclkp_1`` cells that
clock one register each, so a new register on either of them must stand
near the gate, or its clock pin breaks the clock slew limit of 150 ps at tt:
on run 27 it read 185 ps at 44 um and 151 ps at 38 um, and 121 ps at 17 um
in trial 26A (run records 25 and 26). Each clock gate
whose every register belongs to the ECO logic therefore keeps a stretch of
its own, two rows above or below the gate at most and within 12 um of it
beyond the stretch's width: the square's stretch where one lies that near,
or else a new 26-site blockage where the cell width already there and the
distance from the gate add up to the least, with clock tree cells and
registers held in place. The first round of the routed ECO stage adds them,
so that placement, the clock tree and the routes stay as they were; added at
placement or after the clock tree, they changed the tree or its repairs
enough to fail the route gate (run record 26). The database names the
stretches and their gates in a property, and the ECO stages keep every new
cell but a register on that gate out of them. On run 28 the register gate
takes its square's stretch, 15.3 um away, and the copy gate a new one 13.5
um away. A room of 26 sites holds ``sdfxtp`` and ``sdfrtp_1`` or ``_2``,
but not ``sdfrtp_4`` or any ``sdfstp``.

Each read strip is the band from the SRAM row's halo up to 5.44 um above
it, where one whole row fits on the row grid. Global placement caps it at
40%, so that it takes the read data's buffers and little else, though the
cap does not hold through legalization and repair (review findings F-9 and
G-2). The strip above row 0 takes about 9 met1 tracks from its channel,
and at its busiest cut 133 nets cross that channel on about 187 tracks
(review finding F-12, trial 22G).

Sizes
~~~~~

The die is the outline frozen at RTL freeze (1,939.36 x 1,452.68 um, at 48%
starting utilization: the scan-inserted cell area of 484,879 um2 over the
1,010,252 um2 of core outside the macros and their 4 um halos). The channel
heights split the core height left by the three rows evenly between the
four horizontal channels, on a row pitch of 67 x 6.9 um, so each macro's top
edge stands 0.8 um above a 6.9 um grid line, the offset at which its pins get
clean track access in this kit.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - row pitch
     - 462.3 um (67 x 6.9 um); SRAM top edges at 470.0, 932.3 and 1,394.6 um
   * - south channel
     - 46.56 um, no rows (row 0's write buses)
   * - channels between rows
     - 45.76 um, a read strip of one row above the lower SRAM row's halo
       (read buses of the row below, write buses of the row above)
   * - north channel
     - 51.18 um, a read strip of one row above row 2's halo (row 2's read
       buses)
   * - read strips
     - one row in the 5.44 um above each SRAM row's halo, capped at 40% in
       global placement
   * - channel between the columns
     - 58.42 um, rows capped at 25% density in global placement; the east
       column of SRAMs then stands on the west column's met4 track phase
   * - west channel
     - 60.0 um, rows capped at 35% (ingress and ``csi_*`` pins)
   * - east column
     - 440.94 um
   * - core
     - 1,925.56 x 1,438.88 um, aspect 1.338
   * - die
     - 1,939.36 x 1,452.68 um (6.9 um margin)

The south pins (AXI4-Lite, tunnel, scan, configuration clock and resets) lie
on the east column's stretch of the south edge, from 77.5% to 98.5% of its
width, so their wires reach the register file and tunnel without crossing
the array. Each input port's buffer is placed beside its pin.

Power grid
~~~~~~~~~~

The power grid has met1 rails 0.48 um wide and met4 straps 1.6 um wide at a
50.6 um pitch, VPWR and VGND evenly interleaved, which are the block's power
pins. Each SRAM supply column gets a met4 strap of its own net over the
column, joined to the macro and to the straps in the channels, and a met3
pair (1.2 um) runs along each channel between rows. The offset of the core
straps is found from the macros' own supply columns: the flow reads the
columns' positions from the macro views and takes the offset on the met4
track grid that keeps the most core straps at least 3 um from every column,
and leaves out any strap still closer (one on this floorplan, whose
channel the column's own strap serves), so that no core strap can overlap
a column of the other net.

Each SRAM has 35 signal pins on met4 along its top edge, 0.38 um wide and
1.06 um tall, and the core straps in the channel above run down to that
edge. A strap over such a pin leaves it no met4 way out northward: the
router then drops a via onto the pin, and its met3 lands at the spacing of
the macro's met3 obstruction strip and ring below the edge. Every routing
marker of run 24 (met3 8, met4 2) and its one m4.2 marker sat at one of the
four east SRAM pins that a strap overlapped, and the detailed router, which
stops short of its own antenna repair on a layout that does not close, left
350 antenna nets behind. So the flow reads the top-edge pins from the macro
views as it does the supply columns, and moves any core strap that comes
within met4's spacing (0.3 um) of one sideways by the fewest met4 tracks
(up to five) that clear it and keep it 3 um from the columns. On this
floorplan three straps move, by one or two tracks, so the pairs are no
longer evenly spaced there (21.86 to 26.46 um apart instead of 23.7 um).

The middle channel is 58.42 um rather than 58 um, which puts the east
column of SRAMs 741.52 um (806 met4 pitches) east of the west column, so
that each east pin has the same offset from the met4 tracks as the matching
west pin. The pins themselves stand on a 0.68 um step, between 0.41 um west
and 0.43 um east of the nearest track in either column. In run 24 the west
SRAMs' pins routed clean, but the strap rule alone would also have cleared
every pin with a marker, by 0.50 to 1.00 um (review finding H-1). The rule
alone on the 58 um channel did not pass the route gate in two trials, so
whether the shift is needed was not shown (run record 24).

The east column's grid is thinner, because its horizontal tracks are the
block's scarcest routing resource and the supply needs little of them. A via
stack from a met4 strap down to a rail takes about two met3 tracks across
the strap, at every rail of the strap's net, and each met3 channel pair took
four or five of a gcell row's ten met3 tracks. With the full grid, the last
tracks of global-route overflow sat on those strap columns and on the gcell
rows of the channel pairs (run record 22). So east of the array:

- only every other strap pair stays (a pair every 101.2 um);
- the channel pairs end just past the first strap of each net;
- each strap joins every other rail of its net, and the next strap of that
  net joins the rails between, so a rail is fed at two or more straps at
  most 202.4 um apart. Every eighth rail keeps all its vias, which ties the
  two sets of straps together.

A rail in the east column carries at most about 0.18 mA, so the longer feed
adds a few millivolts. The static analysis of review finding G-5 puts the
worst east-column cell at 4.0 mV (1.0 mV with the full grid), well inside
the budget of the Power section below.


Power
-----

The block's grid uses met1 rails and met4 straps, and the met4 straps are the
block's power pins. The chip's met5 mesh (taken as horizontal stripes 3.1 um
wide at a 180 um pitch) taps them where it crosses, and the static IR drop
is analysed with feed points at those crossings. Each SRAM's met4 rings join
the block grid. Signals route on met1 to met4. The block is
implemented as one level, so the specification's limit of 3% per rail is
this block's own budget, from the met5 crossings to its cells. The project
keeps a margin of its own and holds the block to 2% (36 mV at 1.8 V) with
``checks/ir_share.py``, so that some of the budget stays for the chip's
mesh above it.


ECO provisions
--------------

ECO 1 gives the control tunnel lane 0's next slot once it has waited four
frames. ECO 2 drops packets that fail CRC-16 when ``INGRESS_CONTROL.DROP_CRC``
(bit 0, reserved in the base) is set. Each ECO adds at most 150 cells and
moves at most 200 cells, none by more than 10 um. The base keeps:

- the reserved bit, its address and its read-back path;
- the write pointer and commit logic inside the ingress;
- at least 1.5 ns of setup slack in the scheduler's grant loop, the ingress
  commit path and the ingress control register's paths;
- local density of at most 60% within 30 um of the scheduler, the ingress
  commit logic and the ingress control register.

The layout meets the last item only in part. The east column runs at 82%
of its rows, and padding the ECO logic to 60% overflowed global routing
(run record 13), so the base keeps the ECO reserve of the Floorplan section
instead: a free stretch of one flip-flop's width in every 30 um square of
that logic, and one beside each clock gate of the ingress control register.
The ECO room check's densities stay over 60% (means of 90.9, 82.1 and 91.0%
on run 28), and its row on the open list stays.

The ECO stage places new cells with a displacement-limited legalization. A
new flip-flop is clocked from the leaf of the registers it sits beside and
joins a scan chain of its own clock domain; where that leaf is a clock
gate's output with a stretch kept beside it (Floorplan), the flip-flop
takes the stretch, and no other new cell does. What each ECO does, and the RTL
change it needs, is given in `ECO revisions`_ below.


ECO revisions
-------------

Two functional changes come after netlist freeze, and each is built on the
frozen layout as a revision of its own. ``packetizer_eco1`` has ECO 1, and
``packetizer_eco2`` has ECO 1 and ECO 2. The base revision ``packetizer``
has neither and behaves as the sections above say. This section applies to
the ECO revisions only. Neither ECO changes a port. ``ID`` tells the
revisions apart in its low byte (see :doc:`interface`), which costs each ECO
a change of two constant bits in the read-back of address 0x000.

ECO 1: tunnel wait limit
~~~~~~~~~~~~~~~~~~~~~~~~

In the base revision the tunnel is served on its credit alone, so with high
video weights and a low tunnel weight a bridge response can wait many frames
for its turn. ECO 1 bounds that wait. Once the tunnel has waited four frames,
lane 0 grants the tunnel's segment in the next cycle in which lane 0 asks for
a grant, whatever the credits say.

The tunnel waits while it offers a segment, which means that its response
queue holds at least one response that is not yet granted. A three-bit wait
count in the scheduler counts frame ends while the tunnel waits, and the
tunnel is due while the count is 4. The count is 0 after a core reset, and at
the end of each cycle it changes as follows:

.. list-table::
   :header-rows: 1

   * - In the cycle
     - Wait count
   * - the tunnel is granted on either lane
     - returns to 0
   * - the tunnel waits, is not granted, and the scheduler is in frame
       cycle 50
     - steps by one, and stays at 4 once there
   * - otherwise
     - unchanged

A frame end is thus counted on the edge that ends the scheduler's frame
cycle 50. That edge comes three ``core_clk`` edges before the edge that puts
the next frame's first word (frame bytes 0 to 4) on ``lane0_data``. The
lanes run their frames in step, so these are lane 0's frames and lane 1's
alike. A grant ends the wait even when responses stay queued after it, and
their wait starts from 0 in the next cycle. A response taken while no other
response waits for a grant starts the wait in the cycle after the edge that
takes it, so the tunnel is due 154 to 204 cycles later (3 x 51 + 1 to
4 x 51), depending on the frame cycle.

In a cycle where the tunnel is due, lane 0 asks for a grant and the tunnel is
eligible for lane 0, lane 0 makes a forced grant to the tunnel:

- Lane 0 does not arbitrate, so no credit is charged or refilled by lane 0.
  The stream that would have won keeps its credit, and so does the tunnel.
- The segment is the tunnel's usual one (up to 8 queued responses). The
  framer, the bank side and the far end cannot tell it from a tunnel
  segment won on credit.
- The pointer moves to stream 0, as after any tunnel grant.
- Lane 1 decides in the same cycle as it would after lane 0 won the tunnel.
  The tunnel is not eligible for it, its search starts at stream 0, and the
  credits are those at the start of the cycle. If lane 1 refills, the tunnel
  counts as a source with bytes waiting, so its quantum is added to its
  credit.
- The wait count returns to 0.

The grant is forced even when the tunnel would have won on credit, and its
credit is then not charged either. We keep the tunnel's credit as it is
because charging a credit that is already at or below zero could take it
below -67, and the grant loop's sign logic relies on that floor. The tunnel
can therefore win its next turn on credit as well. This costs little link
time. At most one forced segment of 36 link bytes comes every 154 cycles,
or 0.23 bytes a cycle, while the link carries 9.2 payload bytes a cycle
against 8.5 needed for the input ceiling in 64-byte segments. The forced
grant ignores every weight, so a stream at weight 0 (drained with a quantum
of 16) is passed over like any other, and a tunnel weight of 0 changes
nothing.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - tunnel idle
     - the count stays 0, and the revision behaves exactly as the base
   * - tunnel granted on credit on either lane before it is due
     - the count returns to 0 and nothing is forced
   * - tunnel due, lane 0 does not ask (booking or segment list full,
       ``CONTROL.LANE_ENABLE`` bit 0 clear, configuration not loaded)
     - nothing is forced, the count stays at 4, and lane 1 decides on credit
       as in the base, which can grant the tunnel and end the wait
   * - tunnel due but not eligible for lane 0
     - nothing is forced on lane 0. A grant on lane 1 restarts the wait, so a
       due tunnel has had no grant for at least 154 cycles, and this case
       does not arise in practice.
   * - tunnel due with its credit above zero
     - forced grant, credit not charged

The bridge response latency is the figure that changes from the base. Once
the tunnel is due, lane 0 grants it the next time it asks. Lane 0 asks
again once the bytes booked ahead of it fit in its next 10 cycles, which
after a 68-byte segment takes about 14 cycles of payload plus up to 5 frame
header and parity cycles, so about 19 cycles. The
segment header then leaves within 12 cycles of the grant. A response taken
while no other response waits therefore starts its segment on
``lane0_data`` at most about 204 + 19 + 12 = 235 cycles (2.94 us) after it
is taken. A segment carries at most eight responses, so a response that
finds eight waiting ahead of it goes in the following segment, whose wait
starts only after the first forced grant. It can take about
204 + 19 + 1 + 235 = 459 cycles (5.74 us). The queue's 16 entries never
put a response behind more than one full segment. These bounds are derived
from the booking rule, hold only with lane 0 enabled, and are measured by
the testbench.

For a check at the ports, with lane 0 enabled, take one response into an
empty tunnel queue at edge *P*, let the tunnel win nothing on credit, and
let *D* be the fourth counted frame-end edge after *P*, so that the tunnel
is due from the cycle that starts at *D*. A grant decided before *D* starts
its segment header on the lane by cycle *D* + 11 at the latest, and a grant
decided in cycle *D* or later starts its header in cycle *D* + 7 or later
(*D* + 7 only with nothing queued on the lane, as in the Pipeline table,
and *D* + 8 or later otherwise). The tunnel's header can therefore come on
``lane0_data`` as early as *D* + 7, and segments granted after it follow
it. The check is that the tunnel's segment header starts on
``lane0_data`` no later than the first segment header that starts in cycle
*D* + 12 or later, unless the tunnel's segment went to lane 1 first. The reference model's scheduler has the
rule as an option (``Config.revision`` 1 or 2), and its unit tests work the
cases above.

Apart from the ``ID`` value, the RTL change is confined to
``frame_scheduler``. The tunnel's segment
offer and its lane 0 eligibility are inputs there already, and so are the
frame cycle and both lanes' winners. While a forced grant is made, lane 0's
eligible mask keeps only the tunnel, and the tunnel's credit counts as
positive in lane 0's arbitration alone. The round robin then picks the
tunnel and no refill is made. The tunnel's own credit takes lane 0's win
only when it is not forced, so it is not charged. The lane 1 options, the
pointer, the bookings and the grant registers follow lane 0's winner as
before and need no change, and the wait count is cleared from the tunnel's
grant bits of both lanes. The estimate, before synthesis, is:

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
   * - wait count, on the scheduler's ``core_clk`` leaf and in a chain of its
       neighbours
     - 3 flip-flops
   * - count step, hold at 4 and clear on a tunnel grant
     - about 9
   * - frame cycle 50 decode, where synthesis has not kept one
     - up to 2
   * - forced grant term, the streams' mask in lane 0, the tunnel's sign in
       lane 0 and the tunnel's credit win
     - 4
   * - ``ID`` value 0x504B0002 in place of 0x504B0001 (``register_file``)
     - up to 2
   * - total
     - about 20, against the specification's 150

The forced term comes from registers (the wait count, the lane's request and
the tunnel's ready flag). It enters the grant loop ahead of the round robin,
beside the credit sign registers, and at the tunnel's own credit select,
which settles before lane 1's. No gate is added after lane 0's winner. The
base reserves 1.5 ns of setup slack in the grant loop (see
`ECO provisions`_), but the ECO room check measured 0.025 ns there on
run 11 and 0.024 ns on run 26, so the edit is laid out to add as little as
it can: lane 0's mask acts after the round robin's own ask gate, lane 1's
masks are one gate each, the tunnel's grant gates take over the gate that
drove the grant, and the ``ID`` value changes inside the read mux rather
than at the read registers. On run 27 the worst path through the edit has
-0.147 ns in the flow, against -0.286 ns for the base's worst, and ECO 1
meets setup at sign-off (run record 25); on run 28, where ECO 1 keeps out of
the ingress control register's stretches, -0.131 ns, and +0.150 ns at
sign-off (run record 26).

ECO 2: dropping packets that fail CRC-16
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``packetizer_eco2``, bit 0 of ``INGRESS_CONTROL``, which is reserved in
the other revisions, is ``DROP_CRC``. It resets to 0, and with it clear the
ingress forwards packets that fail CRC-16 with the CRC flag, as the base
does. With ``DROP_CRC`` set, a packet that would be stored with the CRC flag
is dropped instead. Short packets carry no CRC and are never dropped for it,
while a long packet too short to hold a CRC fails the check and is dropped.

The drop is decided at the commit, in the cycle after the packet's last word
is taken, using the core copy of ``DROP_CRC`` in that cycle. A write to the
bit therefore acts like any configuration write, and the next commit
decision uses the new value, also for a packet that began before the write.
A packet whose last word is transferred on ``csi_*`` on the write's
``cfg_clk`` edge or later sees the new value. A packet whose last word came
earlier can still be held in the skid buffer by back pressure, so the
testbench changes the bit with no packet in flight, or accepts either
outcome for packets that end before the write.

Up to its last word, a packet that will be dropped is received exactly as a
stored one. Its words take bank space, and its last word waits for a free
descriptor entry, with ``csi_ready`` as for a stored packet. At the commit,
nothing is committed. The stream's write position returns to the packet's
first word as for the other drops, so the next packet of the stream reuses
the space. The packet gets no descriptor, no segment and no sequence number,
and it never reaches a lane. The counters count it as they would count the
stored packet, except ``STREAMn_PACKETS``: ``CRC_ERRORS`` always, and
``LENGTH_MISMATCH`` and ``ECC_CORRECTED`` where its flags say so. The header
decisions of the ingress table come first, so a corrected header dropped
under ``DROP_CORRECTED`` counts in ``DROP_ECC`` and ``ECC_CORRECTED`` only.
The reference model's ingress has the drop as an option (``Config.revision``
2), and its unit tests work these cases.

The RTL change adds the register bit and its core copy to the
``register_file`` blocks of ``DROP_CORRECTED``, on the same two gated clocks,
with the same reset to 0 and the same restore after a ``cfg_rst_n`` reset
alone. In the ingress, the packet end record's keep decision still drives
``CRC_ERRORS`` and ``LENGTH_MISMATCH``, while the commit, the commit pointer
and the bypass for the stream's next packet take it with the drop term
cleared. The estimate, before synthesis, is:

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
   * - ``DROP_CRC`` register bit (``cfg_clk``) and its core copy
       (``core_clk``), each on its sibling's gated clock and in a chain of
       its own domain
     - 2 flip-flops
   * - reset and restore select of the register bit
     - about 2
   * - read-back of bit 0 at 0x014
     - about 2
   * - drop term in the commit
     - 1 or 2
   * - the CRC's zero test in the packet end record (run 27 on): one
       flip-flop on the end record's clock leaf and in its chain, and the
       test of the CRC's next value
     - 1 flip-flop and about 6
   * - ``ID`` value 0x504B0003 in place of 0x504B0002
     - up to 2
   * - total
     - about 17, against the specification's 150

The drop term puts the CRC register's zero test in front of the commit
signal, which steers the next packet's first bank address and the ingress's
take decision. That lengthens the ingress commit path, where the base
reserves 1.5 ns of setup slack and the ECO room check on run 11 measured
0.489 ns. If the slack is not there, the zero test can move into the packet
end record for one more flip-flop. On run 27 it was not there: the CRC
registers stand in the west channel and the commit in the east column, and
the path from the CRC through the zero test and ECO 2's gate to the write
pointer missed setup by 0.632 ns at sign-off (run record 25). So ECO 2
takes the test from the packet end record: with the last word, a flip-flop
there loads the zero test of the value that the CRC register loads, and the
drop reads that flip-flop and ``end_long``. A packet's commit comes in the
cycle after its last word, so the flip-flop holds exactly what the zero test
of the CRC register gives then, and the drop is decided as above. The CRC
flag of the descriptor and the ``CRC_ERRORS`` count keep the test after the
register.

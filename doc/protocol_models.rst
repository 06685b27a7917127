Protocol models
===============

Two Murphi models in ``model/murphi`` check the ordering rules of the link and
the back-channel command FIFO by exhaustive search. ``link_messages.m`` works
with messages (segments, frame headers, commands) and asks whether anything
can arrive out of order, twice or not at all. ``grant_pipeline.m`` works cycle
by cycle from the scheduler to the lane gearbox and asks whether a granted
segment always finds its data in time. Both are checked with rumur, the
Debian package of that name, and ``model/murphi/run_models.sh`` builds and
runs them in ``build/murphi`` with four threads and a five-minute limit each.
It prints each model's state count and verdict and exits non-zero when a model
does not build, finds an error, leaves a cover unreached or runs out of time.
``run_models.sh --faults`` builds every deliberately broken variant of the
models (the ``FAULT`` constant) and fails if any of them passes.

The models are small on purpose. They keep the rules of the sections of
:doc:`plan` that they follow, but sizes are cut down to the smallest that
still lets requests collide, and a section below says what the cut leaves
out.


Message model
-------------

The model has three parts that start from separate start states. We could
have let them run side by side, but they share no state, so the product would
only multiply the state count without adding a behaviour.

One lane with frames
~~~~~~~~~~~~~~~~~~~~

A sender cuts packets of two sources into segments (a header chunk and one to
three data chunks) and sends them on one lane in frames of a frame header and
five payload chunks, with idle chunks between segments. A frame header
carries the offset of the segment that runs into the frame. The receiver may
lose any codeword. It then drops the rest of that frame, takes the offset of
the next frame header that it receives intact, skips that many payload
chunks and then idle chunks, and expects a segment header. Losses may follow
each other, so a receiver can lose the frame it is hunting in.

The checks are that the receiver never takes data where it expects a header
or idle, never a header or idle inside a segment, and that every frame header
it reads while in step agrees with the segment it is receiving. Every segment
must either be delivered whole and in order or be one that a lost codeword
touched.

Two lanes merged
~~~~~~~~~~~~~~~~

Two sources send packets of one or three segments on two lanes. Lane 0 is
granted before lane 1 in a cycle, a lane may be granted its next segment one
chunk before its current segment ends, and both lanes send one chunk a step.
The far end takes chunks from each lane with independent delays (up to two
chunks of skew) and merges by source and sequence number. A segment can be
lost whole (its header was in a lost codeword, so the far end never hears of
it) or cut short (the far end saw its header and learns of the loss).

The far end delivers a packet only when all its segments arrived. It
declares a segment lost when it holds a later segment of the same source and
the other lane has been received far enough that the missing header cannot
still be on its way (see the decisions below). The checks are that segments
of a source are resolved in sequence order, none twice, none invented, that a
segment is declared lost only if it really was, that packets are delivered
whole and in order, that the merge buffer of two segments a lane never
overflows, and (as a liveness property) that from every state the far end can
still resolve everything that was sent.

Command FIFO
~~~~~~~~~~~~

This part follows "Back channel and tunnel" and "Resets of one domain alone"
in :doc:`plan`. The FIFO is four entries deep with 3-bit Gray pointers, each
passed through two flops of the other clock. ``bc_clk`` edges and
``core_clk`` edges interleave with one or two core edges between two bc
edges, which covers the real ratio of 1.7. A synchronizer's first flop takes
each pointer bit that changed since its last edge from either the old or the
new value, so a pointer that jumps several steps at once (the flush does) can
be caught half way. ``bc_rst_n`` and ``core_rst_n`` are asserted and released
at any time, held for at least four cycles of their own clock and released
through two flops. The receiver needs twelve ``bc_clk`` cycles after it
leaves reset before it can write a command, and it writes at any bc edge
after that, so the FIFO also fills and drops commands.

The model leaves out a core reset while ``bc_clk`` is stopped, because its
``bc_clk`` edges always come. It also has no model of the toggle and
acknowledge that clear the write side after a core reset. The testbench
covers those cases instead, in ``test=bc_reset`` (``bc_clk`` idle from
power-up at its start, and a core reset with ``bc_clk`` stopped at its end).

The checks are that no command is offered twice or invented (entries that
were read, flushed or left behind by a core reset are forgotten, so reading
one again is caught), that commands are offered in the order written, that a
command written after a reset is never lost, that none written before a
``bc_rst_n`` is offered once the read side has seen the reset end, and that
an offered command stays on ``tun_cmd`` until it is taken, also through a
``bc_rst_n``. A liveness property asks that every command written can still
be taken or dropped.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - sources
     - 2
     - 5 (4 streams and the tunnel)
   * - sequence numbers
     - modulo 4, at most 2 segments of a source in flight between lanes
     - modulo 256
   * - segments a packet
     - 1 or 3 (two lanes), 1 or 2 (one lane)
     - 1 to 64
   * - frame
     - header and 5 payload chunks
     - header and 235 payload bytes
   * - command FIFO
     - 4 entries
     - 8 entries

Sequence numbers and command identifiers are kept relative to the oldest one
still open. Every comparison of them is modular, so this loses nothing, and
it cuts the state count by up to 16.


Pipeline model
--------------

The pipeline model follows "Scheduler", "Read path" and "Pipeline" in
:doc:`plan` cycle by cycle. Two streams compete for two lanes through the
deficit round robin with signed credits and one rotating pointer, lane 0
decided before lane 1 on the state lane 0 left, with the refill in the same
cycle. Each stream's read side copies committed words into its read-ahead
buffer one a cycle through four registers (read address, SRAM, capture and
channel), counting words still in that pipeline against the buffer's room.
Each lane reads at most one word a cycle for its granted segments, in order.
Its gearbox emits the frame's payload bytes at five a cycle, one byte in the
frame header cycle and none in the parity cycles. A grant reaches the
gearbox two cycles later and the lane output three cycles after that. A lane
asks for a grant when the next header is due at its output within 11
cycles, counting the bytes queued ahead of it, the frame's header and parity
cycles and the two cycles that segments granted just before are still in the
grant and mux registers. The ingress commits at most one packet a cycle, and
the scheduler sees it in the next cycle.

The checks are that every read-ahead word goes to exactly one lane, in
stream order, and is freed only after it is read, that a segment never starts
unless its data follows without a gap, that the read-ahead buffer never
overflows and that every header leaves within 11 cycles of its grant. A
liveness property asks that from every state all committed packets can still
be granted and sent, which fails if a stream can be locked out.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - streams
     - 2, equal weights
     - 4 and the tunnel
   * - segment
     - 20 bytes (2 words)
     - up to 68 bytes (8 words)
   * - read-ahead buffer
     - 4 words
     - 16 words
   * - frame
     - 8 cycles (header, 20 payload bytes, parity)
     - 51 cycles (header, 235 payload bytes, parity)
   * - credit saturation
     - one quantum
     - 4,095 bytes
   * - committed packets a stream
     - 3 descriptors, 2 bank words not yet read
     - 16 descriptors, 512 words

Rates are kept exact (8-byte words, 5 bytes a lane cycle, one word a cycle
from the bank), and the buffer keeps its ratio of two segments. The short
frame puts parity in almost every grant window, which stresses the 11-cycle
rule harder than the real frame does.


What the models leave out
-------------------------

The message model has no tunnel source and no response queue, no reserved
command type, no scrambler or RS code (a codeword is either intact or known
lost) and no lane skew beyond two chunks in the regular run. A second
segment is lost only after the far end has resolved the first, so the merge
never has to untangle two overlapping losses. With a skew of three chunks the
merge part alone has 3.8 million states, and with a window of three segments
as well it has 22.6 million. Both passed their safety checks in single runs
of 43 s and 256 s without the liveness pass, which is too slow at that size,
so they are not in the regular run.

The pipeline model has no tunnel source, no stream switched off and no
weight change, and every segment is a full one. Short segments let a lane
queue up to five of them in its 11-cycle window. With one-word packets as
well, a 12-cycle frame and weights 1 and 2, the model had passed 13.7 million
states after five minutes without finishing, so short and mixed segment
lengths, unequal weights and the longer frame are left to the testbench.
Credits saturate at one quantum, so the model does not show a credit that
has grown large while a stream waited for its data. Ingress admission, descriptor commit and the banks' write side
appear only as committed words. The read-ahead buffer's overflow check can
only fail if the bank side holds more words than the buffer, so the model
keeps three descriptors. With two it could not overflow even without any
room check.

Neither model checks fairness beyond the liveness properties, which ask only
that progress stays possible. Rumur proves them after the search, and that
pass is what limits both models' size.


Decisions where the specification is silent
-------------------------------------------

These choices are built into the models, and the checks pass with them.

* The frame header offset is the number of payload bytes that the segment
  running into the frame occupies in it, so skipping that many bytes lands
  on the first byte after the segment. A segment that ends exactly at the
  frame boundary does not run in, and its offset is 0.
* The far end may declare a segment of a source lost only when it holds a
  later segment of that source, has no header of the missing one in a buffer
  or in progress, and has received the other lane beyond the point 11 cycles
  after the later segment's header. The reason is that a header leaves at most 11
  cycles after its grant and grants of one source are in sequence order, so
  an earlier segment's header can trail a later one by up to 11 cycles. One
  cycle less is caught by the model (fault 5 below).
* The far end needs a merge buffer for each lane that covers the lane skew
  plus those 11 cycles. In the model two segments a lane were enough at
  skews of two and three chunks.
* The synchronizer that carries ``bc_rst_n`` to the read side is two plain
  flops on the pin, without asynchronous assertion. Commands that the read
  side offers during its delay are delivered and not dropped. Its reset
  value under ``core_rst_n`` does not matter: the command FIFO part passes
  with either (213,833 states with "running", 216,881 with "in reset").
* The read-pointer synchronizer on the write side is reset with the write
  pointer, that is by ``core_rst_n`` alone.
* A lane's due time for its next header counts the frame's header and parity
  cycles and the two cycles that segments granted in the last two cycles
  still need before they reach the gearbox. Leaving out either lets a header
  leave 12 cycles after its grant (faults 3 and 4 below).
* A stream is eligible for a lane when its next segment's first word reaches
  the read-ahead buffer at least one cycle before the lane's stream mux needs
  it, and the buffer has room from its oldest unread word for the whole
  segment. The room keeps the read side streaming one word a cycle, which is
  faster than a lane uses words, so the rest of the segment follows in time.
* A lane that is idle when it is granted a 40 to 44-byte segment in the
  middle of a frame shows why the grant and mux registers count. In the
  next cycle that segment's bytes appear to drain in 8 cycles, but they reach
  the gearbox one cycle later, so a second grant in that cycle would leave
  its header 12 cycles after the grant. This follows from the frame's byte
  capacities at the real sizes.
* A refill happens once per decision. If an eligible source still has no
  positive credit after it, the lane is not granted that cycle.


Results
-------

These figures are from ``model/murphi/run_models.sh`` and
``run_models.sh --faults`` on the development machine with four threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time
     - Verdict
   * - ``link_messages.m``
     - 1,122,711
     - 58 s
     - no error, all 17 covers reached, both liveness properties hold
   * - ``grant_pipeline.m``
     - 1,722,823
     - 179 s
     - no error, all 6 covers reached, liveness holds

Each broken variant fails, which shows that the check it aims at can fail.

.. list-table::
   :header-rows: 1

   * - Variant
     - Broken rule
     - Caught by
   * - ``link_messages`` 1
     - the far end declares a loss without waiting
     - segment declared lost that is still in flight
   * - ``link_messages`` 2
     - the frame header offset is one chunk short
     - segment data where a header or idle was expected
   * - ``link_messages`` 3
     - ``bc_rst_n`` resets the write pointer and the read side does not flush
     - stale FIFO entry read
   * - ``link_messages`` 4
     - the flush also clears the offered command
     - offered command withdrawn before it was taken
   * - ``link_messages`` 5
     - the far end waits one cycle less than the header delay
     - segment declared lost that is still in flight
   * - ``grant_pipeline`` 1
     - lane 1 is granted without the data check
     - segment data not there
   * - ``grant_pipeline`` 2
     - the read side ignores the buffer's room
     - read-ahead buffer overflow
   * - ``grant_pipeline`` 3
     - the lane's due time ignores the parity cycles
     - header more than 11 cycles after its grant
   * - ``grant_pipeline`` 4
     - the lane's due time ignores segments still in the grant and mux
       registers
     - header more than 11 cycles after its grant

The command FIFO held with a receiver that could write one ``bc_clk`` cycle
after leaving reset, so the twelve cycles in :doc:`plan` leave a wide margin.
A flush that moves the read pointer several steps at once was caught half way
by the write side's synchronizer in about 21,600 states, and no error followed.
With the deficit round robin a single refill left an eligible stream without
a grant in about 40,000 states. At the real sizes this happens after a
68-byte segment at weight 1 (quantum 16 bytes), which needs four refills
before the credit is positive again.

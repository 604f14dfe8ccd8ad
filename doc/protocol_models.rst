Protocol models
===============

Two Murphi models check the protocols of the CFT before and beside the RTL. The
message model covers the credits between the link layer and the input buffer,
admission, the output handshake with its skid buffer and the core reset. The
pipeline model follows the context pipeline of the Design chapter cycle by
cycle, with the context macro and its forwarding, the row pool, the flush, the
ready queue and the window reads of the egress against the staging writes.
Both are small, at the sizes where requests first collide, and both cover every
interleaving of their inputs at those sizes. The reference model of the
testbench checks the rules of the Interface chapter at the ports of the RTL,
as described at the end of this chapter.

``make model`` builds each model with rumur (Debian package ``rumur``, version
2025.02.02), compiles the generated C with ``cc -O2 -mcx16``, runs it with two
threads and a limit of 300 seconds, and fails when a model reports an error or
a deadlock or does not finish. It does not run in CI. The build folder is
``build/model``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``protocol/cft_messages.m``
     - Message model.
   * - ``protocol/cft_pipeline.m``
     - Pipeline model.
   * - ``protocol/model.mk``
     - The ``model`` target, included by the top Makefile.

Both models are synchronous. One rule fires per clock edge, and its parameters
are the inputs of that cycle, so every sequence of inputs is explored. Fields
that are not in use are undefined, which keeps the state count down and makes a
read of a stale value an error. Rumur's check for states without progress is
on in both models.

Message model
-------------

The model contains the link layer with its credit count, the input buffer (the
port register and three entries behind it), the lookup slot in I1, the
operations in I2 and I3, a pool and an open segment of one context, the ready
queue, the egress with one stage register, the two-entry skid buffer and the
east neighbor. The core reset, the reset sweep, ``READY``, ``MAP_ENABLE`` and
the initial return of credits are modeled as in Design (Admission and credits,
Resets).

In each cycle the inputs choose whether the link layer sends a cell, the level
of ``out_ready``, whether a map access or a flush takes the lookup slot, a step
of the reset and a write of ``MAP_ENABLE``. The link layer and the core may
enter and leave reset up to one cycle apart, in either order.

A cell carries no data. Two marked cells, sent once each after a reset and in
order, stand for any pair of cells, and every other cell is unmarked. A new cell
carries the cells of its segment on beat 0, and every beat carries its index.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Design
     - Model
   * - ``IN_CREDITS``
     - 4
     - 4
   * - Lookup stages after the slot
     - I2, I3
     - I2, I3
   * - Contexts
     - 32
     - 1
   * - Pool
     - 256 rows
     - 4 cells
   * - Cells in a full new cell
     - 5 or more
     - 2
   * - Ready queue
     - 40 entries
     - 2 entries
   * - Beats per new cell
     - 4
     - 4
   * - Skid buffer
     - 2 entries
     - 2 entries
   * - Reset sweep
     - ``CONTEXTS`` cycles
     - 2 cycles

A message that a state does not expect is an error. The model reports a credit
returned to a link layer that holds all its credits, a cell sent to a full
input buffer or before any credit was returned, a beat out of order or a new
cell started inside another at the east neighbor, a beat withdrawn or changed
before it was taken, and an overflow of the pool, the ready queue or the skid
buffer.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - No credit overrun
     - While both sides run, the credits at the link layer, the credits owed,
       the ``in_credit`` flop, the port register and the buffer entries add up
       to ``IN_CREDITS`` once the credits are returned, and to 0 before.
   * - Credits after reset
     - No credit is owed, sent or held by a running link layer before
       ``READY`` and ``MAP_ENABLE`` have both been set since the last core
       reset.
   * - No lost or duplicated cell
     - A marked cell is held in exactly one place from its send until the east
       neighbor receives the last beat of its new cell, unless a core reset
       clears it. It is received once.
   * - Order
     - The second marked cell is never received before the first.
   * - Output rate
     - With ``out_ready`` high, a beat waiting behind the one taken is offered
       in the next cycle.
   * - No deadlock
     - In every cycle with idle inputs (no cell sent, ``out_ready`` high, no
       reset asserted, ``MAP_ENABLE`` written and a flush once the cells ahead
       have passed I3), a weighted count of outstanding work falls. Every step
       of a credit, cell, flush, queue entry and beat lowers it, so every state
       drains, and a drained block holds all its credits at the link layer.

The model leaves out data, drops, the register port beyond ``MAP_ENABLE``, a
second context and the timing of the staging buffer, which the pipeline model
covers. A write that clears ``MAP_ENABLE`` is not modeled, since it has no
effect on the credits.

Pipeline model
--------------

The model follows the pipeline table of the Design chapter. The lookup slot in
I1 grants a flush before a cell that passes admission. I2 reads the context
macro and the context flops at the edge that ends it. I3 runs the pointer loop
with the word of the operation one or two slots ahead, allocates from the
prefetched rows, updates the fill level, closes a full or flushed segment into
the queue's input register and cancels a flush directly behind an accepted
cell of its context. I4 writes back the context word and the next-row link, and
I5 writes the staging bytes. The egress takes the head in E0 and reads one
window per cycle from E1 on, following the row chain and returning each row
with the read that passes its end. A read returns the staging word as it was
before the edge, so a write on the same edge is not seen.

In each cycle the inputs choose whether a cell arrives and for which context
and length, whether a context's timer expires, whether the output holds the
egress back from taking the head, and which free row refills the prefetched
pair. Any timer may expire in any cycle once its open segment holds a byte,
which covers every ``FLUSH_TIMEOUT``. Any free row may be prefetched, which
covers find-first, and the rows are a symmetric set, so rumur reduces states
that differ only in row numbers.

The sizes are scaled so that the relations that decide the order of reads and
writes hold as in the design.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Design
     - Model
   * - Contexts
     - 32
     - 2
   * - Staging rows
     - 256
     - 5
   * - Row
     - 64 bytes, 8 lanes of 8 bytes
     - 2 bytes, 1 lane of 2 bytes
   * - Header bytes ahead of the payload
     - 16
     - 1
   * - Cell payload
     - 1 to 54 bytes
     - 1 to 2 bytes
   * - Full segment
     - 236 bytes
     - 6 bytes
   * - Windows per new cell
     - 4
     - 4
   * - Ready queue
     - 40 entries
     - 2 entries
   * - Prefetched rows
     - 2
     - 2
   * - Stages I1 to I5, E0 to E4
     - as in Design
     - as in Design

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Relation kept
     - Design
     - Model
   * - A cell crosses at most one row end
     - 54 <= 64
     - 2 <= 2
   * - Header and segment fit four windows
     - 16 + 236 <= 256
     - 1 + 6 <= 8
   * - First byte of the closing cell lies in window 2 or later
     - byte 182
     - byte 4
   * - Smallest margin between a write and the read of its byte
     - 3 edges
     - 3 edges
   * - A write can share a word with a byte being read
     - 8-byte words
     - 2-byte words

Two relations are not kept. The scaled egress sends 6 bytes in 4 cycles
against up to 2 arriving per cycle, so unlike the design it falls behind and
the pool fills without help from ``out_ready``. A window never spans two rows,
because a row is one word, but the edge at which each byte is read follows the
design's formula for the window of a byte.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - Row ownership
     - An allocation takes a prefetched row that is free, a staging write goes
       to a row of the writing context, the egress reads and returns only rows
       of the segment's context, and a returned row holds no unread byte.
   * - Data
     - In checker state, every staged byte carries the number (modulo 2) of
       the segment it belongs to, from its write until its read. A read needs
       the byte present and of its segment, and a write needs its place empty.
       Every byte a segment needs is therefore written before it is read, read
       once, and not overwritten before.
   * - Order and header fields
     - The segments of a context leave with consecutive sequence numbers, and
       the sequence in the queue entry matches the bytes read for it.
   * - Pool and queue bound
     - An allocation always finds a prefetched row, the ready queue never
       overflows, a full segment has exactly 6 bytes, and the egress finds the
       first next-row link written when it takes the head.
   * - No deadlock
     - In every cycle with no new cell, the output running and the lowest
       context that can expire doing so, a weighted count of outstanding work
       falls. A drained block holds one row for each context and no unread
       byte.

The model leaves out the header check and drops, the map and its accesses
(which take the slot as an idle cycle does), the packet start, bad and
open-packet fields, the new destination and template (carried in the queue
entry like the sequence), the realigner and the CRC codes, the skid buffer
(represented by the hold at E0), and resets.

What had to be decided
----------------------

These points are not fixed by the Interface and Design chapters, or follow from
them only by an argument, and both models and the RTL take them as stated here.

* ``in_credit`` is driven from a count of credits owed. The initial return adds
  ``IN_CREDITS`` to the count and every cell that leaves the buffer adds one,
  and the flop takes one from the count per cycle. A cell sent against the
  first credit after ``MAP_ENABLE`` leaves the buffer while the initial return
  is still running, so a design that ORs the two pulses into the flop loses a
  credit.
* ``MAP_ENABLE`` gates only the initial return of credits after a core reset.
* While the link layer and the core enter or leave reset a cycle apart, a cell
  sent to a core in reset and a credit returned to a link layer in reset are
  lost, and the reset of the other side clears their count.
* The egress stage register moves into the skid buffer when the skid buffer
  holds at most one beat, decided from its registered count. ``out_ready``
  only decides whether the head beat is taken, and the egress stages stall as
  one unit.
* A flush takes the lookup slot only when the ready queue has room for it and
  every operation in I2 and I3, as a cell does. It needs no free row.
* A context's flush timer restarts when a cell for it is accepted and not when
  its flush takes the slot. No flush is granted while another flush of the
  same context is in flight, and a flush that reaches I3 with an empty segment
  does nothing.
* A flush is cancelled only by an accepted cell of its context in the slot
  directly ahead. A dropped cell there does not cancel it.
* The fill level is forwarded from the operation one slot ahead, like the
  context word, because the context flops are selected into registers at the
  end of I2 and the update of the operation ahead falls on that edge. The word
  is forwarded from one or two slots ahead.
* A context allocates its next row when its write offset reaches the row end
  exactly, so it always owns the row its next byte goes to, and a segment that
  ends at a row end is followed by a link that is already written.
* The staged bytes of a closing cell beyond the segment end belong to the next
  segment, and the queue entry carries the sequence of the closed segment.
* The prefetched rows stay set in the free bitmap until one is taken. The pair
  is refilled from the bitmap as it was before the edge, so a row returned on
  an edge can be prefetched from the next one.

Checks seen to fail
-------------------

Each check was seen to fail on a scratch copy of its model with one known
fault, built under ``build/model``. The fault is not in the models.

.. list-table::
   :header-rows: 1
   :widths: 42 42 16

   * - Fault
     - Report
     - Trace (cycles)
   * - ``in_credit`` as the OR of the initial return and the buffer pop
     - credit count not conserved
     - 7
   * - Initial credits on ``READY`` alone
     - credit before ``READY`` and ``MAP_ENABLE``
     - 4
   * - Port register not cleared by a core reset
     - credit count not conserved
     - 7
   * - Admission without the cells in I2 and I3
     - cell allocates from a full pool
     - 16
   * - Queue room checked for neither cells nor flushes
     - segment closed into a full queue
     - 26
   * - Stage register moves only into an empty skid buffer
     - idle output cycle with a beat waiting
     - 15
   * - Stage register moves into a full skid buffer
     - skid buffer overflow
     - 15
   * - Skid buffer pops without ``out_ready``
     - beat withdrawn before it was taken
     - 14
   * - Flush never closes a segment
     - no progress in an idle cycle
     - 13
   * - Forwarding from one slot ahead only
     - staging write over an unread byte
     - 8
   * - Fill level not forwarded
     - no progress in an idle cycle
     - 12
   * - Flush granted without queue room
     - ready queue overflow
     - 11
   * - Header sequence taken from the context word at E0
     - byte read belongs to another segment
     - 13
   * - Prefetched pair not advanced after a take
     - prefetched row is owned
     - 6
   * - Admission without the cells in flight (rows)
     - allocation finds no prefetched row
     - 9
   * - Flush only of segments of 2 bytes or more
     - no progress in a cycle without new cells
     - 6
   * - Row returned one window early
     - row returned with unread bytes
     - 9
   * - Three more stages on the write side
     - byte read before it was written
     - 10

With the queue room removed only for flushes, the message model finds no
overflow, because at its sizes the cells' own queue check and the pool already
bound the queue. The pipeline model, with two contexts, finds it in 11 cycles.

What the models found
---------------------

The credit count owed is needed, as stated above. With the OR of the two
pulses, a link layer that sends in the first cycle it may after ``MAP_ENABLE``
ends with three credits instead of four.

The order of reads and writes has the margin that the Design chapter claims.
With one or two more stages on the write side and none on the read side, the
pipeline model finds no error (2,822,820 and 4,752,364 states). With three, a
window is read on the edge that writes one of its bytes.

The flush cancel is not needed for the order of reads and writes. Without it,
the pipeline model finds no error (1,638,100 states), because a cell one slot
ahead of the flush writes its bytes two edges before window 0 is read. The
cancel remains for the timer rule of the Interface chapter, and a bench run has
to check it by its effect at the ports.

A cell of the same context may write the word that holds a segment's last byte
on the edge that reads it. The pipeline model shows it 11 cycles after the reset sweep,
with a 3-byte flushed segment and a cell two slots after the flush, and the
model of the staging macro that returns the old word keeps the data right.

A first next-row link written one edge later than I4 is still in time for E0
(no error in 1,658,532 states).

Results
-------

Measured with ``make model`` on the development machine, two threads each.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Model
     - States
     - Rules fired
     - Run time
   * - Message model
     - 1,185,027
     - 19,383,302
     - 89 s
   * - Pipeline model
     - 1,658,532
     - 15,464,820
     - 123 s

The whole target, with generation and compilation, took 3 minutes 38 seconds.

Reference model and testbench
-----------------------------

The self-checking testbench (``tb/cft_tb.sv``) acts as the link layer, the east
neighbor and the register master, and checks every new cell against the
reference model (``model/cft_model.sv``). The model follows the Interface
chapter cell by cell rather than cycle by cycle. An accepted cell appends its
bytes to its context's stream, together with the destination and template of
the map entry it was accepted under, its packet flags and its send cycle. A
drop charged to a context adds a bad mark to the stream. When the last beat of
a new cell is taken, the model takes the cell's length from the front of its
context's stream and checks the payload, the header fields, the start, the bad
flag, the sequence number, both codes and the order of closing.

A full segment holds 236 bytes. A new cell with flag bit 1 set ends between two
cells, and the ports do not show whether a flush or a cut closed it. The model
takes it as cut when the context's next cell came under other fields and was
sent before the new cell's beat 0, and as flushed when there is no such cell.
A flushed segment must follow an expiry of the timer and close within the
closing window. A cut segment closes when its cutting cell is accepted, so it
must leave in that cell's place among the other closings. The cutting cell's
own marks, for a start while a packet is open or a continuation while none is,
fall in the next segment, which holds its first byte. When the timer also
allows a flush ahead of the cutting cell, the bad flag decides wherever a cut
would set it and a flush would not. Otherwise the cell counts as either, and
``FLUSHES`` may count it or not.

Every byte of a segment must have been accepted under the destination and
template in the cell's header. A cell that may meet a map write, because it was
sent after the request or still waited in the input buffer, may use either
entry, and the segment that carries its bytes decides which one it used.

The bench runs are listed in ``design.json`` and ``tb/bench.mk``. A run passes
when its last line is ``BENCH PASS``. Each run starts from power-up, and
``review`` runs its six parts one after another, each from its own power-up.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Stimulus and checks
   * - ``workload``
     - Ten phases of 2,000 cycles with random, full, short and mostly full
       payloads over 40, 24 or 3 destinations, with flushing off. Every cycle
       of the window must carry a cell.
   * - ``adversarial``
     - Full cells in fixed rotations over 8, 24, 2 and 1 contexts. Every cycle
       must carry a cell.
   * - ``latency``
     - Twelve cells that each close a full segment with the egress idle. Beat 0
       must leave within 13 cycles.
   * - ``errors``
     - Header, map and payload drops, disabled entries and entries that name
       contexts 24 and 31, then a random mix with 12% errors and 5% packet
       faults under backpressure.
   * - ``backpressure``
     - The pool filled in row order, ``out_ready`` held low or high 3% of the
       time, and flushes against a full ready queue.
   * - ``flush``
     - Flushes of part segments and of a remainder, a cell swept across the
       expiry and the closing window, the same against a cell that closes a
       full segment, and writes to the lane word being read.
   * - ``reset_core``
     - Power-up with random flop and memory contents, core resets in
       mid-traffic and across register accesses, and the credit return after
       ``MAP_ENABLE``. Run with two seeds.
   * - ``reset_register``
     - Register resets during a map write, a read and an acknowledged access,
       under full traffic.
   * - ``slots``
     - Map writes and reads under full traffic, with seeds 1 and 2. The cycles
       without a cell must not exceed the map accesses. Each rewrite changes
       the fields of the only entry of its context and cuts its segment. Cells
       in the input buffer then meet writes that move them to another context.
   * - ``registers``
     - Reset values, masks, unused addresses, ``MAP_STAGE``, map read after
       write, and counters read under traffic.
   * - ``review``
     - ``ready_toggle``, ``flush_stall``, ``lost_first``, ``map_retarget``,
       ``short_packets`` and ``flush_rate``, described below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Part of ``review``
     - Stimulus and checks
   * - ``ready_toggle``
     - A backlog of full segments drained with ``out_ready`` low in patterns on
       every beat position. No beat is lost or repeated, and a beat leaves in
       every cycle while ``out_ready`` is held high.
   * - ``flush_stall``
     - Five rounds of one cell per context, each flushed, with ``out_ready``
       held low.
   * - ``lost_first``
     - The first cell of a packet lost to the HEC, the payload code and a
       disabled entry, with and without bytes ahead of it.
   * - ``map_retarget``
     - An entry rewritten under an open segment of 100 bytes, followed by 162
       bytes under the new entry, for a new destination, the same with the
       packet open, a new template and unchanged fields. A change must cut
       the segment under the old fields, with both segments bad when the
       packet is open, and no byte accepted under the old entry may leave
       under the new header. Unchanged fields must not cut. ``FLUSHES`` must
       count the last flush alone. A segment flushed before the rewrite takes
       effect, and one left by disabling the entry, must leave under the old
       fields. Then sixteen rounds of random traffic with 1% drops and 1%
       packet faults, in which the entries of four contexts are rewritten
       with new fields and the traffic pauses, so that flushes meet cuts.
   * - ``short_packets``
     - One-cell packets of 40, 1, 13 and 54 bytes on one context in every
       cycle, with the start field of each new cell checked.
   * - ``flush_rate``
     - Context 0 takes every free cycle with 54-byte cells. Each other context
       gets one 20-byte cell a period of 2,139 cycles, spread over the period
       or in consecutive cycles, with ``FLUSH_TIMEOUT`` at 2048. After a
       period of warm-up, every cycle of a window of three periods (about 69
       flushes) must carry a cell. The period is longer than the timeout and
       the closing window, so each 20-byte cell must leave alone in a flushed
       cell. Its beat 0 must leave within ``FLUSH_TIMEOUT`` + 64 + 13 cycles
       of the cell's send, or directly after the last beat of the cell ahead
       of it.

Each check below was seen to fail on a scratch copy of the RTL with one known
fault, built under ``build/bench``. The first two faults are the design as it
was before flushes left the lookup slot and cuts were added.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Fault
     - Run
     - Report
   * - A flush takes the lookup slot
     - ``flush_rate``
     - accepted 6348 cells in 6417 cycles (0.9892) with 69 flushes
   * - No cut on a map change
     - ``slots``, ``review``
     - sent under destination 0x0b0b and template 0xa0a0a0a0, but its payload
       bytes 0 to 53 were accepted under destination 0x0a0a
   * - Timer compare 100 cycles late
     - ``flush``
     - no flushed cell of context 3 within FLUSH_TIMEOUT 100 + 64 + 13 cycles
       of its last cell
   * - Timer compare 100 cycles late
     - ``flush_rate``
     - only 0 flushes in three periods
   * - Cut segment not marked bad for an open packet
     - ``review``
     - bad flag 0, expected 1 (cut by legacy cell 7, packet open 1)
   * - Next segment not marked bad after a cut inside a packet
     - ``review``
     - bad flag 0, expected 1 (flushed)
   * - ``FLUSHES`` also counts cuts
     - ``review``
     - FLUSHES rose by 2, expected 1 for the last segment alone
   * - A template change alone does not cut
     - ``review``
     - sent under destination 0x0a0a and template 0xc0c0c0c0, but its payload
       bytes 0 to 53 were accepted under destination 0x0a0a and template
       0xa0a0a0a0

A flush that closes up to about 70 cycles late cannot be told from a timely
one at the ports while the egress is busy, because the order of a flushed
segment against segments closed within 64 cycles of it is free. ``flush`` checks
the bound with the egress idle, and ``flush_rate`` checks that each flush
closes before the context's next cell.

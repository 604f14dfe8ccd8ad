Protocol models
===============

Two Murphi models check the protocols of the CFT before and beside the RTL. The
message model covers the credits between the link layer and the input buffer,
admission, the flush and the segment cut as they fill the ready queue, the
output handshake with its skid buffer and the core reset. The pipeline model
follows the context pipeline of the Design chapter cycle by cycle, with the
context macro and its forwarding, the context flops, the row pool, the flush
that closes beside the cell, the segment cut, the ready queue with its two input
registers and the window reads of the egress against the staging writes. Both
are small, at the sizes where requests first collide, and both cover every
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
port register and three entries behind it), the lookup slot in I1, the cells in
I2 and I3, the flush pick, select and close, a pool and an open segment of one
context, the ready queue, the egress with one stage register, the two-entry skid
buffer and the east neighbor. The core reset, the reset sweep, ``READY``,
``MAP_ENABLE`` and the initial return of credits are modeled as in Design
(Admission and credits, Resets).

In each cycle the inputs choose whether the link layer sends a cell, the level
of ``out_ready``, whether a map access takes the lookup slot, whether a flush is
picked, whether the cell in I3 cuts its segment, a step of the reset and a
write of ``MAP_ENABLE``. A flush may be picked in any cycle in which the open
segment holds a cell, no flush is in flight and the queue has room, which
covers every ``FLUSH_TIMEOUT``. The map fields are not modeled, so any cell in
I3 may cut a segment that holds a cell, unless a flush closes the segment in the
same cycle. The link layer and the core may enter and leave reset up to one
cycle apart, in either order.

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
   * - Flush stages
     - Pick, select, close
     - Pick, select, close
   * - Contexts
     - 24
     - 1
   * - Pool
     - 256 rows
     - 4 cells
   * - Cells in a full new cell
     - 5 or more
     - 2
   * - Ready queue
     - 41 entries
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

The design's room test reserves four queue entries, for the cells in I2 and I3,
a cell taken in I1 and a flush picked in the same cycle, and counts the flushes
between pick and close as held. The model counts the cells in I2 and I3 and the
flushes in flight instead, and takes a cell or picks a flush while fewer than
two entries are held or in flight. Whenever the design's test passes, the
model's passes too at the same queue size, so the model admits at least as much
as the design.

A message that a state does not expect is an error. The model reports a credit
returned to a link layer that holds all its credits, a cell sent to a full
input buffer or before any credit was returned, a beat out of order or a new
cell started inside another at the east neighbor, a beat withdrawn or changed
before it was taken, a flush that closes an empty segment, and an overflow of
the pool, the ready queue or the skid buffer.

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
       clears it. It is received once, whether its segment closes full, by a
       flush or by a cut.
   * - Order
     - The second marked cell is never received before the first.
   * - Output rate
     - With ``out_ready`` high, a beat waiting behind the one taken is offered
       in the next cycle.
   * - No deadlock
     - In every cycle with idle inputs (no cell sent or cut, ``out_ready``
       high, no reset asserted, ``MAP_ENABLE`` written and a flush picked
       whenever one may be), a weighted count of outstanding work falls. Every
       step of a credit, cell, flush, queue entry and beat lowers it, so every
       state drains, and a drained block holds all its credits at the link
       layer.

The model leaves out data, drops, the register port beyond ``MAP_ENABLE``, a
second context and the timing of the staging buffer, which the pipeline model
covers. With one context, a cell and a flush never close segments in the same
cycle, so two queue arrivals in one cycle are checked only in the pipeline
model. A write that clears ``MAP_ENABLE`` is not modeled, since it has no
effect on the credits.

Pipeline model
--------------

The model follows the pipeline table of the Design chapter. The lookup slot in
I1 goes to a cell that passes admission. I2 reads the context macro and the
context flops at the edge that ends it. A flush that closes the same context on
that edge clears the fill level on the way in, and a read pointer written on
that edge is taken from I4. I3 runs the pointer loop with the word of the cell
one or two slots ahead, allocates from the prefetched rows, cuts the segment
when the cell comes under other map fields, updates the fill level and closes a
full or cut segment into the cell's queue input register. I4 writes back the
context word, the next-row link and, a cycle after I3, the read pointer. I5
writes the staging bytes.

A flush is picked, selected and closed in three consecutive cycles. The pick
takes the lowest context whose timer has expired, whose segment holds a byte
and that has no flush in flight, while the queue has room. The select registers
the context's fill level and cancels the flush when a cell of the context is in
I3. The close comes in the I3 of the next cell. It puts an entry read from the
context's flops into the flush's queue input register and empties the segment,
and a cell of the same context in I3 beside it starts the next segment. Both
input registers move into the queue in the next cycle, the cell's entry first.

The egress takes the head in E0, numbers it from its own count for the context,
and reads one window per cycle from E1 on. It starts at the row and offset in
the entry and follows the row chain, returning each row with the read that
passes its end. A read returns the staging word as it was before the edge, so a
write on the same edge is not seen.

In each cycle the inputs choose whether a cell arrives and for which context
and length, whether the cell in I3 cuts its segment, whether a context's timer
expires, whether the output holds the egress back from taking the head, and
which free row refills the prefetched pair. Any timer may expire in any cycle
once its open segment holds a byte, which covers every ``FLUSH_TIMEOUT``. The
map fields are not modeled, so the cut is an input. It is offered only to the
cells of the last context, which covers a cut beside a flush of the other
context and a flush right after a cut while keeping the run inside its time
limit. Any free row may be prefetched, which covers find-first, and the rows are
a symmetric set, so rumur reduces states that differ only in row numbers.

The sizes are scaled so that the relations that decide the order of reads and
writes hold as in the design.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Design
     - Model
   * - Contexts
     - 24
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
   * - Ready queue, input registers included
     - 41 entries
     - 4 entries
   * - Entries that admission reserves
     - 4
     - 4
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
     - 2 edges (cut segment)
     - 2 edges
   * - A write can share a word with a byte being read
     - 8-byte words
     - 2-byte words

Two relations are not kept. The scaled egress sends 6 bytes in 4 cycles
against up to 2 arriving per cycle, so unlike the design it falls behind and
the pool fills without help from ``out_ready``. A window never spans two rows,
because a row is one word, but the edge at which each byte is read follows the
design's formula for the window of a byte.

The queue uses the design's room test at four entries. A cell is then taken
only while the queue, both input registers and both flush stages are empty, so
the queue cannot overflow, and no cell is in I2 in a flush's closing
cycle. The clear of the selected fill level on that edge is therefore not
exercised. A version with five entries and no cuts had passed 7 million states
after 10 minutes without finishing.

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
     - The sequence number that the egress counts for a context matches the
       number of the segment whose bytes it reads, so the segments of a
       context leave in the order in which they closed. The row and offset in
       each entry, from the read-pointer flops or forwarded, lead to the
       segment's first byte.
   * - Pool and queue bound
     - An allocation always finds a prefetched row, the input registers, the
       store and the head never hold more than the queue's entries, a full
       segment has exactly 6 bytes, and the egress finds the first next-row
       link written when it takes the head.
   * - No deadlock
     - In every cycle with no new cell or cut, the output running and the
       lowest context that can expire doing so, a weighted count of
       outstanding work falls. A drained block holds one row for each context
       and no unread byte.

The model leaves out the header check and drops, the map and its accesses
(which take the slot as an idle cycle does), the compare of the map fields, cuts
on context 0, the packet start, bad and open-packet fields, the new destination
and template (carried in the queue entry like the row and offset), the
realigner and the CRC codes, the skid buffer (represented by the hold at E0),
and resets.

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
* A flush is picked only while the ready queue has room by the same test as a
  cell, and the flushes between pick and close count as held entries. It needs
  no free row and no lookup slot.
* A context's flush timer restarts when a cell for it is accepted. No flush is
  picked while another flush of the same context is in flight, and a flush
  whose select finds the segment empty does nothing.
* A flush is cancelled only by an accepted cell of its context in I3 in the
  select cycle. A dropped cell there does not cancel it.
* The flush's queue entry takes its length from the fill level registered in
  the select cycle, and its row and offset from the read-pointer flops at the
  close. Those flops hold every cell that was in I3 two or more cycles before
  the close, and the cell one cycle before would have cancelled the flush.
* A cell of the flushed context in I3 in the closing cycle is left out of the
  flushed segment and starts the next one, as after a cut.
* The read pointer is written from I4, a cycle after I3, whenever a cell starts
  a segment or closes one full. The selection at the end of I2 takes it from I4
  when it is written on the same edge, and I3 forwards it from the cell one
  slot ahead.
* In a cycle in which a cell and a flush both close a segment, the two belong
  to different contexts, and the cell's entry goes into the queue first.
* The fill level is forwarded from the cell one slot ahead, like the context
  word, because the context flops are selected into registers at the end of I2
  and the update of the cell ahead falls on that edge. A flush that closes the
  context on that edge clears the selected fill level. The word is forwarded
  from one or two slots ahead.
* A context allocates its next row when its write offset reaches the row end
  exactly, so it always owns the row its next byte goes to, and a segment that
  ends at a row end is followed by a link that is already written.
* The staged bytes of a closing cell beyond the segment end belong to the next
  segment. The sequence number is not in the queue entry. The egress counts it
  for each context as it takes the entries.
* The prefetched rows stay set in the free bitmap until one is taken. The pair
  is refilled from the bitmap as it was before the edge, so a row returned on
  an edge can be prefetched from the next one.

Checks seen to fail
-------------------

Each check was seen to fail on a scratch copy of its model with one known
fault, built under ``build/model``. The fault is not in the models. The faults
below were run on the models as they are now.

.. list-table::
   :header-rows: 1
   :widths: 42 42 16

   * - Fault
     - Report
     - Trace (cycles)
   * - Flush not cancelled by a cell of its context in I3 in the select cycle
       (pipeline model)
     - first next-row link not written when the egress takes the head
     - 13
   * - Flush not cancelled by a cell of its context in I3 in the select cycle
       (message model)
     - flush closes an empty segment
     - 12
   * - Flush's entry lost when the cell's entry arrives in the same cycle
     - drained pool holds an unread byte
     - 13
   * - A cell of the flushed context in I3 in the closing cycle kept in the
       flushed segment
     - segment leaves out of order
     - 9
   * - Read pointer written late not taken from I4 at the end of I2
     - byte read before it was written
     - 11
   * - No read-pointer write for the segment that a cut starts
     - byte read before it was written
     - 13
   * - A cut drops the open segment (message model)
     - marked cell not held exactly once
     - 10
   * - Flush picked without queue room
     - ready queue overflow
     - 13
   * - Flush picked only for segments of 2 bytes or more
     - no progress in a cycle without new cells
     - 13
   * - Flush never closes a segment (message model)
     - no progress in an idle cycle
     - 13
   * - Queue room checked for neither cells nor flushes (message model)
     - segment closed into a full queue
     - 14
   * - Two more stages on the write side
     - byte read before it was written
     - 7

The faults below were seen to fail on the models before the flush left the
lookup slot. The parts of the models that they touch are unchanged.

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
   * - Stage register moves only into an empty skid buffer
     - idle output cycle with a beat waiting
     - 15
   * - Stage register moves into a full skid buffer
     - skid buffer overflow
     - 15
   * - Skid buffer pops without ``out_ready``
     - beat withdrawn before it was taken
     - 14
   * - Forwarding from one slot ahead only
     - staging write over an unread byte
     - 8
   * - Fill level not forwarded
     - no progress in an idle cycle
     - 12
   * - Prefetched pair not advanced after a take
     - prefetched row is owned
     - 6
   * - Admission without the cells in flight (rows)
     - allocation finds no prefetched row
     - 9
   * - Row returned one window early
     - row returned with unread bytes
     - 9

Three faults were not seen to fail, because the models are too small for them.
With the flushes in flight left out of the room test, the message model finds no
overflow (1,459,439 states), since with one context its cells and flushes close
at most one segment a cycle. The pipeline model, with the same fault and with a
reserve of three entries instead of four, did not finish within 300 seconds and
had found no error by then. Without the clear of the selected fill level by a
flush on the same edge, the pipeline model finds no error (2,566,004 states,
with cuts on both contexts), because at its queue size no cell is in I2 in the
closing cycle.

What the models found
---------------------

The credit count owed is needed, as stated above. With the OR of the two
pulses, a link layer that sends in the first cycle it may after ``MAP_ENABLE``
ends with three credits instead of four.

A cut narrows the margin between the staging writes and the window reads. The
last cell of a cut segment can be in I3 one cycle before the cutting cell, so
its write comes two edges before window 0 is read, one edge less than for a
full or flushed segment. With two more stages on the write side and none on the
read side, the pipeline model reads a byte on the edge that writes it, in 7
cycles, with two cells of context 1 back to back and the second cutting. With
one more stage it finds no error (2,984,936 states). The write side may
therefore take one more stage without a matching stage on the read side, not
two.

The flush cancel is needed for the data as well as for the timer rule of the
Interface chapter. Without it, a flush whose select registered the fill level
before a cell of its context passed I3 closes the segment at that level and
empties it, and the cell's bytes are left behind.

A cell of the same context may write the word that holds a segment's last byte
on the edge that reads it. The model of the staging macro returns the old word,
which keeps the data right.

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
     - 1,314,065
     - 23,373,508
     - 143 s
   * - Pipeline model
     - 2,122,464
     - 23,320,140
     - 202 s

The whole target, with generation and compilation, took 5 minutes 53 seconds.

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

A cell that starts a segment under other fields than the cell before it, with
its packet open, has split the packet, and that segment must carry the bad
flag. This holds whether a cut, a full close at exactly 236 bytes or a flush
emptied the segment before the cell. The fields of both cells are known from
the headers that carried them.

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
       ``MAP_ENABLE``. A core reset then falls in each cycle from the send of
       a lone cell until after its flushed cell's first beat, and ``FLUSHES``
       must read 0 after each. Run with two seeds.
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
       fields. While two entries of one context are rewritten in turn, a cell
       under the old fields that closes a segment at exactly 236 bytes,
       followed in the next cycle by a cell under the new fields, must not
       cut the empty segment. With the packet open across that close, for a
       new destination and for a new template, the full segment must leave
       without the bad flag and the next one under the new fields with it.
       Then sixteen rounds of random traffic with 1%
       drops and 1% packet faults, in which the entries of four contexts are
       rewritten with new fields and the traffic pauses, so that flushes meet
       cuts.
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
fault, built under ``build/``. The first two faults are the design as it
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
   * - No bad mark for a packet split without a cut
     - ``review``
     - new cell of context 3 sequence 15: bad flag 0, expected 1 (flushed);
       legacy cell 41 starts it under other fields than the cell before, with
       the packet open

A flush that closes up to about 70 cycles late cannot be told from a timely
one at the ports while the egress is busy, because the order of a flushed
segment against segments closed within 64 cycles of it is free. ``flush`` checks
the bound with the egress idle, and ``flush_rate`` checks that each flush
closes before the context's next cell.

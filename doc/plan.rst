Design
======

The CFT receives legacy fabric cells of 64 bytes on its west edge and sends
next-generation cells of 256 bytes on its east edge. Its core clock runs at
1.0625 GHz (941 ps), and a register port on its own 5 ns clock loads the
destination map and reads the counters. What is seen at the ports is specified
in the Interface chapter. This chapter describes how the block produces it, and
derives the sizes and margins that the design rests on.

A legacy cell enters through a credit-controlled input buffer. The header unit
checks the HEC, the length and the payload CRC-16 and looks up the legacy
destination in the destination map, which gives the new destination, a header
template and one of ``CONTEXTS`` contexts. The context pipeline appends the
cell's valid payload bytes to its context's byte stream, and the ingress rotator
writes them into the staging buffer at the context's write pointer.

The staging buffer is one pool of 256 rows of 64 bytes. Each context holds a
chain of rows, linked in the order in which it writes them. When a context's
open segment reaches 236 bytes, when its flush timer expires, or when a cell
arrives under other map fields than the segment's bytes, the segment is closed
and an entry with its header fields and the place of its first byte goes into
the ready queue. The egress unit takes the oldest entry, reads the segment
along its row chain, realigns it behind a 16-byte header, appends the CRC-32 and
sends the new cell as four beats.

The block accepts one legacy cell in every cycle for any mix of contexts and
flushes. Three properties of the design make this possible. The write pointer
of a context is updated in one cycle, so back-to-back cells of one context
never stall. The rows of the pool go to whichever contexts hold bytes, so a
context that waits behind others for the egress never runs out of room. A flush
reads its context from flops and closes its segment beside the cell of the
same cycle, so it takes no cycle from the ingress. The block is built with
``CONTEXTS`` = 24, the value that the first synthesis chose (see Area).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Work
   * - Input buffer
     - ``cft_in_buffer``
     - Port register and a queue of three entries behind it, bypassed when
       empty, payload CRC-16, credit return.
   * - Header unit
     - ``cft_header``
     - Lookup slot, HEC and length check, payload check, map lookup, map
       accesses from the register port.
   * - Context pipeline
     - ``cft_context``
     - Context read, forwarding, pointer and fill update, segment cuts, drop
       and bad-mark decisions, write-back, per-context flops, flush timers,
       the flush pick and the flush close.
   * - Row pool
     - ``cft_row_pool``
     - Free-row bitmap with two prefetched rows, free-row count, next-row
       links for the 256 rows.
   * - Ingress rotator
     - ``cft_write_rotator``
     - Byte rotation of the payload by the write offset in one stage, byte
       masks and row numbers for the eight lanes, lane registers.
   * - Staging buffer
     - ``cft_staging``
     - Sixteen staging macros behind ``cft_staging_ram``.
   * - Scheduler
     - ``cft_scheduler``
     - Ready queue, oldest first, taking up to two entries in a cycle.
   * - Egress unit
     - ``cft_egress``
     - Sequence numbers, window reads along the row chain, row release,
       realigner, new header with CRC-16, CRC-32 trailer, skid buffer.
   * - Register port
     - ``cft_reg_port``
     - Handshake and its crossings, ``MAP_STAGE``, ``CONTROL``,
       ``FLUSH_TIMEOUT``, counters, register decode.
   * - Wrappers
     - ``cft_sync``, ``cft_reset_sync``, ``cft_clock_gate``,
       ``cft_map_ram``, ``cft_context_ram``, ``cft_staging_ram``
     - Synchronizers, clock gate and macro wrappers. Only the macro wrappers
       instantiate macros, and only ``cft_clock_gate`` instantiates a clock
       gate cell.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 20 7 11 16 32

   * - Role
     - Macro
     - Count
     - Ports
     - Size (um)
     - Organization
   * - Map
     - ``fakeram_256x64``
     - 1
     - 1RW
     - 16.72 x 42.00
     - 256 entries of 64 bits, indexed by the legacy destination.
   * - Context state
     - ``fakeregfile_32x46``
     - 1
     - 1R1W
     - 6.08 x 16.80
     - One word per context, its write pointer.
   * - Staging
     - ``fakeregfile_128x64``
     - 16
     - 1R1W, bit mask
     - 8.36 x 33.60
     - Lane ``L`` holds bytes ``8L`` to ``8L+7`` of every row. Macro A of a
       lane holds rows 0 to 127 and macro B rows 128 to 255.

All three masters have their pins on one edge, on M4. Their Liberty views are
typical only, so every figure below that rests on a macro's timing or power is
an estimate, and timing derates the macros by 10% in the flow as in sign-off.
The project's behavioural models of the macros return the old word when a word
is read on the edge that writes it, hold the read data while the read clock is
stopped or the read enable is low, and apply write masks bit by bit.

Pipeline
--------

The cycles below are counted from cycle 0, in which ``in_valid`` is high at the
port, for a cell that meets an empty input buffer and completes a segment while
the ready queue and the egress are idle and no map access takes its slot.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Cycle
     - Stage
     - Work
   * - 0
     - Port
     - The port register, one of the input buffer's entries, captures the
       cell at the edge that ends the cycle.
   * - 1
     - I1
     - Payload CRC-16 from the port register, kept with the cell if it has to
       wait. Lookup slot, granted to a map access before the cell. Map address
       at the map macro. The cell leaves the buffer and sets the ``in_credit``
       flop.
   * - 2
     - I2
     - Map data (valid, enable, context, new destination, template). HEC and
       length check, payload check, accept or drop. Context macro read
       address, and the context's flops selected into registers. Compare of
       the context with the operations one and two slots ahead.
   * - 3
     - I3
     - Pointer loop, with the context word from the macro or forwarded.
       Carry into the prefetched row, test for a cut, fill update, test for
       a full segment, bad marks. A flush may close another segment beside
       the cell. Queue entries into the scheduler's two input registers, cell
       into the rotator.
   * - 4
     - I4
     - Write-back of the context word from the registered results, next-row
       link written. Rotation of the payload by the write offset (0 to 63
       bytes) in one stage, byte masks and lane rows. Queue head loaded from
       the input register.
   * - 5
     - I5 and E0
     - Staging write at the edge that ends the cycle. The egress takes the
       head, looks up the next-row link of the segment's first row, takes the
       context's sequence number and forms the new header with its CRC-16.
   * - 6
     - E1
     - Read addresses of beat 0 at the staging macros.
   * - 7
     - E2
     - Read data, lane select between macros A and B, rotation by 1, 2 and 4
       bytes.
   * - 8
     - E3
     - Rotation by 8, 16 and 32 bytes, bytes carried from the previous
       window, header, zero fill.
   * - 9
     - E4
     - CRC-32 of the beat.
   * - 10
     - E5
     - CRC-32 fold and trailer, beat into the output register.
   * - 11
     - Port
     - Beat 0 on ``out_data``.

Beat 0 therefore leaves 11 cycles after its cell was on ``in_data``, which the
``latency`` bench run measures, against the 13 cycles of the Interface chapter
(Rate and latency). The neighbours size their buffers on the 13 cycles, so the
two spare cycles can take stages that timing may still need without moving that
figure.

A beat reads the staging buffer only after the writes of the bytes it needs.
Window ``b`` of a segment is read at the edge that ends cycle ``6+b`` at the
earliest. It starts 16 bytes, the room for the header, before the first lane
boundary at or after the segment's first byte, and 64 bytes further for each
beat, so it holds segment bytes from ``64b-16`` at the lowest to ``64b+54`` at
the highest. The closing cell writes segment bytes from 182 on at the edge that
ends cycle 5, because the segment holds fewer than 236 bytes before it and the
cell carries at most 54. A cell ``k`` slots ahead of it writes bytes from
``182-54k`` on at the edge that ends cycle ``5-k``. The nearest case is the
closing cell's write and window 2, which reaches byte 182 and is read three
edges later. Every other write comes four or more edges before the first read
of its bytes. A flushed segment's last cell is accepted at least two cycles
before the flush closes it (see Flush timer and the lookup slot), so its write
also comes three edges before window 0 is read. A cut segment's last cell is
accepted at least one cycle before the cut, so its write comes two edges
before window 0 is read. The write side may therefore take one more stage
without a matching stage on the read side, since a second one fails for two
cells of one context back to back when the second cuts the segment. A stage
added on the read side is always safe.

A later cell may write other bytes of a word on the edge that reads it. The read
returns the old word, whose bytes for this segment were written at an earlier
edge, and the write mask leaves the other bytes alone. The next-row links follow
the same order. A cell that crosses a row end writes its link at the edge that
ends its cycle 4, and the egress reads the first link of the segment in cycle 5
of the closing cell and the later links in the following cycles. Bytes of a
window beyond the segment's end may be read through a link that is not yet
written, and the zero fill replaces them.

Context pipeline and the pointer loop
-------------------------------------

Each context has one word in the context macro and a set of flops.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Context macro word
     - Bits
     - Meaning
   * - Write row
     - 8
     - Row that the context's next byte goes to.
   * - Write offset
     - 6
     - Byte offset of the next byte in that row.
   * - Spare
     - 32
     - Written 0.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Context flops
     - Bits
     - Meaning
   * - Fill level
     - 8
     - Bytes in the open segment, 0 to 235.
   * - Segment start
     - 8
     - Offset of the first packet start in the open segment, 255 for none.
       Read only while the segment holds bytes.
   * - Read pointer
     - 14
     - Row and offset of the first byte of the open segment, which the queue
       entry takes when the segment closes.
   * - Flush timer
     - 12
     - Cycles since the last accepted cell, held at 4095.
   * - Open packet, bad
     - 2
     - Packet state from the Interface chapter (Contexts and new cells).
   * - New destination, template
     - 48
     - Map fields of the last accepted cell, which are those of every byte in
       the open segment.

The fill level and the flags are flops because a header drop must mark every
context with an open packet in one cycle, and because the flush logic watches
every context at once. Everything else that a closed segment's queue entry
needs is in flops too, so that a flush reads none of it from the macro. The
macro keeps only the write pointer, whose forwarding forms the single-cycle
loop. The sequence number is counted in the egress (see Egress).

The flops of the context named in I2 are selected into registers at the end of
I2, so that I3 finds them in flops as it finds the context word at the macro's
output. A flush that closes the same context on that edge empties it, and the
selected fill level and bad mark are cleared on the way in. Flops written at
the end of I3 are taken from the operation one slot ahead when it named the same
context. The read pointer is written a cycle late from that operation's
registered result, so the selection into registers takes it from there when it
is being written on the same edge.

The loop that limits back-to-back cells closes in one cycle. The context macro
is read at the edge that ends I2, and an operation's word is written back at the
edge that ends the cycle after its I3, from registered results. An operation in
I3 takes its word from the operation one slot ahead when that one named the same
context, because its result is still in registers. Otherwise it takes the word
from the operation two slots ahead, whose write-back falls on the edge of the
read and is not seen, and otherwise from the macro. The compares that steer this
select are made in I2 and held in flops.

After the select, I3 compares the write offset with the room left in the row
(64 - ``L``) to decide the carry into the prefetched row, adds ``L`` to the fill
level and tests for a full segment. When the fill reaches 236, the segment is
closed at exactly 236 bytes and the rest of the cell starts the next one. The
new offset and row are formed in the next cycle from the registered base, step
and choice, both for the write-back and for the select of the next operation.
The loop is therefore one flop-to-flop stage (the registered result, a 6-bit
add, the three-way select and back), and the paths from the macro's read data
end in flops. Both fall under budgets in Clocks and timing budgets.

A cell cuts the open segment when the segment holds bytes and the cell's new
destination or template differs from the kept fields. I3 compares the 48 bits of
the cell's map fields with the kept fields selected at the end of I2. The header
unit compares them in I2 with the fields of the cell then in I3, and I3 takes
that result instead when the cell one slot ahead named the same context, so that
the forward select comes last in the fill update. The cut closes the segment as
it stands, with its own fields, length, start and read pointer, and with bit 1
of the flags set. The cell's bytes start the next segment at the cell's write
pointer. A packet that is open at the cut is marked bad in the cut segment and
again in the next one. A cell without SOP while no packet is open marks only the
next segment, since its bytes are there. The cut needs no macro access and no
slot, and the cell's write pointer and staging write go on as for any cell. A
cell closes at most one segment, because after a cut it starts from an empty
segment with at most 54 bytes.

A flush that closes the cell's context in the cycle of the cell's I3 (see Flush
timer and the lookup slot) takes the segment without the cell, and the cell
starts the next segment as after a cut. The read pointer is written from the
cell's write pointer whenever a cell starts a segment, after a cut, after a
flush or into an empty context, and from the point where a full segment ends
when a cell closes one.

A cell that fails a check in the Interface chapter (Cell checks and drops) is
marked for dropping in I2. In I3 it writes nothing to the context word, the
staging buffer or the queue, and only sets bad marks in the flops.

Staging pool and row chains
---------------------------

A row is the 64 bytes at one word address across the eight lanes. Row ``r``
lies in macro A of every lane for ``r`` below 128, and in macro B at word
``r - 128`` otherwise.

A cell writes its bytes from the context's write offset on. When they pass the
end of the row, the rest goes to the start of the next row of the chain. A
cell carries at most 54 bytes, so its wrapped part ends at least 11 bytes
before its first byte, in an earlier lane, because a lane is 8 bytes wide.
Each lane is therefore written in at most one row per cell, in one of its two
macros, with a byte mask.

The egress reads a segment as four windows. A window takes one word from each
lane, from the current row for lanes at or after the window's starting lane and
from the next row for the earlier lanes. Each macro therefore sees at most one
read and one write per cycle, which its 1R1W ports carry.

The row pool keeps a free bitmap, a count of free rows and a next-row link for
every row. A find-first over the bitmap keeps two rows prefetched, so that a
cell finds a row in every cycle, and the prefetched rows count as free in the
count and in ``STATUS``. A cell allocates at most one row, in I3, because 54
bytes never cross two row ends, and its link is written in the next cycle. The
egress frees rows one per beat when it issues the read that passes a row's end.
Each context always owns the row that its next byte goes to. After the reset
sweep context ``c`` owns row ``c``, which is why an idle block reports 256 -
``CONTEXTS`` free rows, 232 at 24 contexts.

While the egress is idle, every open segment holds fewer than 236 bytes. While
the egress is busy with full cells, it removes 236 bytes in 4 cycles, 59 bytes
per cycle, and the ingress brings at most 54 bytes per cycle, so the bytes held
cannot grow over a cell time. A context's chain holds its bytes plus at most two
part rows, the partly read row at its head and the partly written row at its
tail. The pool therefore holds at most

  ``CONTEXTS`` x 236 bytes + 2 x ``CONTEXTS`` rows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - ``CONTEXTS``
     - Bytes
     - Rows held
     - Rows left of 256
   * - 24
     - 5,664
     - 89 + 48 = 137
     - 119
   * - 32
     - 7,552
     - 118 + 64 = 182
     - 74

The rows left cover the bytes that arrive between a segment's close and the
release of its rows, at most 8 cycles or 432 bytes (7 rows), and the three rows
that admission keeps in reserve. The bound assumes full cells. Flushed and cut
cells carry fewer bytes. The flush-timeout floor below covers flushed cells, and
admission holds cells while the queue is full of cut ones.

Ready queue
-----------

The scheduler keeps the ready queue and serves it oldest first. An entry is
formed in I3 when a segment closes. It carries everything that the new header
and the reads need except the sequence number, because the context has moved on
by the time the cell leaves.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Field
     - Bits
     - Meaning
   * - Context
     - 5
     - Context number.
   * - Length
     - 8
     - Segment length, 1 to 236.
   * - Start
     - 8
     - Offset of the first packet start, 255 for none.
   * - Bad, short
     - 2
     - Header flags. Short is set for a flushed or cut segment.
   * - New destination, template
     - 48
     - Map fields of the segment's bytes.
   * - Row, offset
     - 14
     - Place of the segment's first byte.

An entry is 85 bits. In one I3 cycle the cell may close a segment, full or cut,
and a flush may close another. The two belong to different contexts, because a
flush that closes the cell's own context leaves the cell an empty segment, so
their order is free. Each enters an input register of its own at the end of I3,
which keeps the load on I3 to one register for each source. In the next cycle
the head register takes the cell's entry, or the flush's when the cell closed
nothing, if no older entry waits. The other entries go into a store of 40
entries, at its write pointer and the place after it. The store's even and odd
places have a write bus each, and two entries of one cycle go to neighbouring
places, one on each bus, so no place selects between the two sources. This is
why the store size is even. The egress reads the head register straight from
flops. The two input registers, the store and the head together hold at most 41
entries, and admission counts all of them and the flushes in flight.

With ``out_ready`` high and no cut, every queued segment is full or flushed.
When the queue is empty, the open segments hold at most ``CONTEXTS`` x 235
bytes. Once it is not empty, the egress takes an entry every 4 cycles, in which
at most 216 bytes arrive, less than one segment. A context cannot be flushed
twice within ``FLUSH_TIMEOUT`` cycles, and a segment flushed in that time
closes bytes that the context held when the queue was last empty, so each
context's open bytes make at most one entry whether they close full or flushed.
The queue therefore holds at most ``CONTEXTS`` entries for the open bytes and
the segments filled by the bytes that arrive before the egress takes the first
entry, at most 5 cycles or 270 bytes later. That is 24 + 1 = 25 entries at 24
contexts and 33 at 32. At or above the flush-timeout floor the egress takes more
entries in ``FLUSH_TIMEOUT`` cycles than later flushes add. With the four
entries that admission reserves, at most 37 of the 41 are needed, so admission
never waits for the queue at the sustained rate.

A cut closes a segment whatever it holds. Entries that share a context under
different fields can cut a segment with every cell, which fills the queue faster
than the egress, at one new cell in 4 cycles, can empty it. Below the
flush-timeout floor, or when flushes meet ``out_ready`` held low, the queue may
also reach its limit. Admission then holds cells and the flush pick holds
flushes until entries leave, which costs rate but loses nothing.

Flush timer and the lookup slot
-------------------------------

A map access from the register port needs a lookup slot, because the map macro
has one port and every cell uses it. The header unit grants the slot in I1 to a
pending map access first and then to the cell at the head of the input buffer,
which waits for the next slot. A flush takes no slot. It reads nothing from the
macros and closes its segment beside the cell in I3.

Each context's timer counts the cycles since its last accepted cell. The flush
pick registers, in every cycle, the lowest-numbered context whose timer has
reached ``FLUSH_TIMEOUT``, whose open segment is not empty and that has no flush
in flight, while the ready queue has room. In the next cycle the picked
context's fill level is registered, with a mark when the cell in I3 is an
accepted cell of the same context. In the cycle after that the flush closes the
segment, in the same cycle as the I3 of the cell then in the pipeline. Its queue
entry is taken from the context's flops: fill level, segment start, bad mark,
read pointer, new destination and template. The flops hold the results of every
cell accepted two or more cycles before the close, including a read pointer
written a cycle late. The close clears the fill level and the bad mark. A drop
in the closing cycle marks the next segment.

A flush is cancelled when an accepted cell of the same context was in I3 in the
cycle before the close, because that cell has restarted the timer. An earlier
cell was accepted after the pick had seen the expired timer, so the flush goes
on. It closes the segment with that cell's bytes in it, or, when the cell closed
its segment full or cut it, the segment that holds the cell's bytes. The
segment's last cell is therefore accepted at least two cycles before the close.
An accepted cell of the same context in the closing cycle is left out of the
flushed segment and starts the next one (see Context pipeline and the pointer
loop).

The egress sends one cell in 4 cycles, whatever its length. In a window of ``T``
cycles at most 54 ``T`` bytes arrive, which fill at most 54 ``T`` / 236 full
cells, and a context that flushes once in the window adds at most one cell more.
The egress keeps up when 4 x (54 ``T`` / 236 + ``CONTEXTS``) <= ``T``, that is
when

  ``T`` >= ``CONTEXTS`` x 236 / (59 - 54) = 47.2 x ``CONTEXTS``.

The floor is 1,133 cycles at 24 contexts and 1,511 at 32. The reset value of
``FLUSH_TIMEOUT``, 2048, lies 915 cycles above the floor at 24 contexts and 537
at 32. Flushes take no ingress cycle, so the ingress takes a cell in every cycle
however many contexts flush. Below the floor the egress falls behind, the pool
fills, and admission holds cells in the input buffer. No cell is lost.

A segment is closed within 64 cycles of its timer expiring, as the Interface
chapter states. A context that has been flushed cannot expire again for
``FLUSH_TIMEOUT`` + 1 cycles, because it first needs a new cell. With a timeout
of 64 or more, a waiting context is therefore passed by at most ``CONTEXTS`` - 1
other flushes, one a cycle. The pick sees the timer in the cycle in which it
reaches ``FLUSH_TIMEOUT``, and the flush closes the segment two cycles after the
pick. The segment therefore closes within 23 + 2 = 25 cycles at 24 contexts and
31 + 2 = 33 at 32. A flush needs a queue entry, so the bound holds while the
ready queue has room. With a timeout below 64 the fixed priority can let
low-numbered contexts pass a high-numbered one more often, and the bound is not
guaranteed.

Admission and credits
---------------------

A cell leaves the input buffer only when it gets the lookup slot, the pool holds
at least three free rows and the queue at least four free entries beyond those
of the flushes in flight. Three rows cover the cell and the two operations in
I2 and I3, each of which allocates at most one row. Four entries cover the
segments that the same three may close, one each, and a flush picked in the
same cycle. The flush pick uses the same queue test, and the flushes in flight,
between the pick and the close, count as held entries. Otherwise the cell waits,
and credits stop. The rule holds also when ``out_ready`` stays low, because the
operations in I2 and I3 and the flushes in flight cannot stall, and their rows
and entries are reserved before they start.

The input buffer holds ``IN_CREDITS`` = 4 cells, one in the port register and
three in a queue behind it. A cell that finds the queue empty goes from the
port register to the header unit directly. The port register keeps its cell
while the queue is full, which happens only when every credit is out, so no
cell can arrive then. The payload CRC-16 is formed once from the port register
and kept with the cell, so that the select at the buffer's output stays out of
the code tree. ``CELLS_RECEIVED`` counts a cell in the cycle after it was on
``in_data``.

The credit loop is three cycles long. A cell that leaves the buffer in cycle
``t`` sets the ``in_credit`` flop, which is high in ``t+1``. The link layer
may use the credit in ``t+2``, the port register captures that cell at the end
of ``t+2``, and it can leave the buffer in ``t+3``. Three credits therefore
keep one cell per cycle flowing through an empty buffer, and the fourth is
spare. The buffer holds every cell sent against a credit, so stopping credits
loses nothing.

After a core reset the buffer returns its four credits, one per cycle, once
``READY`` and ``MAP_ENABLE`` are both set. ``MAP_ENABLE`` gates only this
initial return. Once the credits are out, every cell taken returns one,
whatever ``MAP_ENABLE`` is later set to.

Egress
------

The egress unit takes the head entry and reads its four windows from the row and
offset in the entry along the row chain, one per cycle. It keeps the sequence
number of each context's next new cell, 16 bits a context, takes it for the
header when it takes the entry, and adds one. The queue sends each context's
segments in the order in which they closed, so counting them as they leave
gives the numbers that the Interface chapter requires. It frees each row of the
segment with the read that passes the row's end, one row per beat at most. The
realigner rotates each window into place behind the 16-byte header in two
stages, with a register that carries up to seven bytes into the next beat. Beat
0 carries the header and payload bytes 0 to 47, and beat 3 carries payload bytes
176 to 235, the zero fill and the CRC-32. The header CRC-16 is formed when the
entry is taken. The CRC-32 of each beat is formed in a stage of its own, and the
next stage folds it into the running state and places the trailer into beat 3.
Beat 3 is coded with its last four bytes at zero, and the state is stepped back
over them before the trailer is inverted.

Beats leave through a two-entry skid buffer, the output register and one skid
register. ``out_ready`` reaches only the clock-gate enables of these two
registers, their two valid flops and the flop that pulses ``CELLS_SENT``. No
path runs from ``out_ready`` to an output in the same cycle. Each register is
gated in eight slices of 64 bits, one clock gate each. A single gate over 513
flops sat about 200 ps up the clock tree from them, which the enable's path
from ``out_ready`` could not afford, since the port budget counts from the
flops' mean arrival. While the skid
register is full, every egress stage holds, and the staging macros keep their
read data because their read clocks are stopped.

Register port
-------------

``cft_reg_port`` registers every port pin in the ``clk_reg`` domain. A request
crosses into the core domain as a level through ``cft_sync``, with the address
and data held stable while it is high, and the core side answers with a done
signal that crosses back the same way. ``CONTROL``, ``FLUSH_TIMEOUT`` and the
six counters live in the core domain, so a core reset clears them. The counters
count one-cycle event pulses from the datapath. A map access becomes a request
to the header unit, which takes a lookup slot and returns the read data in the
cycle of its done pulse. Each domain sees the other's reset through a
``cft_sync``, and the port never raises ``reg_ack`` while either reset is
asserted. Every signal that crosses between the two clocks is a ``cft_sync`` or
is qualified by one.

Clocks and timing budgets
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 46

   * - Clock
     - Functional
     - Shift
     - Drives
   * - ``clk_core``
     - 941 ps
     - 10 ns
     - Every unit but the register port's ``clk_reg`` side, and the 18
       macros.
   * - ``clk_reg``
     - 5 ns
     - 10 ns
     - The register port's pin side, about 130 flops.

The two clocks are asynchronous. ``clk_core`` enters at the middle of the south
edge and ``clk_reg`` beside it.

Each staging macro's read and write clocks are gated by its read and write
enables, and the map and context macros are gated the same way. Clock gates
also enable the per-context flop banks, the queue entries and the pipeline
stages. A macro clock pin loads 25 to 31 fF. The RTL instantiates ICGx1, which
drives that load with a transition of up to 500 ps at SS against the 75 ps
clock limit, so the flow swaps every macro clock gate for ICGx8DC and every
other gate for ICGx2 before it builds the tree.

Every macro has its clock and enable pins at the top of its pin edge. The north
row is therefore mirrored top to bottom, so that those pins face the band and
the clock gates that sit in it. With the pins at the far end, 34 um of wire lay
between each north gate and its macro, and the pins saw 84 ps at SS.

A gate's flops spread over the area of the unit that owns the register, up to
180 um for an input buffer entry. Once placed, a gate whose flops span more
than 30 um, the tree's cluster diameter, or that drives more than 128 of them
is copied, one copy for each group of its flops, and each copy is placed at its
group's centre (79 gates became 581 in the closure pass). The tree is then
built with every gate as a sink beside its flops, and no gated clock net
crosses the block.

The tree is built to the targets below, with margin on the limits of the
specification, and read on the routed database by ``make clock-report``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Target
     - Derivation
   * - Clock-pin transition
     - 65 ps at SS, 55 ps at TT
     - The limits are 75 ps at every corner and 60 ps at TT. Extraction
       after routing and the repair that follows it moved clock transitions
       by up to 10 ps at SS.
   * - Skew among ``clk_core`` registers
     - 50 ps at SS
     - About three quarters of the skew at SS is seen at FF. At 50 ps
       (37 ps at FF), a path of one gate between two flops, with about 35 ps
       of clock-to-output and 10 ps of gate at FF, meets its hold against
       the 5 ps uncertainty without a buffer.
   * - Port registers from their mean arrival
     - 47 ps at every corner
     - 5% of the period, the limit of sign-off's port check.

The macros' clock lead is decided by their slack. At global route of the
closure pass the macro inputs had at least 188 ps of setup slack at SS and
needed 1,644 of the 4,293 hold buffers, while the macro outputs had at least
131 ps of hold slack at FF and 75 ps of setup slack at SS. A lead of 40 ps
therefore costs the inputs a fifth of their setup margin and the outputs a
third of their hold margin, and can remove most of the hold buffers at the
macro inputs. The macro outputs' setup margin of 75 ps grows by the lead. The
lead is built by taking each macro's clock gate from a point of the tree
higher up, past up to three clock repeaters, until the macro pin is clocked
about 40 ps ahead of the mean of the ``clk_core`` registers at SS
(``flow/macro_lead.tcl``, after the tree is built and before any repair). The
clock report gives the lead of each macro clock pin against the flops that
launch into it.

At SS a scan flop (SDFHx1, RVT, 20 ps clock slew, 2.88 fF) has a clock-to-output
of 98.7 ps, or 103.6 ps with the late derate of 1.05, and a setup of at most 41
ps for data and clock slews up to 20 ps. The LVT flop is about 25 ps faster,
which the budgets keep as margin. A macro gives read data 218 ps after its
clock, 240 ps with its 10% derate, and needs a 50 ps setup, 55 ps derated. With
30 ps of setup uncertainty and the late derate of 1.05 on logic and wire, the
budgets are these.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Path
     - Arithmetic
     - Logic and wire
   * - Flop to flop
     - (941 - 30 - 103 - 40) / 1.05
     - 730 ps
   * - Flop to macro
     - (941 - 40 - 30 - 103 - 55) / 1.05
     - 680 ps
   * - Macro to flop
     - (941 + 40 - 30 - 240 - 40) / 1.05
     - 640 ps
   * - Macro to macro
     - (941 - 30 - 240 - 55) / 1.05
     - 587 ps
   * - Flop to a macro clock gate's enable
     - (941 - 80 - 30 - 103 - 121) / 1.05, with the gate's clock 40 ps
       early for the macro and about 40 ps more for the gate's own delay,
       and an ICGx8DC enable setup of 115 ps, 121 ps derated
     - 578 ps
   * - Ingress input to port flop
     - (941 - 380 - 30 - 40) / 1.05
     - 468 ps
   * - Port flop to ``in_credit``
     - (941 - 380 - 30 - 103) / 1.05
     - 408 ps
   * - ``out_ready`` to the skid buffer's flops
     - (941 - 470 - 30 - 40) / 1.05
     - 382 ps
   * - Output register to egress output
     - (941 - 470 - 30 - 103) / 1.05
     - 322 ps
   * - Register port input to port flop
     - (5000 - 2250 - 30 - 40) / 1.05
     - 2,552 ps
   * - Port flop to register port output
     - (5000 - 2250 - 30 - 103) / 1.05
     - 2,492 ps

The one macro-to-macro path is the map's read data, which steers the context
macro's read address in I2. ``in_valid`` and ``out_ready`` also reach clock-gate
enables beside their ports, where the gate's enable setup takes the place of the
flop's.

Port delays are taken from the mean arrival of the clock at the block's
registers, so the insertion delay of the tree is not charged to the ports, but
the skew of a port register from that mean is. Every port that switches is
registered at the port, and every minimum port delay is 0.

The block is flat, with no hardened partition, so its timing is the flat
timing of one netlist and no timing across levels of a hierarchy is needed.

Resets
------

Every flop has a synchronous reset or none, because the ASAP7 scan flop has no
reset pin. Each domain has one ``cft_reset_sync``, a plain two-flop synchronizer
of its reset pin. Its output is asserted from the second rising edge after the
pin falls and released at the second rising edge after the pin rises, so a
reset held low for four cycles, as the Interface chapter requires, reaches the
logic for four cycles. Flops reset through that output therefore change on the
third rising edge after the pin falls. These two flops are the only non-scan
flops of their domain.

A core reset clears the pipeline valids, the free bitmap and free-row count, the
queue, the context flops, the egress's sequence numbers, the counters,
``CONTROL`` and ``FLUSH_TIMEOUT``, and holds ``in_credit`` and ``out_valid``
low. The flush timers are not reset. A timer matters only once its context's
open segment holds bytes, and the cell that brings them restarts it. After the
release, the context pipeline writes every context word in turn (``CONTEXTS``
cycles), giving context ``c`` row ``c`` and offset 0, and those rows are in use
from the reset on. It then sets ``READY``. The map macro is not written by any
reset.

A register reset abandons the handshake in flight and clears the register
port's ``clk_reg`` side. It changes no core state.

Scan
----

After the floorplan, every flop except the four reset-synchronizer flops is
replaced by its SDFH equivalent. After global placement the flops are stitched
by location into 16 chains on ``clk_core`` (``scan_in[0]`` to ``scan_in[15]``)
and one chain on ``clk_reg`` (``scan_in[16]``). Once the clock tree is built,
each chain keeps its flops but takes them in a new order: the flops of one
leaf net of the tree in a row, and the leaves by arrival, latest first, in
bands of 15 ps. A shift path then runs between flops that share their clock
path, or from a later clock to an earlier one, which cuts the hold buffers on
shift paths. ``scan_en`` selects the scan
input of every flop and is the test enable of every clock gate, so the macro
clocks run during shift and the macro contents are not kept. ``scan_en`` is
held at 0 by case analysis in the functional mode. No chain ends on the first
stage of a ``cft_sync``. With the flop count of the first synthesis at 24
contexts, a core chain holds about (16,351 - 131 - 2) / 16 = 1,014 flops, and a
load takes about 10.1 us at 100 MHz. The stitched lengths are taken from the
scan run.

Area
----

The first synthesis of the full RTL (Yosys, flat, slow-corner LVT cells, flops
mapped to DFFHQNx1) gave the figures below. They are the first synthesis's
figures, not final ones. The scan swap, placement and timing repair change
them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 24 contexts
     - 32 contexts
   * - Cells, macros included
     - 74,535
     - 77,253
   * - Flops
     - 16,351
     - 17,023
   * - Clock gates
     - 372
     - 380
   * - Macros
     - 18
     - 18
   * - Inverters and buffers
     - 15,149
     - 15,213
   * - Standard-cell area
     - 10,280 um2
     - 10,783 um2

Each unit was also synthesized alone at 32 contexts. The units do not add up
exactly to the flat block, which is optimized across them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Cells
     - Flops
   * - Egress unit
     - 20,925
     - 2,887
   * - Context pipeline
     - 14,121
     - 2,948
   * - Scheduler
     - 12,632
     - 4,161
   * - Ingress rotator
     - 9,431
     - 1,109
   * - Row pool
     - 9,397
     - 2,331
   * - Input buffer
     - 7,343
     - 2,109
   * - Header unit
     - 2,211
     - 1,035

Closing flushes beside cells and cutting segments on a map change moved the
figures at 24 contexts as below, from the same synthesis of the RTL just before
and just after the change.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Before
     - After
     - Change
   * - Cells, macros included
     - 73,918
     - 78,383
     - +4,465
   * - Flops
     - 16,351
     - 16,418
     - +67
   * - Clock gates
     - 386
     - 412
     - +26
   * - Standard-cell area
     - 10,376 um2
     - 10,676 um2
     - +300 um2

The ready queue's registers went from 41 entries of 101 bits (store, head and
one input register) to 43 of 85 bits (store, head and two input registers), 486
flops fewer, and the egress gained 24 x 16 flops of sequence numbers. The
context pipeline gained 24 x 8 flops of segment start and lost the forwarding
registers of the sequence number and segment start. Most of the added cells are
the selects that read a flushed context's flops into its queue entry (85 bits
from 24 contexts), the selects of the sequence numbers, the 48-bit compares of
the cut and the even and odd write buses of the queue store.

About 15,200 of the cells are inverters and buffers, largely because the flops
map to DFFHQNx1, whose output is inverted. A context costs about (77,253 -
74,535) / 8 = 340 cells, 84 of them flops. The specification's figure of about
48,000 placed cells goes with an early estimate of about 9,000 flops, and every
value of ``CONTEXTS`` from 24 to 32 lies far above it. Tap cells and the buffers
that placement adds come on top. ``CONTEXTS`` is therefore 24, the value that
comes nearest.

At 24 contexts the block has 7,351 flops more than the early estimate. The
ready queue accounts for 4,161 of them and the per-context destination and
template registers for 24 x 48 = 1,152. Pipeline registers make up most of the
rest, chiefly the payload registers of I2 and I3 (2 x 432 = 864) and the CRC-32
and trailer stages of the egress (1,088). The later estimate rebuilt from the
widths (Design review, B6) was 18,900 flops at 32 contexts with a queue of 64
entries.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Item
     - Arithmetic
     - Area (um2)
   * - Standard cells as synthesized
     -
     - 10,280
   * - Standard cells after the scan swap (SDFHx1 0.3645 um2 for
       DFFHQNx1 0.2916 um2)
     - 10,280 + 16,351 x 0.0729
     - 11,472
   * - Tap cells, every 25 um in each row
     -
     - about 100
   * - Macros
     - 702.2 + 102.1 + 16 x 280.9
     - 5,299
   * - Core at 46% utilization
     - (10,280 + 100 + 5,299) / 0.46
     - 34,085

The flow sizes the core from the synthesized netlist, before the scan swap, at
46% utilization over standard cells, taps and macros, within the outline that
the specification fixed at RTL freeze (a die of at most 36,700 um2). The changes
for the second review grew the synthesized cell area from 10,376 to 10,711 um2,
so that 46% would give a die of 36,707 um2. The flow therefore takes the core
that a die of 36,600 um2 allows, 167.6 x 217.9 um, at 46.2% utilization. The die is 1.3 times as
tall as it is wide with a margin of 2.16 um around the core. At 24 contexts the
estimated core is 161 x 211 um and the die 166 x 216 um. After the scan swap
the utilization rises to about (11,472 + 100 + 5,299) / 34,085 = 49.5%. A
floorplan run of a 32-context netlist gave a die of 168.0 x 218.4 um.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Design estimate
     - First synthesis
   * - ``CONTEXTS``
     - 32
     - 24
   * - Flops
     - 18,900
     - 16,351
   * - Standard-cell area after the scan swap
     - 9,800 to 10,700 um2
     - 11,472 um2
   * - Die
     - 163 x 212 um to 168 x 218 um
     - 166 x 216 um, estimated

Floorplan
---------

The floorplan follows the data from west to east. The sixteen staging macros
stand in two rows of eight, the A macros along the north edge and the B macros
along the south edge, lane 0 at the west and lane 7 flush with the east edge of
the core. Because every macro has its pins on one edge, each row is four
mirrored pairs whose pins face each other across a pin channel of 10 um. The
north row is also mirrored top to bottom, so that the clock and enable pins at
the top of each macro's pin edge face the band. Mirrored so, a macro's pins lie
half an M4 pitch (24 nm) off the tracks, and the row is set 24 nm lower to
bring them back on. The map macro and the context macro are stacked at the west
end of the north row,
42.0 + 16.8 = 58.8 um tall, with their pins on one shared channel. The north row
is then

  16.72 + 10 + 4 x (8.36 + 10 + 8.36) = 133.6 um

wide. The south row holds the B macros directly under their lanes' A macros, so
the two macros of each lane share a column. What is left west of the map stack
is a setback for the ingress pins of at least 5 um, so the core must be at
least 5 + 133.6 = 138.6 um wide. The estimated core of 161 um exceeds that by
about 23 um. Standard-cell rows are cut for half a channel beside each macro, so
that no cell lands in a pin channel.

The band between the rows carries the datapath in the order of the pipeline,
with the input buffer and header unit at the west, context pipeline and row
pool, the ingress rotator, each lane's write and read registers beside its pin
channel, then the realigner, the CRC trees and the output registers at the east.
A strip of 10.8 um is kept between the south row and the south edge for the
register port and the south pins. In a core about 211 um tall the band is 211 -
2 x 33.6 - 10.8 = 133 um high, and 108 um below the map stack. If the congestion
map shows the pin channels or the middle of the band overflowing at global
route, the alternative is a central column of macros with a rotator on either
side.

The ingress pins run down the west edge from 2 um below the top of the core to
the strip of south pins, ``in_valid`` and ``in_credit`` at the north end, then
``in_data`` from bit 0 downwards, alternating between M4 and M6. The egress pins
run down the east edge between the two macro rows in the same order, starting
with ``out_valid``, ``out_ready`` and ``out_first``. The south edge holds the
register port west of the middle, the clocks and resets in the middle and the
scan pins east of it, on M5 and M7. Signals route on M2 to M7, and clock nets
on M4 to M7, so that the tree leaves M2 and M3 to the cells' pins. Each cell is
placed with one free site on its right, so that neighbouring cells' pins on
M2 do not abut: most of the router's first-pass violations in the closure pass
were M2 end-of-line keep-outs beside cell pins. The floorplan script places
every macro and pin by query.

Power grid and power
--------------------

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps that join M6 to M8,
and M8 and M9 straps. The block's supply pins are its M9 straps. The macros'
M4 rails are crossed by M5 straps in a grid of their own. Static IR drop is
held within 3% per rail at SS, 0.03 x 0.63 V = 18.9 mV.

Each macro clock pin takes 1.345 pJ on each edge, and every macro leaks
128.9 uW. Sign-off adds 1.5 mW for each staging macro, 1.0 mW for the map and
0.5 mW for the context macro to the Liberty power. With every clock running in
every cycle, the figures are these.

.. list-table::
   :header-rows: 1
   :widths: 18 50 16 16

   * - Macro
     - Arithmetic
     - Liberty (mW)
     - With the added figure (mW)
   * - Staging, each
     - 2 pins x 2 edges x 1.345 pJ x 1.0625 GHz + 0.129
     - 5.85
     - 7.35
   * - Map
     - 1 pin x 2 edges x 1.345 pJ x 1.0625 GHz + 0.129
     - 2.99
     - 3.99
   * - Context
     - 2 pins x 2 edges x 1.345 pJ x 1.0625 GHz + 0.129
     - 5.85
     - 6.35
   * - All 18
     - 16 x 7.35 + 3.99 + 6.35
     -
     - 127.9

The grid is sized for the 127.9 mW, 203 mA at 0.63 V, plus the standard cells.
Under full traffic the clock gates let about 8 read and 8 write clocks of the
32 staging clock pins run in each cycle, at most, so the activity-based figure
is lower. The standard-cell power and the measured drop come from the sign-off
power and IR run at SS with the activity of the sustained workload.

The core straps on M5, M6 and M7 stand 5.4 um apart, and the M8 and M9 straps
10.8 um. At 5.4 um sign-off measured a drop of 1.08% in the routed pass. A
trial at 10.8 um, to give the router back the M3 and M4 tracks that each M5
strap's via stacks take down to the M2 rails, raised the flow's own estimate
(every macro clock running in every cycle, a toggle rate of 0.2 on every cell)
from 2.46% to 5.85%, over the 3% limit, and did not make routing faster
(runs/closure_pass.rst), so the pitch went back to 5.4 um.

Repair after routing
--------------------

Hold and transition are repaired again once the block is routed, because the
last legalization and incremental global route of the flow move clock wires
and lose up to 15 ps of hold. The repair stage times the routed database with
the parasitics that sign-off itself extracts from it, at SS, TT and FF. It
repairs transitions with the flow's margin of 20%, then setup, then hold with a
margin of 3 ps at every corner. Hold buffers, here and in the flow, are the
kit's delay cells HB1xp67 to HB4xp67: HB4xp67 gives 32 ps at FF for 0.102 um2
against 14 ps for 0.073 um2 from BUFx2, and on the closure pass's tree the
repair needed 2,242 of them against 4,483 buffers. Only the new and resized cells are legalized,
with every other cell locked, and only the nets whose pins were added, moved or
resized lose their wires and are routed again.

The B0 revision
---------------

B0 applies the rules that aging calls for, a hold uncertainty of 10 ps and a
signal transition limit of 75 ps, by the same repair on A0's final database,
with A0's constraints changed in those two rules alone. The clock tree, the
macros, the pins and every register stay as they are, and the ECO changes at
most 3% of A0's instances, so that the B0 netlist is proved against A0's with
registers paired by name. No RTL or test changes, so the ECO has no patch.

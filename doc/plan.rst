Design
======

The CFT receives legacy fabric cells of 64 bytes on its west edge and sends
next-generation cells of 256 bytes on its east edge. Its core clock runs at
1.0625 GHz (941 ps), and a register port on its own 5 ns clock loads the
destination map and reads the counters. What is seen at the ports is specified
in the Interface chapter. This chapter describes how the block produces it, and
derives the sizes and margins that the design rests on.

A legacy cell enters through a credit-controlled input buffer. The header unit
checks the HEC and the payload CRC-16 and looks up the legacy destination in
the destination map, which gives the new destination, a header template and
one of ``CONTEXTS`` contexts. The context pipeline appends the cell's valid
payload bytes to its context's byte stream, and the ingress rotator writes them
into the staging buffer at the context's write pointer.

The staging buffer is one pool of 256 rows of 64 bytes. Each context holds a
chain of rows, linked in the order in which it writes them. When a context's
open segment reaches 236 bytes, or its flush timer expires, the segment is
closed and an entry with its header fields goes into the ready queue. The
egress unit takes the oldest entry, reads the segment along its row chain,
realigns it behind a 16-byte header, appends the CRC-32 and sends the new cell
as four beats.

The block accepts one legacy cell in every cycle for any mix of contexts. Two
properties of the design make this possible. The write pointer of a context is
updated in one cycle, so back-to-back cells of one context never stall, and the
rows of the pool go to whichever contexts hold bytes, so a context that waits
behind others for the egress never runs out of room.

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
     - Port flops, ``IN_CREDITS`` entries of 513 bits that are bypassed when
       empty, admission, credit return, the lookup slot.
   * - Header unit
     - ``cft_header``
     - HEC and length check, payload CRC-16, field extraction, map lookup,
       map accesses from the register port.
   * - Context pipeline
     - ``cft_context``
     - Context read, forwarding, pointer and fill update, drop and bad-mark
       decisions, write-back, fill levels, read pointers, flush timers.
   * - Row pool
     - ``cft_row_pool``
     - Free-row bitmap with a prefetched free row, next-row links for the
       256 rows.
   * - Ingress rotator
     - ``cft_write_rotator``
     - Byte rotation of the payload by the write offset in two stages, byte
       masks and row numbers for the eight lanes.
   * - Staging buffer
     - ``cft_staging``
     - Sixteen staging macros behind ``cft_staging_ram``.
   * - Scheduler
     - ``cft_scheduler``
     - Ready queue, oldest first.
   * - Egress unit
     - ``cft_egress``
     - Window reads along the row chain, realigner, new header with CRC-16,
       CRC-32 trailer, skid buffer.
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
     - One word per context.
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
the ready queue and the egress are idle.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Cycle
     - Stage
     - Work
   * - 0
     - Port
     - The port flops capture the cell at the edge that ends the cycle.
   * - 1
     - I1
     - HEC and length check, header fields, map address at the map macro,
       first half of the payload CRC-16. The cell leaves the input buffer and
       sets the ``in_credit`` flop.
   * - 2
     - I2
     - Map data (valid, enable, context, new destination, template), context
       macro read address, second half of the CRC-16, compare of the context
       with the cell one slot ahead.
   * - 3
     - I3
     - Pointer loop, drop decision, fill update, test for a full segment,
       write-back of the context word, row allocation, ready-queue entry.
   * - 4
     - I4 and S
     - Rotator stage 1 (1, 2 and 4 bytes). The scheduler picks the oldest
       entry, which bypasses the queue when it is empty.
   * - 5
     - I5 and E0
     - Rotator stage 2 (8, 16 and 32 bytes), lane masks and lane rows. Read
       address of window 0 at the staging macros.
   * - 6
     - I6 and E1
     - Staging write at the edge that ends the cycle. Window 0 read data,
       realign stage 1.
   * - 7
     - E2
     - Realign stage 2, new header with its CRC-16.
   * - 8
     - E3
     - Beat 0 into the output register.
   * - 9
     - Port
     - Beat 0 on ``out_data``.

Beat 0 therefore leaves 9 cycles after its cell was on ``in_data``, against the
13 cycles of the Interface chapter (Rate and latency). The difference of 4
cycles is kept for stages that timing may need in the CRC trees, the rotators
and the realigner. The neighbours size their buffers on the 13 cycles, so the
figure does not move when such a stage is added.

A window is read only after the writes that fill it. The egress reads window
``k`` at the edge that ends cycle ``5+k``, and window ``k`` holds segment bytes
from ``64k-7`` at the lowest to ``64k+63``. The completing cell writes segment
bytes 182 to 235 at the edge that ends cycle 6, because a segment holds fewer
than 236 bytes before it. Window 1 reaches byte 127 and is read on the same
edge, which is safe. Window 2 reaches byte 191 and is read one edge after the
write. The cell one slot ahead writes bytes from 128 on at the edge that reads
window 0, which reaches byte 63, and cells further ahead write earlier still. A
later cell may write other bytes of a word on the edge that reads it. The read
returns the old word, whose bytes for this segment were written at an earlier
edge, and the write mask leaves the other bytes alone. A stage added
on the write side (I4 to I6) must therefore be matched by a stage on the read
side, and a stage added on the read side is always safe.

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
   * - Sequence
     - 16
     - Sequence number of the next new cell.
   * - Segment start
     - 8
     - Offset of the first packet start in the open segment, 255 for none.
   * - Spare
     - 8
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
   * - Read pointer
     - 14
     - Row and offset of the first byte of the context's oldest segment that
       the egress has not read.
   * - Flush timer
     - 12
     - Cycles since the last accepted cell.
   * - Open packet, bad
     - 2
     - Packet state from the Interface chapter (Contexts and new cells).
   * - New destination, template
     - 48
     - Map fields of the last accepted cell.

The fill level and the flags are flops because a header drop must mark every
context with an open packet in one cycle, and because the flush logic watches
every context at once.

The loop that limits back-to-back cells lies in I3. The context macro is read
at the edge that ends I2, and the word of a cell is written back at the edge
that ends its I3. For two cells of one context in consecutive slots, the second
cell's read and the first cell's write fall on the same edge, and the read
returns the old word. I3 therefore selects between the macro's read data and
the result of the cell one slot ahead, by a compare made in I2 and held in a
flop. Only one cell back is ever needed, because a cell two slots ahead wrote
one edge before the read. After the select, I3 adds the cell's length to the
write offset (6 bits) and to the fill level (9 bits with the carry). When the
offset passes 63, the write row becomes the prefetched free row. When the fill
reaches 236, the segment is closed at exactly 236 bytes and the rest of the
cell starts the next one.

The loop runs from the context macro's read data to its write data. Both ends
are macro pins clocked 40 ps early (see Clocks and timing budgets), so their offsets cancel, and
the logic has 941 - 30 - 240 - 55 = 616 ps, or 616 / 1.05 = 587 ps after OCV,
for a 2-input select, a 6-bit and a 9-bit add, and the row select.

A cell that fails a check in the Interface chapter (Cell checks and drops) is
dropped in I3. It writes nothing to the context word, the staging buffer or the
queue, and only sets bad marks in the flops.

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

The egress reads a segment as four aligned windows. A window takes one word from
each lane, from the current row for lanes at or after the segment's starting
lane and from the next row for the earlier lanes. Each macro therefore sees at
most one read and one write per cycle, which its 1R1W ports carry.

The row pool keeps a free bitmap and a next-row link for every row. It
allocates with a find-first over the bitmap into a prefetched row register, and
the find-first that refills the register leaves out the row being taken, so a
cell may allocate in every cycle. A cell allocates at most one row, in I3,
because 54 bytes never cross two row ends. The egress returns a row when its
reads pass the row's end, at most one row per cycle. The prefetched row counts
as free in ``STATUS``. Each context always owns the row that its next byte goes
to. After the reset sweep context ``c`` owns row ``c``, which is why an idle
block reports 256 - ``CONTEXTS`` free rows.

While the egress is idle, every open segment holds fewer than 236 bytes. While
the egress is busy with full cells, it removes 236 bytes in 4 cycles, 59 bytes
per cycle, and the ingress brings at most 54 bytes per cycle, so the bytes held
cannot grow over a cell time. A context's chain holds its bytes plus at most two
part rows, the partly read row at its head and the partly written row at its
tail. The pool therefore holds at most

  ``CONTEXTS`` x 236 bytes + 2 x ``CONTEXTS`` rows,

which at 32 contexts is 32 x 236 = 7,552 bytes, or 118 rows, plus 64 part rows,
182 rows in all. That is 11,648 of the pool's 16,384 bytes (11.6 of 16.4 kB, 71%).
At 24 contexts it is 89 + 48 = 137 rows. The 74 rows left at 32 contexts cover
the rise within one cell time (at most 4 x 54 = 216 bytes, 4 rows), the
prefetched row and the rows reserved by admission. The bound assumes full cells.
Flushed cells carry fewer bytes, which the flush-timeout floor below covers.

Ready queue
-----------

The scheduler keeps a queue of 64 entries and serves them oldest first. Each
entry is written in I3 when a segment closes, and carries everything that the
new header needs, because the context has moved on by the time the cell leaves.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Field
     - Bits
     - Meaning
   * - Context
     - 5
     - Context number, also the index of the read pointer.
   * - Length
     - 8
     - Segment length, 1 to 236.
   * - Start
     - 8
     - Offset of the first packet start, 255 for none.
   * - Bad, flushed
     - 2
     - Header flags.
   * - Sequence
     - 16
     - Sequence number of this cell.
   * - New destination, template
     - 48
     - Map fields of the context's last accepted cell.

An entry is 87 bits. The queue holds at most ``CONTEXTS`` full segments, since
each holds 236 bytes and the pool holds at most ``CONTEXTS`` x 236 bytes of
closed and open segments. Above the flush-timeout floor it also holds at most
one flushed segment per context. That makes 2 x 32 = 64 entries. Admission
holds cells back when the queue is short of room, so a deeper backlog costs rate
but loses nothing.

Flush timer and the lookup slot
-------------------------------

Each context's timer counts the cycles since its last accepted cell. A map
access from the register port and a flush each need a lookup slot, because the
map and context macros have one read port each and every cell uses it. The
input buffer makes a slot by holding its output for one cycle. A pending map
access takes the next slot. Otherwise the lowest-numbered context whose timer
has reached ``FLUSH_TIMEOUT`` and whose open segment is not empty takes it. The
flush then passes I1 to I3 as a cell without bytes would, and closes the
segment in I3.

A flush one slot behind a cell of the same context is cancelled in I3, when the
forwarding select hits. Such a cell restarts the timer, and it writes its
bytes on the edge that would read the flushed segment's window 0. A flush two
or more slots behind reads one edge after the last write.

The egress sends one cell in 4 cycles, whatever its length. In a window of
``T`` cycles at most 54 ``T`` bytes arrive, which fill at most 54 ``T`` / 236
full cells, and a context that flushes once in the window adds at most one cell
more. The egress keeps up when 4 x (54 ``T`` / 236 + ``CONTEXTS``) <= ``T``, that
is when

  ``T`` >= ``CONTEXTS`` x 236 / (59 - 54) = 47.2 x ``CONTEXTS``.

The floor is 1,511 cycles at 32 contexts and 1,133 at 24. The reset value of
``FLUSH_TIMEOUT``, 2048, is 537 cycles (36%) above the floor at 32 contexts.
Each flush also takes one ingress cycle, so with every context flushing once
per timeout the ingress still takes 1 - 32 / 2048 = 98.4% of the cycles at the
reset value. Below the floor the egress falls behind, the pool fills, and
admission holds cells in the input buffer. No cell is lost.

A segment is closed within 64 cycles of its timer expiring, as the Interface
chapter states. A context that has been flushed cannot expire again for
``FLUSH_TIMEOUT`` + 1 cycles, because it first needs a new cell. With a timeout
of 64 or more, a waiting context is therefore passed by at most 31 other
flushes and 2 map accesses, since one handshake takes at least six ``clk_reg``
cycles (32 core cycles). The expiry is seen one cycle after it happens, and the
flush closes the segment in I3 two cycles after its own slot, so the segment
closes within 1 + 33 + 1 + 2 = 37 cycles. With a timeout below 64 the fixed
priority can let low-numbered contexts pass a high-numbered one more often,
and the bound is not guaranteed.

Admission and credits
---------------------

A cell leaves the input buffer only when the pool has a free row for it and for
every cell in I1 to I3 that has not yet allocated, and when the queue has room
for every segment that these cells could close. Otherwise it waits, and credits
stop. The rule holds also when ``out_ready`` stays low, because the cells in I1
to I3 cannot stall and their rows and entries are reserved before they start.

The credit loop is three cycles long. A cell that leaves the buffer in cycle
``t`` sets the ``in_credit`` flop, which is high in ``t+1``. The link layer
may use the credit in ``t+2``, the port flops capture that cell at the end of
``t+2``, and it can leave the buffer in ``t+3``. Three credits therefore keep
one cell per cycle flowing through an empty buffer. ``IN_CREDITS`` is 4, which
leaves one cycle of the loop spare, so the admission decision may be registered
once before it drives ``in_credit`` without any loss of rate. The buffer holds
every cell sent against a credit, so stopping credits loses nothing.

Egress
------

The egress unit takes the oldest queue entry, reads its four windows from the
context's read pointer along the row chain, and advances the read pointer by
the segment length. The realigner shifts the windows into place behind the
16-byte header with a carry register for the bytes that spill into the next
beat. Beat 0 carries the header and payload bytes 0 to 47, and beat 3 carries
payload bytes 176 to 235, the zero fill and the CRC-32. The header CRC-16 is
formed in E2, and the CRC-32 state is updated once per beat and placed into
beat 3 in E3. Beats enter a two-entry skid buffer, whose only use of
``out_ready`` is a flop, so no path runs from ``out_ready`` to an output in
the same cycle.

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
     - The register port's pin side, about 200 flops.

The two clocks are asynchronous. ``clk_core`` enters at the middle of the south
edge. The macros' clock pins are taken from the tree at a point that arrives
about 40 ps before the flops that drive the macros. The macros' hold of 50 ps,
55 ps with the derate, then needs only 55 + 5 - 40 = 20 ps of clock-to-output
and wire, which a fast-corner SDFHx1 gives with its 35 to 43 ps. Without the
early clock, each of about 2,500 macro input pins would need a hold delay.

Each staging macro's read and write clocks are gated by its read and write
enables, and the map and context macros are gated the same way. Clock gates
also enable the per-context flop banks, the queue entries and the pipeline
stages. A macro clock pin loads 25 fF. An ICGx1 driving that load has a
transition above 230 ps at SS against the 75 ps clock limit, so the flow sizes
every macro clock gate up to ICGx8DC, which gives about 35 ps. The clock tree
keeps clock transitions within 60 ps at TT and 75 ps at every corner.

At SS a scan flop (SDFHx1, RVT, 20 ps clock slew, 2.88 fF) has a
clock-to-output of 98.7 ps, or 103.6 ps with the late derate of 1.05, and a
setup of at most 41 ps for data and clock slews up to 20 ps. The LVT flop is about
25 ps faster, which the budgets keep as margin. A macro gives read data 218 ps
after its clock, 240 ps with its 10% derate, and needs a 50 ps setup, 55 ps
derated. With 30 ps of setup uncertainty and the late derate of 1.05 on logic
and wire, the budgets are these.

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
   * - ``out_ready`` to skid flop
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

Port delays are taken from the mean arrival of the clock at the block's
registers, so the insertion delay of the tree is not charged to the ports, but
the skew of a port register from that mean is. Every port that switches is
registered at the port, and every minimum port delay is 0.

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

A core reset clears the pipeline valids, the free bitmap, the queue, the
context flops, the counters, ``CONTROL`` and ``FLUSH_TIMEOUT``, and holds
``in_credit`` and ``out_valid`` low. After its release, the context pipeline
writes every context word in turn (``CONTEXTS`` cycles), giving context ``c``
row ``c``, offset 0, sequence 0 and no segment start, and marks those rows in
use. It then sets ``READY``. Once ``READY`` and ``MAP_ENABLE`` are both set, the
input buffer returns its ``IN_CREDITS`` credits, one per cycle. The map macro is
not written by any reset.

A register reset abandons the handshake in flight and clears the register
port's ``clk_reg`` side. It changes no core state.

Scan
----

After the floorplan, every flop except the four reset-synchronizer flops is
replaced by its SDFH equivalent. After global placement the flops are stitched
by location into 16 chains on ``clk_core`` (``scan_in[0]`` to ``scan_in[15]``)
and one chain on ``clk_reg`` (``scan_in[16]``). ``scan_en`` selects the scan
input of every flop and is the test enable of every clock gate, so the macro
clocks run during shift and the macro contents are not kept. ``scan_en`` is
held at 0 by case analysis in the functional mode. No chain ends on the first
stage of a ``cft_sync``. With the flop count estimated below, a core chain
holds about (18,900 - 200 - 4) / 16 = 1,170 flops and a load takes about
11.7 us at 100 MHz. The stitched lengths are taken from the scan run.

Area
----

The flop count follows from the widths above. The counts are the design's
estimate, and the first synthesis replaces them.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Unit
     - Content
     - Flops
   * - Port flops and input buffer
     - 5 x 513 (port flops and 4 entries)
     - 2,565
   * - Header unit, I1 to I3
     - payload and header fields at three stage boundaries
     - 1,450
   * - Ingress rotator, I4 and I5
     - 512 bits at each stage, lane masks and lane rows
     - 1,200
   * - Context flops
     - 32 x 84
     - 2,688
   * - Row pool
     - 256 x 8 links, 256-bit bitmap, prefetched row
     - 2,312
   * - Ready queue
     - 64 x 87
     - 5,568
   * - Egress unit
     - carry and two realign stages of 512 bits, two skid entries of 514
       bits, CRC state and control
     - 2,700
   * - Register port
     - port flops, counters, registers, crossings
     - 400
   * - Total
     -
     - 18,900

The other cells are estimated at about 30,000. The largest groups are the two
512-bit byte rotators (about 6,000 multiplexer cells), the CRC trees (6,000 to
9,000 gates), the queue's 64-way read select (87 x 63 = 5,500), the 32-way
selects of the context flops (84 x 31 = 2,600) and the 256-way link select
(8 x 255 = 2,000).

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Item
     - Arithmetic
     - Area (um2)
   * - Flops (SDFHx1 after scan, 0.3645 um2)
     - 18,900 x 0.3645
     - 6,900
   * - Other cells, 0.09 to 0.12 um2 on average
     - 30,000 x 0.09 to 30,000 x 0.12
     - 2,700 to 3,600
   * - Tap cells, every 25 um in each row
     -
     - about 200
   * - Macros
     - 702.2 + 102.1 + 16 x 280.9
     - 5,299
   * - Core at 46% utilization
     - (6,900 + 2,700 + 200 + 5,299) / 0.46 to (6,900 + 3,600 + 200 + 5,299) / 0.46
     - 32,800 to 34,800

The average of the other cells lies between a NAND2xp5 (0.058 um2) and an
XOR2xp5 or AO22x1 (0.131 um2). Utilization is taken over standard cells, taps
and macros. The die is 1.3 times as tall as it is wide with a margin of 2.16 um
around the core, so a core of 32,800 to 34,800 um2 gives a die of 163 x 212 um
to 168 x 218 um, with a core of 159 x 207 um to 163 x 214 um. The block then
holds about 55,000 placed cells, taps included.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Estimate
     - First synthesis and floorplan
   * - ``CONTEXTS``
     - 32
     - to be filled
   * - Flops
     - 18,900
     - to be filled
   * - Standard-cell area
     - 9,800 to 10,700 um2
     - to be filled
   * - Die
     - 163 x 212 um to 168 x 218 um
     - to be filled

``CONTEXTS`` may lie between 24 and 32 and changes the context flops, the
context selects and the pool bound, but not the macros. The first synthesis
decides it. The queue's destination and template fields (64 x 48 = 3,072
flops) are the largest single item, should the area need to come down.

Floorplan
---------

The floorplan follows the data from west to east. The sixteen staging macros
stand in two rows of eight, the A macros along the north edge and the B macros
along the south edge, lane 0 at the west. Because every macro has its pins on
one edge, each row is four mirrored pairs whose pins face each other across a
pin channel of 10 um. The map macro and the context macro are stacked at the
west end of the north row, 42.0 + 16.8 = 58.8 um tall, with their pins on one
shared channel, and are set back 5 um from the west edge for the ingress pins.
The north row is then

  16.72 + 10 + 4 x (8.36 + 10 + 8.36) = 133.6 um

wide, and the south row, four pairs or 106.88 um, is shifted east by the same
16.72 + 10 = 26.72 um, so that the two macros of each lane share a column. The
core must be at least 5 + 133.6 = 138.6 um wide, which the area estimate
exceeds by about 20 um.

The band between the rows carries the datapath in the order of the pipeline:
input buffer and header unit at the west, context pipeline and row pool, the
ingress rotator, each lane's write and read registers beside its pin channel,
then the realigner, the CRC trees and the output registers at the east. A strip
of 10.8 um is kept between the south row and the south edge for the register
port and the south pins. In a core 207 um tall the band is 207 - 2 x 33.6 - 10.8
= 129 um high, and 104 um below the map stack. If the congestion map shows the
pin channels or the middle of the band overflowing at global route, the
alternative is a central column of macros with a rotator on either side.

The ingress pins run down the west edge between the south strip and the
context macro, ``in_valid`` and ``in_credit`` at the north end, then
``in_data`` from bit 0 downwards, alternating between M4 and M6. The egress pins
run down the east edge between the two macro rows in the same order, starting
with ``out_valid``, ``out_ready`` and ``out_first``. The south edge holds the
register port west of the middle, the clocks and resets in the middle and the
scan pins east of it, on M5 and M7. Signals route on M2 to M7. The floorplan
script places every macro and pin by query.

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
is lower.
The standard-cell power and the measured drop come from the sign-off power and
IR run at SS with the activity of the sustained workload.

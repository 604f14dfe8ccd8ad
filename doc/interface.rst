Interface
=========

The cell format translator (CFT) receives legacy fabric cells of 64 bytes on
its west edge, one per cycle at most, and sends next-generation cells of 256
bytes on its east edge as four beats of 64 bytes. A register port on its own
clock loads the destination map, sets the flush timeout and reads counters.
This chapter gives everything that can be seen at the ports. A testbench that
follows it needs no knowledge of the internal pipeline.

Ports
-----

Byte ``k`` of a 512-bit bus is bits ``8k+7`` to ``8k``. Every multi-byte field
inside a cell is big-endian: its most significant byte has the lowest byte
index.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 69

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - Core clock, 941 ps. Every ``in_`` and ``out_`` port is sampled or
       driven on its rising edge.
   * - ``rst_core_n``
     - in
     - 1
     - Core reset, active low. Asynchronous at the pin, synchronized inside.
   * - ``in_valid``
     - in
     - 1
     - A legacy cell is on ``in_data`` in this cycle. The link layer raises
       it only against a credit.
   * - ``in_data``
     - in
     - 512
     - Legacy cell, byte 0 in bits 7:0.
   * - ``in_credit``
     - out
     - 1
     - Each cycle in which it is high returns one credit to the link layer.
   * - ``out_valid``
     - out
     - 1
     - A beat is on ``out_data``.
   * - ``out_ready``
     - in
     - 1
     - The east neighbor takes the beat in a cycle in which ``out_valid`` and
       ``out_ready`` are both high.
   * - ``out_first``
     - out
     - 1
     - The beat on ``out_data`` is beat 0 of a new cell. Valid with
       ``out_valid``.
   * - ``out_data``
     - out
     - 512
     - Beat, byte 0 in bits 7:0.
   * - ``clk_reg``
     - in
     - 1
     - Register port clock, 5 ns, asynchronous to ``clk_core``.
   * - ``rst_reg_n``
     - in
     - 1
     - Register port reset, active low. Asynchronous at the pin,
       synchronized inside.
   * - ``reg_req``
     - in
     - 1
     - Four-phase request, driven from ``clk_reg``.
   * - ``reg_write``
     - in
     - 1
     - Write (1) or read (0). Stable while ``reg_req`` is high.
   * - ``reg_addr``
     - in
     - 12
     - Word address. Stable while ``reg_req`` is high.
   * - ``reg_wdata``
     - in
     - 32
     - Write data. Stable while ``reg_req`` is high.
   * - ``reg_ack``
     - out
     - 1
     - Four-phase acknowledge, driven from ``clk_reg``.
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high after a read.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable and test enable of every clock gate. Held low in
       functional operation.
   * - ``scan_in``
     - in
     - 17
     - Scan chain inputs. Chains 0 to 15 are on ``clk_core``, chain 16 on
       ``clk_reg``.
   * - ``scan_out``
     - out
     - 17
     - Scan chain outputs. Driven low in the RTL; the chains are stitched
       during layout.

Legacy cell
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bytes
     - Field
   * - 0
     - Legacy destination, the index into the destination map.
   * - 1
     - Flags. Bit 0 is start of packet (SOP), bit 1 is end of packet (EOP).
       Bits 7:2 are not used.
   * - 2
     - Bits 5:0 give the payload length ``L``, the number of valid payload
       bytes, 1 to 54. Bits 7:6 are not used.
   * - 3 to 6
     - Link-layer fields, covered by the HEC and not used.
   * - 7
     - HEC, the CRC-8 of bytes 0 to 6.
   * - 8 to 61
     - Payload. Bytes 8 to ``8+L-1`` are valid.
   * - 62, 63
     - CRC-16 of bytes 8 to 61, all 54 bytes whatever ``L`` is.

Codes
-----

Every code processes bytes in increasing index and each byte most significant
bit first, with no reflection.

.. list-table::
   :header-rows: 1

   * - Code
     - Polynomial
     - Initial value
     - Final XOR
     - Check value of "123456789"
   * - CRC-8 (HEC)
     - 0x07
     - 0x00
     - 0x00
     - 0xF4
   * - CRC-16
     - 0x1021
     - 0xFFFF
     - 0x0000
     - 0x29B1
   * - CRC-32
     - 0x04C11DB7
     - 0xFFFFFFFF
     - 0xFFFFFFFF
     - 0xFC891918

Destination map
---------------

The map has 256 entries of 64 bits, indexed by the legacy destination.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 15:0
     - New destination.
   * - 47:16
     - Header template.
   * - 52:48
     - Context, 0 to ``CONTEXTS-1``.
   * - 61:53
     - Stored and read back, not used.
   * - 62
     - Enable.
   * - 63
     - Valid.

An entry is *unmapped* when its valid bit is 0 or its context is
``CONTEXTS`` or more. It is *disabled* when it is valid, names a context below
``CONTEXTS`` and has its enable bit at 0. The map is not cleared by any reset
and holds arbitrary values at power-up.

Cell checks and drops
---------------------

Each legacy cell that the link layer sends is *received*. It is then checked
in this order, and the first failing check decides its fate.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Check
     - Failing case
     - Action
   * - Header
     - The HEC differs from the CRC-8 of bytes 0 to 6, or ``L`` is 0 or
       above 54.
     - Dropped and counted in ``DROP_HEADER``. Every context with an open
       packet is marked bad.
   * - Map
     - The entry is unmapped.
     - Dropped and counted in ``DROP_MAP``.
   * - Map
     - The entry is disabled.
     - Dropped and counted in ``DROP_MAP``. The entry's context is marked
       bad if it has an open packet.
   * - Payload
     - Bytes 62 and 63 differ from the CRC-16 of bytes 8 to 61.
     - Dropped and counted in ``DROP_PAYLOAD``. The entry's context is
       marked bad if it has an open packet.

A cell that passes every check is *accepted* for its context. A dropped cell
changes no context state other than the bad mark.

Contexts and new cells
----------------------

Each of the ``CONTEXTS`` contexts (24 in this design, see the integration
notes) keeps a byte stream. An accepted cell appends its ``L`` valid
payload bytes to its context's stream. The stream is cut into new cells, each
holding a *segment* of 1 to 236 consecutive stream bytes. A segment is closed
in one of three ways.

* Full: when the open segment reaches 236 bytes. A cell whose bytes cross
  the 236th byte closes the segment at exactly 236, and its remaining bytes
  start the next segment.
* Flushed: when the context's flush timer expires while its open segment
  holds at least one byte (see below).
* Cut: when a cell is accepted under a map entry whose new destination or
  header template differs from that of the bytes already in the open
  segment. The open segment is closed first, and the cell's bytes start the
  next segment.

Every byte of a segment is therefore accepted under one new destination and
one header template, and bytes accepted before a map write leave under the
old entry's fields. Entries that share a context must give it the same
destination and template. A cut is then the rare result of a map write, while
with entries that disagree nearly every cell would cut a segment, and the
rate below does not hold. Entries disagree for a short time while software
rewrites the entries of a context one at a time, and the cut rules hold then
too.

Closed segments are sent in the order in which they were closed, so the
segments of one context leave in stream order. The closing cycle of a flush is
not fixed exactly, so the order of a flushed segment against other contexts'
segments closed within 64 cycles of it is free.

Each context tracks an *open packet* flag and a *bad* flag from its accepted
cells and drops. Both are clear after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event on a context
     - Effect
   * - Accepted cell with SOP while a packet is open
     - The open packet was cut short: the context is marked bad.
   * - Accepted cell without SOP while no packet is open
     - The packet's first cell was lost: the context is marked bad.
   * - Accepted cell with SOP
     - If the open segment records no packet start yet, it records the
       segment offset of this cell's first byte as its start.
   * - Accepted cell
     - Afterwards a packet is open if the cell has no EOP, and none is open
       if it has.
   * - Header drop, or a disabled or payload drop charged to the context
     - The context is marked bad if a packet is open at that moment.
   * - Segment cut while a packet is open
     - The packet is split between two destinations. The context is marked
       bad before the segment closes, and again after it closes, so both the
       cut segment and the next one carry the bad flag.
   * - Cell under other fields while a packet is open, with no bytes in the
       open segment (it closed full at exactly 236 bytes or was flushed, or a
       flush takes it in the same cycle)
     - The packet is split between two destinations, and its earlier bytes
       have already closed under the old fields. The context is marked bad,
       so the next segment carries the bad flag.
   * - Segment closed
     - The new cell's bad flag is the context's bad mark, which is then
       cleared.

A bad mark is therefore carried in the header of the next new cell that the
context closes after the event. A cell's own mark goes to the segment that
holds its first byte: the next segment when the cell cuts the open one, the
segment that it closes when it closes one full. The receiver discards every
packet that has a byte in a new cell whose bad flag is set, and the packet
that such a cell's start cuts short.

New cell
--------

A new cell is 256 bytes, sent as beats 0 to 3 with bytes ``64b`` to
``64b+63`` in beat ``b``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bytes
     - Field
   * - 0, 1
     - New destination, from the map entry under which the segment's bytes
       were accepted.
   * - 2 to 5
     - Header template, from the same map entry.
   * - 6, 7
     - Sequence number. The first new cell of each context after a core reset
       is 0, and each later one is one more, modulo 65536.
   * - 8
     - Payload length, 1 to 236.
   * - 9
     - Start: the offset in the payload of the first byte of the first packet
       that starts in this cell, or 255 if none starts here.
   * - 10
     - Flags. Bit 0 is bad, bit 1 is set when the segment was flushed or
       cut. Bits 7:2 are 0.
   * - 11
     - Context number in bits 4:0. Bits 7:5 are 0.
   * - 12, 13
     - 0.
   * - 14, 15
     - CRC-16 of bytes 0 to 13.
   * - 16 to 251
     - Payload. Bytes ``16`` to ``16+length-1`` are the segment; the rest
       are 0.
   * - 252 to 255
     - CRC-32 of bytes 0 to 251.

Further packet starts inside a cell are found by the receiver from the
packets' own length fields. They are not marked in the header.

Beats and flow control
----------------------

``out_valid`` and ``out_data`` follow the usual valid and ready rules: once
``out_valid`` is high, it stays high and ``out_data`` and ``out_first`` hold
until the beat is taken. The four beats of a cell are sent in order before any
beat of another cell. ``out_first`` is high on beat 0 only. There may be idle
cycles between beats, but with ``out_ready`` held high the beats of
back-to-back cells leave in consecutive cycles.

The link layer may send one cell for each credit that it holds. A credit
returned by ``in_credit`` high in cycle ``t`` may be used from cycle ``t+1``.
The CFT returns one credit for each cell that it takes from its input buffer,
whether the cell is later accepted or dropped. The initial credits and these
returns are counted together and sent one per cycle, so ``in_credit`` can stay
high for more than ``IN_CREDITS`` cycles after ``MAP_ENABLE`` is set. ``IN_CREDITS`` is 4, and the
input buffer holds that many cells, so a cell sent against a credit is never
lost. When the staging pool or the ready queue has no room, cells wait in the
buffer and credits stop until room returns.

Flush timer
-----------

A context's timer restarts whenever a cell for it is accepted. It expires
``FLUSH_TIMEOUT`` cycles after that cell, and a cell accepted in the cycle of
expiry is in the flushed segment. When a context has gone ``FLUSH_TIMEOUT``
cycles without an accepted cell and its open segment is not empty, its segment
is closed as flushed within 64 cycles. This bound
holds for a ``FLUSH_TIMEOUT`` of 64 or more, the range that is supported, and
while the ready queue and the staging pool have room. While ``out_ready`` is held low the queue
fills, and the flush waits until it has room again. A flush is
cancelled when a cell for the same context is accepted in the cycle before the
flush would close it, since that cell restarts the timer. A ``FLUSH_TIMEOUT``
of 0 turns flushing off.

A flush takes no cycle from the ingress. Each map access takes one.

Rate and latency
----------------

With ``out_ready`` held high and no register access, the CFT accepts one
legacy cell in every cycle for any mix of contexts, payload lengths and
flushes, indefinitely, provided that ``FLUSH_TIMEOUT`` is at least 50 times
``CONTEXTS`` (1,200 cycles at 24 contexts). Each flush can add one new cell
to the egress, and at 54-byte payloads the egress has beats for about one
extra cell in 47 cycles. A legacy cell that closes a full segment while the input buffer, the ready
queue and the egress are empty, and no register access takes a slot, has its new cell's beat 0 on ``out_data`` at most 13 cycles after the cycle in
which it was on ``in_data``.

Register port
-------------

The port is a four-phase handshake on ``clk_reg``. The requester sets
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. The CFT
performs the access and raises ``reg_ack``, with ``reg_rdata`` valid for a
read. The requester then lowers ``reg_req``, and the CFT lowers ``reg_ack``.
A new request may start once ``reg_ack`` is low. Every access is
acknowledged, including those to unused addresses, which read 0 and ignore
writes. While both domains are out of reset, ``reg_ack`` rises at most 12
``clk_reg`` cycles after ``reg_req`` rises, and falls at most 4 cycles after
``reg_req`` falls, whatever the ingress traffic.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - Address
     - Register
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - R
     - 0x43465401.
   * - 0x001
     - ``CONTROL``
     - RW
     - Bit 0 is ``MAP_ENABLE``, 0 after a core reset. Other bits read 0.
   * - 0x002
     - ``FLUSH_TIMEOUT``
     - RW
     - Bits 11:0, in core cycles, 2048 after a core reset. Other bits read 0.
   * - 0x003
     - ``STATUS``
     - R
     - Bit 0 is ``READY``, set once the context sweep after a core reset has
       finished. Bits 24:16 give the number of free staging rows of 64
       bytes, out of 256. Each context always holds the row that its next
       byte goes to, so the count is ``256 - CONTEXTS`` when the CFT is idle
       and every segment has been sent. Other bits read 0.
   * - 0x004
     - ``MAP_STAGE``
     - RW
     - Bits 31:0 of the next map entry to be written. Not reset.
   * - 0x010
     - ``CELLS_RECEIVED``
     - R
     - Legacy cells received.
   * - 0x011
     - ``CELLS_SENT``
     - R
     - New cells whose beat 0 was taken.
   * - 0x012
     - ``DROP_HEADER``
     - R
     - Cells dropped by the header check.
   * - 0x013
     - ``DROP_MAP``
     - R
     - Cells dropped as unmapped or disabled.
   * - 0x014
     - ``DROP_PAYLOAD``
     - R
     - Cells dropped by the payload check.
   * - 0x015
     - ``FLUSHES``
     - R
     - Segments closed by a flush.
   * - 0x800 + 2i
     - ``MAP[i]`` low
     - RW
     - Read: bits 31:0 of entry ``i``. Write: stores the data in
       ``MAP_STAGE``; the map is not written.
   * - 0x801 + 2i
     - ``MAP[i]`` high
     - RW
     - Read: bits 63:32 of entry ``i``. Write: writes entry ``i`` with the
       data as bits 63:32 and ``MAP_STAGE`` as bits 31:0.

Counters are 32 bits, wrap, and are cleared by a core reset. A counter read
returns the count at the start of the access in the core. ``reg_rdata`` is
undefined after a write.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Map write against lookups of the same entry
     - A cell sent after ``reg_ack`` rises uses the new entry. A cell whose
       credit has returned before ``reg_req`` rises uses the old one. Any
       other cell, including one that waits in the input buffer while the
       pool is full, may use either.
   * - Map read against a map write
     - Both take a lookup slot and are performed in request order, so a read
       after an acknowledged write returns the written value.
   * - Counter read while the counter counts
     - The value lies between the count before ``reg_req`` rises and the
       count when ``reg_ack`` rises.
   * - Map write against an open segment of the entry's context
     - The first cell accepted under the new entry cuts the segment, if the
       destination or template changed. A segment that is flushed first
       leaves under the old fields. If the segment is empty when that cell
       comes and a packet is open, the next segment carries the bad flag. Disabling the entry leaves the segment to
       its flush, under the old fields.
   * - Flush against a cell of the same context
     - A cell accepted before the flush closes the segment is in that segment;
       a cell accepted one cycle before the closing cycle cancels the flush.
       If a cell accepted two or more cycles before the closing cycle closes
       a full segment or cuts the segment, the flush closes the segment that
       holds that cell's remaining bytes. No byte is lost or sent twice.
   * - A beat read against the write of the same staging word
     - Not visible: every byte that a beat carries is written at least one
       edge before the beat's read, and a read on the edge of a write to the
       same word returns the old word.
   * - ``MAP_STAGE`` written by two masters
     - There is one master. A high-word write always uses the last value
       written to ``MAP_STAGE``.

Resets
------

The two resets are independent. Each is synchronized to its own clock, and
each must be held low for at least four cycles of its clock. At power-up both
are low, and ``rst_reg_n`` must have been low for four ``clk_reg`` cycles
before ``rst_core_n`` rises.

A core reset, alone or with the register reset, clears the pipeline, the
staging pool, the ready queue, the contexts, the counters, ``CONTROL`` and
``FLUSH_TIMEOUT``. From the third ``clk_core`` edge after ``rst_core_n`` falls
until the reset ends, ``in_credit`` and ``out_valid`` are low. The two edges
before are taken by the reset synchronizer. A cell cut short at the egress is not completed, and the east neighbor
drops it. The link layer's credit count is cleared by the same reset, and the
link layer sends nothing until credits return. After the reset ends, the CFT
writes every context's state (``CONTEXTS`` cycles), then sets ``READY``. It
returns its ``IN_CREDITS`` credits, one per cycle, only once ``READY`` and
``MAP_ENABLE`` are both set. The map keeps its contents.

A register reset alone abandons the access in flight: ``reg_ack`` is low from
the third ``clk_reg`` edge after ``rst_reg_n`` falls until the reset ends, and a write in flight may or may not have been performed. It
changes no core state. The register port does not raise ``reg_ack`` while either
domain is in reset, except that an access already performed may still be
acknowledged on the first three ``clk_reg`` edges after ``rst_core_n`` falls.
A write that meets a core reset leaves either the written value or the reset
value. A request raised while the core is in reset, or in the first
``clk_reg`` cycle after either reset ends, is held until both domains are out
of reset and is then performed normally.

Map change after an exact close inside a packet
===============================================

The routed pass left one functional case open. A cell that closes its
context's segment at exactly 236 bytes leaves the open segment empty. If the
map entry is then rewritten with other fields and the packet's next cell
arrives under it, no segment holds bytes to cut, so the rest of the packet was
sent under the new fields with no bad flag, while its first part had already
left under the old ones. A segment that a flush emptied, earlier or in the same
cycle, gave the same result.

Fix
---

The context pipeline now marks the context bad when a cell is accepted under
other fields than its context's last cell while a packet is open, and the
segment has no bytes to cut (``split`` in ``rtl/cft_context.v``). The next
segment then carries the bad flag. The Interface chapter states the rule in its
table of context events and in the row on a map write against an open segment.
The reference model requires the flag in that case, and the ``review`` bench
run gained two directed cases, one changing the destination and one only the
template. Each asserts a full 236-byte first cell under the replaced entry's
fields with no bad flag, then a flushed 56-byte cell under the new fields with
the bad flag.

With the change undone in a scratch copy of the RTL, the committed bench fails
in the model check at the second new cell::

   BENCH FAIL test map_retarget cycle 33098 (31145000): new cell of context 3
   sequence 15: bad flag 0, expected 1 (flushed); legacy cell 41 starts it
   under other fields than the cell before, with the packet open

and, with the old model, on the directed assertion itself::

   BENCH FAIL test map_retarget cycle 33171 (31214000): exact close inside a
   packet before a rewrite: bad flags 0 and 0, expected 0 on the full segment
   and 1 on the next

The old model failed the changed design in the random part of ``review``
(``new cell of context 19 sequence 43: bad flag 1, expected 0 (flushed)``),
where a flush had emptied the segment before a rewrite.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (27bbefc)
     - After (f5230cd)
   * - Bench runs passing
     - 12 of 12, case not asserted
     - 12 of 12, case asserted
   * - Packets split by a map change with no bad flag
     - the exact-close and flushed cases
     - none
   * - Lines and branches covered
     - 100%, 100%
     - 100% (491 of 491), 100% (292 of 292)
   * - Mutants caught
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Synthesized cells, cell area
     - 78,383, 10,676 um2
     - 78,616, 10,711 um2

The figures after the change are from ``signoff run --only
design,bench,coverage,mutants`` at f5230cd and from the synthesis of the flow
run at 829b775, whose RTL is the same.

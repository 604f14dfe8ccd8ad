Design review
=============

The design was reviewed before any RTL was written, from the requirements and
the design alone. Each finding was shown with a concrete failing case. The design in this manual includes every fix.
Findings that duplicated an earlier one are listed under it. The bench runs
named below are self-checking against the reference model. The Murphi models of
the pipeline and of the credit and reset messages are checked by ``make model``.
The layout items are checked in the floorplan run, in placed timing at SS and in
sign-off's power and IR run on the routed database.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1, B3
     - With a fixed ring of 512 bytes per context, eight contexts fed in
       rotation become ready together at 270 bytes. The last waits behind
       seven cells, its ring fills and the ingress stops for 18 cycles, so the
       rate falls to 0.876 cells per cycle (0.81 over 32 contexts). Two
       contexts that become ready one cycle apart fail the same way.
     - Serious
     - The staging buffer is one pool of 256 rows with next-row links and a
       free bitmap, and each context holds a chain. The pool bound and the
       flush-timeout floor are derived in Design (Staging pool and row
       chains, Flush timer and the lookup slot).
     - ``adversarial`` with both patterns and ``workload`` with random mixes,
       each printing ``FIGURE accepted_per_cycle``, held to at least 1.0.
       The Murphi pipeline model (``make model``).
   * - O2
     - Withholding credits cannot stop a cell that finds no room in I3,
       because its credit and those of the cells ahead were granted earlier
       and I1 to I3 cannot stall. The cell is dropped or overwrites unread
       bytes. ``out_ready`` held low reaches the same case.
     - Serious
     - Admission at the input buffer's output reserves rows and queue entries
       for the cell and the operations in I2 and I3, and the buffer absorbs
       the rest while credits stop.
     - ``backpressure``, ``out_ready`` held low for thousands of cycles under
       full traffic, with no loss and no credit overrun. The Murphi message
       model (``make model``).
   * - O3, L2
     - A flush one slot behind a cell of the same context reads window 0 on
       the edge that writes the cell's bytes, so beat 0 and the CRC-32 carry
       stale data.
     - Serious
     - The flush is cancelled when a cell of the same context is accepted in
       the cycle before it closes, since that cell restarts the timer.
     - ``flush``, a timer expiring one cycle after a cell of the same
       context and against a cell that closes a full segment. The Murphi
       pipeline model (``make model``).
   * - O4
     - With only context numbers in the ready queue, a context queued twice
       before its first cell is read gets its first header from state that
       has moved on to the second cell, with the wrong sequence and packet
       start.
     - Serious
     - Each queue entry carries its cell's header fields, captured in I3.
     - ``flush``, a context queued twice before its first cell is read,
       checked against the model.
   * - O5
     - Window 3 is read on the edge that writes other bytes of the same lane
       word for the next segment (bytes 232 to 235 needed, 238 and 239
       written).
     - Minor
     - None needed. The read returns the old word, and the bytes it needs
       were written one edge earlier. The macro models follow this rule.
     - ``flush``, a segment that closes a few bytes into a lane word, and
       ``adversarial`` with one context at full rate.
   * - L1
     - A core reset alone in mid-traffic leaves stale pointers and open
       packets in the context macro, credits with the link layer that the
       buffer no longer has, a cell sent during reset lost without a count,
       cells routed by the random map of power-up, and half a cell at the east
       neighbour.
     - Serious
     - No transfer during reset, a sweep of the context words after release,
       credits only after the sweep and after software sets ``MAP_ENABLE``,
       the link layer's credit count cleared by the same reset, and the east
       neighbour dropping a cell cut short.
     - ``reset_core`` (also with a second seed), a core reset alone in
       mid-traffic, an access in the first cycle after release, and power-up
       with a random map. The Murphi message model (``make model``).
   * - L3
     - When credits exceed the credit loop, withholding one credit never
       yields an idle slot under sustained traffic, so a map access (and
       ``reg_ack``) or a flush waits without bound.
     - Serious
     - A map access takes a slot by holding the input buffer's output for one
       cycle. A flush needs no slot since the fix of S5.
     - ``slots`` (also with a second seed), map accesses and flushes under
       full traffic, each completed within its bound.
   * - L4
     - ASAP7 scan flops have no reset pin, and the only flop with an
       asynchronous clear has no scan equivalent, so asynchronous resets
       either leave flops out of the chains or lose their reset.
     - Serious
     - Every reset is synchronous, from one reset synchronizer per domain,
       whose two flops are the only non-scan flops.
     - ``reset_core`` and ``reset_register``. The scan shift simulation
       (``make scan-shift``) through all 17 stitched chains.
   * - L5
     - A header drop inside an open packet cannot name its destination, so no
       packet is marked, and one leaves 54 bytes short under a good CRC-32.
     - Serious
     - A header drop marks every context with an open packet bad.
     - ``errors``, a header drop inside open packets of several contexts.
   * - B1
     - Sign-off adds the stated macro power to each macro's Liberty power,
       which is 5.85 mW for a staging macro whose clocks run in every cycle,
       so the macros take up to 128 mW against the 25.5 mW of the added
       figures alone.
     - Serious
     - The grid is sized for the sum, and the staging macro clocks are gated
       by their enables.
     - Sign-off power and IR at SS on the routed database of the first
       sign-off run: 93.7 mW with 58.8 mW in the macros, and a static drop of
       1.08% (6.8 mV) against 3%. The flow's estimate on the placed database
       had given 2.46% on VDD and 2.48% on VSS.
   * - B2
     - The north row with the map, the context macro and eight staging macros,
       each with its own channel, is 149.7 um wide against a core of 136 um.
     - Serious
     - The context macro is stacked under the map with one shared channel, so
       the row is 133.6 um wide, and the south row is shifted to keep each
       lane's macros in one column.
     - Floorplan run of the first full pass: the north row spans 133.7 um,
       from x = 30.1 um to the core's east edge at 163.7 um, in a core
       161.6 um wide, and each lane's two macros share one column.
   * - B4
     - The logic budget of 880 ps left out the scan flop's clock-to-output of
       103 ps and setup of 40 ps.
     - Minor
     - 730 ps flop to flop and 680 ps into a macro.
     - Placed timing at SS.
   * - B5
     - The staging macros have a typical view only, like the other two, so a
       flow that derates only the map and context macros is optimistic.
     - Minor
     - All three masters are derated by 10% in the flow as in sign-off.
     - Placed timing at SS, compared with sign-off timing.
   * - B6
     - The flop estimate disagreed with the widths of the units (the input
       buffer and the rotator stages alone exceeded half of it).
     - Minor
     - The estimate is rebuilt unit by unit from the widths, and the first
       synthesis replaces it.
     - First synthesis cell and area report, in Design (Area).

A second review of the plan and the requirements, without running anything,
gave the cases below. Each has a directed bench run, and all are run together
as ``+test=review``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With ``out_ready`` reaching only a skid flop, the output register
       learns of a refused beat one cycle late, so a beat is lost or sent
       twice, or the egress halves its rate.
     - Serious
     - Already handled. ``out_ready`` steers ``out_valid``, the skid flag and
       the enables of the skid and output registers' clock gates in the same
       cycle. Its path into those enables missed setup at global route while
       one gate fed each 513-flop register, so each register is now gated in
       eight slices, which meets at global route.
     - ``ready_toggle``: ``out_ready`` low in patterns of 2, 3, 5 and 7
       cycles, at random and held high, with every beat checked for loss or
       repeat and a beat in every cycle while it is high.
   * - S2
     - Flushed cells of one byte each fill a queue sized for full cells while
       the egress is stalled, and an entry is lost.
     - Serious
     - Already handled. A flush needs the same queue room as a cell, and
       credits stop when the queue is full.
     - ``flush_stall``: five rounds of one cell per context with
       ``out_ready`` low, each flushed.
   * - S3
     - A packet whose first cell is dropped by the header or payload check
       outside an open packet is delivered without its first cell and
       without a bad mark.
     - Serious
     - Already handled. An accepted cell without SOP while no packet is open
       marks its context bad.
     - ``lost_first``: the first cell lost by header, payload and disabled
       entry, each with and without bytes ahead.
   * - S4
     - A map entry rewritten to a new destination while its context holds
       bytes sends those bytes under the new header, and a disabled entry
       leaves its flush undefined.
     - Serious
     - Fixed. A cell accepted under other map fields than the bytes of its
       context's open segment cuts the segment first, so every segment leaves
       under the fields its bytes were accepted under. A cut inside an open
       packet marks both segments bad. Entries that share a context must
       agree, so a cut follows only a map write. A disabled entry's bytes
       leave by flush under the old fields. A rewrite that meets a segment
       just closed full while a packet is open has no bytes to cut, so the
       first cell under the new fields marks the context bad and the next
       segment carries the bad flag.
     - ``map_retarget``: rewrites to a new destination with and without an
       open packet, a template-only change, unchanged fields, a flush before
       the first new cell and a disabled entry, then random rewrites under
       traffic. ``FIGURE bytes_under_replaced_entry`` must be 0. Its
       exact-close cases ("exact close before a rewrite" and "exact close
       inside a packet before a rewrite", under two pairs of fields each)
       close a full segment just ahead of the rewrite and require the next
       segment under the new fields, with the bad flag set only inside a
       packet.
   * - S5
     - A flush takes a lookup slot, so a mix that flushes 23 contexts once a
       timeout accepts 0.989 cells per cycle, and the rate runs that leave
       flushes out of their window do not see it.
     - Serious
     - Fixed. A flush reads its segment from per-context flops and closes
       beside the cell in I3, the ready queue takes two entries a cycle, and
       sequence numbers are counted in the egress. The rate holds with
       flushes for a ``FLUSH_TIMEOUT`` of at least 50 times ``CONTEXTS``,
       since each flush can add a new cell to the egress.
     - ``flush_rate``: 23 sparse contexts flushed once a period, spread and
       all due together, each window held to exactly one cell per cycle. It
       failed at 0.9892 before the fix.
   * - S6
     - Short packets give several packet boundaries in one new cell, which a
       16-byte header cannot list, or halve the rate if each boundary closes
       a cell.
     - Minor
     - Already handled. A new cell closes only at 236 bytes or by a flush,
       its header marks the first packet start, and later starts follow
       from the packets' own length fields.
     - ``short_packets``: one-cell packets of 1, 13, 40 and 54 bytes on one
       context at full rate, with the start field checked in every cell.

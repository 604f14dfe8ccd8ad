Register skew: group balancing trial
====================================

The plan builds the ``clk_core`` tree to at most 50 ps of register skew at SS.
A0's final database of 903c7dc has 105.0 ps (``make clock-report``, the mean
of early and late arrival). Two earlier trials missed the target: delay
buffers ahead of the early gates (88.6 ps, runs/closure_pass.rst) and the
macro lead (no change, runs/hold_cells_lead.rst). This is the third.

Where the skew comes from
-------------------------

The late arrival at SS of every ``clk_core`` register was read on A0's final
database with sign-off's SS extraction, and each register was grouped by its
nearest clock gate (ungated registers by their leaf buffer).

.. list-table::
   :header-rows: 1

   * - Figure (A0 final, late arrival at SS)
     - Value
   * - Registers
     - 16,287 (14,460 gated under 915 gates, 1,827 ungated)
   * - Earliest, 0.1%, 1%, median, 99%, 99.9%, latest
     - 318.3, 324.9, 327.0, 357.4, 386.4, 391.5, 433.5 ps
   * - Spread inside one gate's group
     - median 1.2 ps, 95% of groups within 4.3 ps, worst 9.7 ps
   * - Group means
     - 327.1 ps (``header.op_gate.gate_split2``) to 392.1 ps, then 397.7 and
       429.9 ps for two copies of ``write_rotator.gate_2`` with one and two
       registers
   * - Registers outside the best 50 ps window
     - 688

The skew lies between groups, not inside them. The tree's own latency
balancing inserts whole buffers (153 of them, about 25 ps each at SS), and the
later steps move the groups apart again. The late end is
``write_rotator.gate_2``'s copies along the south edge, at the far end of a
tree whose trunk climbs to the block's centre (``clkbuf_0_clk_core`` at 83.4,
109.6 um) and comes back down. Its latest copy, ``gate_split36``, clocks two registers 36.5 um apart, and
the two legalizations of the clock-tree stage (18.8 and 17.8 um at most) moved
the gate itself 36.5 um from its subtree's root.

The trial
---------

A step after ``clock_tree_synthesis`` (``runs/clock_balance_trial.patch``)
measures each group's earliest and latest register at SS with the stage's
estimated wires. Every group whose earliest register lies more than 40 ps
below the latest group takes a ``BUFx4`` ahead of its gate's clock pin (or
its leaf buffer's input), provided that its latest register stays below the
latest group with 30 ps added. Up to four rounds. It also moves a gate copy
that lies more than 20 um from its only load.

It was run from A0's ``6_dpl.odb`` through the whole clock-tree stage (4
threads), and the registers were read again on its ``7_cts.odb`` with the
stage's estimated wires.

A first run took the window from each round's latest group. One inserted
buffer ahead of a loaded tree buffer added 55 ps, which raised the window, and
in four rounds 2,627 buffers pushed the whole tree up by about 95 ps with the
spread unchanged. The window was then fixed to the first round.

.. list-table::
   :header-rows: 1

   * - At the end of the clock-tree stage (estimated wires, SS)
     - A0
     - Trial
   * - Buffers added by the step
     - -
     - 30 (3 rounds)
   * - Gates moved to their subtree
     - -
     - 0
   * - Earliest, 0.1%, median, 99.9%, latest register
     - 349.5, 369.1, 401.4, 431.3, 478.3 ps
     - 375.0, 377.3, 403.3, 431.5, 478.3 ps
   * - Register skew, late arrival
     - 128.8 ps
     - 103.3 ps
   * - Latest groups
     - ``write_rotator.gate_2``: split36 472.6, split49 435.3, split35 433.4 ps
     - the same
   * - Macro lead (mean of 35)
     - 40.1 ps
     - 42.3 ps
   * - Hold buffers at the stage
     - 1,546
     - 1,503
   * - Setup and hold WNS (stage report)
     - +5.43, +0.55 ps
     - +7.31, +2.26 ps

Result
------

The step lifts the early end by 25 ps and leaves the late end where it was,
so the skew at this stage fell from 128.8 to 103.3 ps, still twice the target.
No gate was moved, because the copy that ends latest is moved away from its
subtree by the legalizations after the step. Without its two registers the
trial would stand at 60.3 ps before routing. Reaching 50 ps would need delay
steps finer than one buffer (the groups between 375 and 385 ps need 5 to 10 ps)
and a shorter path to the south-edge gates. Neither was tried. The trial was
not routed and is not in the flow.

The target has now been missed by three trials. It stays open in
``signoff/pending`` with A0's figure and this cause, and the release goes on
from A0's final database.

First placement
===============

The first global placements of the 32-context netlist, with a stock
``repair_design`` after them, read a worst slack of -1,477 ps after placement
and -1,652 ps (TNS -483,279 ps) after repair. The repair took most of the run
and inserted 11,075 buffers in 3,293 nets::

   [INFO RSZ-0034] Found 3854 slew violations.
   [INFO RSZ-0038] Inserted 11075 buffers in 3293 nets.
   worst slack max -1652.32

The failing nets were those with thousands of loads spread over the die: the
scan enable, the synchronous resets and the clock-gate and link enables. The
resizer estimates such a net again each time one of its loads changes, so the
repair was slow, and its buffer trees ignored where the loads lay. The logs of
these runs were read for slack and buffer counts only; their worst paths were
not kept.

The fix, in ``flow/fanout_trees.tcl``, builds a buffer tree by location for
every signal net of more than the stage's threshold of loads
(``flow/settings.tcl``), after a first global placement and before the
timing-driven one. The clock nets are left to the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS at SS (ps)
     - TNS (ps)
     - Placed cells
   * - Stock repair, 32 contexts
     - -1,652
     - -483,279
     - not read
   * - Fanout trees, 24 contexts, after global placement (b1de60b)
     - +58
     - 0
     - not read
   * - Same, after stitching and detailed placement (b1de60b)
     - +52.9
     - 0
     - 80,538

The worst paths after detailed placement are the 32-bit event counters of the
register port, which the synthesis builds as OR chains::

   reg_port.event_counter[0].count_reg[31]/D  882.92  830.04   52.88 (MET)
   reg_port.event_counter[2].count_reg[31]/D  882.87  825.02   57.86 (MET)
   reg_port.event_counter[5].count_reg[31]/D  882.90  812.68   70.22 (MET)

Slew was left open at 28 pins: the byte-mask bits of each lane drive the write
mask pins of both staging macros of the lane, and reach 106 ps against the
100 ps limit::

   staging.lane[0].ram_a.ram/wmask_in[63]  100.00  105.94   -5.94 (VIOLATED)

Not yet run: clock tree, hold, shift-mode timing in the flow, routing and
congestion.

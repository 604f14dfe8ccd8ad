Post-route repair, trial on the routed pass
===========================================

The post-route repair stage (``flow/eco.tcl``, ``make eco``) was run once on
the routed database of the routed pass (RTL of fc47975, runs/routed_pass.rst),
since no routed database of the current RTL exists yet. It read sign-off's own
parasitics of that database (``signoff run --only parasitics``) at SS, TT and
FF, on 12 threads. Its timing before the repair matched sign-off's::

   before: setup 16.8 ps, hold -11.7 ps, setup TNS 0.0 ps, hold TNS -105.8 ps
   eco: 18 clock pins above 65 ps given a leaf buffer
   eco: 706 cells added, 182 resized, 0 moved, 1828 nets to route again

Transition repair at the 20% margin found 576 nets and added 585 buffers,
hold repair added 103 buffers and reached +3.1 ps at the worst endpoint, and
setup needed nothing. Unchanged cells were locked through legalization, so no
cell moved. The router then worked on the whole die, because the new cells
stand on wires that were already routed.

.. list-table::
   :header-rows: 1

   * - Router iteration
     - 0
     - 1
     - 2
     - 3
     - 4 to 6
   * - Violations after it
     - 11,263
     - 1,608
     - 1,368
     - 61
     - 0
   * - Elapsed
     - 25 min
     - 27 min
     - 17 min
     - 15 min
     - 26 min

The route ended with no violation after 1 h 57 min (pin access 6 min), with a
peak of 41.6 GB. No pin lost its access point (no DRT-1231). The 888 changed
instances are 0.93% of the 95,090 before the repair.

Not run: extraction and sign-off timing of the repaired database, fill and
GDS. So the hold and slew figures after the repair are not measured, and the
trial shows only that the stage runs to a clean route. Its router time, close
to two hours for under 1% of the instances changed, is the cost that the B0
ECO will pay too.

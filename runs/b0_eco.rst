B0 repair on A0's final database
================================

``make b0`` ran the repair stage (``flow/eco.tcl``) on A0's final database of
the flow of 6db79d8 with the B0 constraints (10 ps hold uncertainty, 75 ps
signal transition), sign-off's parasitics of that database at SS, TT and FF,
and the clock tree frozen (no leaf buffers), on 8 threads beside A0's sign-off
run. Its route ended clean and the B0 final database was written, but its
views and its sign-off run were not run in the working session.

First run, with A0's slew margin
--------------------------------

The stage at first repaired slew with A0's margin of 20%, so to 60 ps::

   before: setup 6.5 ps, hold -2.1 ps, setup TNS 0.0 ps, hold TNS -43.3 ps
   [INFO RSZ-0034] Found 6126 slew violations.
   [INFO RSZ-0039] Resized 3380 instances.
   [INFO RSZ-0038] Inserted 5608 buffers in 3562 nets.
   eco: 5999 cells added, 3383 resized, 0 moved, 17365 nets to route again

That is 9.6% of A0's 97,352 instances against the 3% allowed, and the run was
stopped before its route. The stage's report of the database before the repair
holds 1,963 pins over 75 ps, and 1,907 of them lie between 75 and 80 ps: A0's
own repair, at 20% of 100 ps, left every pin under 80 ps and many just under.
B0 now repairs to 75 ps with no margin (the B0 section of the flow's
settings).

Second run, with no margin
--------------------------

::

   before: setup 6.5 ps, hold -2.1 ps, setup TNS 0.0 ps, hold TNS -43.3 ps
   (worst hold at FF -2.1 ps at egress.code_state_reg[14]/D, at TT +0.1 ps,
    at SS +2.4 ps)
   [INFO RSZ-0034] Found 495 slew violations.
   [INFO RSZ-0039] Resized 83 instances.
   [INFO RSZ-0038] Inserted 653 buffers in 494 nets.
   eco: 0 clock pins above 65 ps given a leaf buffer
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 357 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 365 hold buffers.   (worst hold +3.0 ps)
   eco: 1018 cells added, 83 resized, 0 moved, 2151 nets to route again

.. list-table::
   :header-rows: 1

   * - Change
     - Instances
     - Share of A0's 97,352
   * - Added (653 slew buffers, 365 delay cells)
     - 1,018
     - 1.05%
   * - Resized
     - 83
     - 0.09%
   * - Moved
     - 0
     - 0
   * - All
     - 1,101
     - 1.13%, against 3%

The largest legalization move of a new cell was 18.9 um. No flop was added,
removed or renamed, and the clock tree was not touched.

The route of the 2,151 nets ran on 8 threads. Its first session stopped in
iteration 2, at 405 violations after iteration 1, on DRT-1231 for
``egress.trailer_data_reg[313]/D``, the pin at which the earlier repair of
runs/route_repair_stop.rst also stopped. The stage listed the pin and started a
second session with that net's wires removed, which ended clean:

.. list-table::
   :header-rows: 1

   * - Session
     - Violations after each iteration
     - Elapsed
   * - 1
     - 6,506, 405, then the stop in iteration 2
     - about 26 min
   * - 2
     - 6,506, 403, 263, 11, 1, 1, 0
     - 23.4 min for the route (peak 16.7 GB)

The stage took 54 min in all, on 8 threads beside A0's sign-off run and CI.
The finish stage then added fill (29 s).

``make b0-targets`` on the B0 final database passed: hold buffers are 1.49% of
cell area (2,122 delay cells, 216.3 of 14,565.8 um2) against 10%, 94,912 placed
cells, SLVT 0.90%.

Not run: the B0 views, sign-off's extraction and
checks of it (hold at 10 ps and slew at 75 ps at every corner, setup after the
repair).

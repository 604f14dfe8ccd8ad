Routed pass and first sign-off run
==================================

The global-routed database of the output gate slices (RTL of fc47975, flow of
556e01d, runs/out_ready_gates.rst) was routed in detail with
``flow/droute.tcl`` on 10 threads, finished with fillers of every threshold
flavor (b467d7a), streamed to GDS and signed off with the full
``signoff run signoff/cft.toml -j 8 --record`` at commit b467d7a. The run's
figures are in runs/signoff.csv. It ended SIGNOFF FAIL with 25 checks passed
and three failed (slack, clocks, electrical). Each failing item now stands in
``signoff/pending``, and a run of those three checks alone on the same
database, with the rows in place, read OPEN for each.

Detailed route
--------------

The router converged in 13 iterations and 3 h 58 min, with a peak of 34.8 GB.
The first three iterations took 27, 46 and 36 minutes. The last ten worked on
a few tens of violations in one region, mostly on one thread::

   iteration     0      1      2     3     4    5    6    7    8    9   10   11   12
   violations 29724  4927  3876   432   132   82   28   30   13   14    2    2    0

   Total wire length = 846016 um.   M2 108295  M3 301269  M4 146868
                                    M5 184121  M6 30339   M7 75121
   Total number of vias = 989338.
   [INFO ANT-0002] Found 0 net violations.

Global routing had left no overflow, with M3 the busiest layer at 53.4%. The
kit's technology LEF has no antenna rules, so antenna repair has nothing to
do and sign-off's antenna check is not applicable. The first filler placement
stopped on the R rows (DPL-0050, no filler for RVTN), since the settings named
only the L fillers; the finish stage now gives every flavor's fillers.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, goals
     - pass: 12 bench runs, 100% of lines and branches, 30 of 30 and 20 of 20
       mutants
   * - size, structure, equiv, rtl, crossings, gatesim
     - pass: 73,900 synthesized cells, the final netlist proved equal to the
       synthesized one and to the RTL
   * - placement, macros, grid, routing, lvs, drc
     - pass: 0 router violations, 0 DRC violations on the 75 windows that the
       deck ran, 83,210 markers in rules that stock blocks break too
   * - power, ir
     - pass: 93.7 mW at SS with the stated macro powers (58.8 mW in the
       macros), static drop 1.08% (6.8 mV)
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
   * - slack
     - fail: setup +17.6 ps at SS, hold -11.7 ps at FF and -3.0 ps at TT
   * - clocks
     - fail: one port register 55.6 ps from the mean (47.05 ps allowed), 9
       clock pins over 60 ps at TT (68.9 ps)
   * - electrical
     - fail: 223 pins over 100 ps at SS, 27 at TT and 14 at FF
   * - frozen, antenna, rebuilt, levels, faults, record
     - not applicable: nothing frozen, no antenna rules, no rebuilt view, one
       flat level (no timing across levels is needed), no planted fault, and
       runs/signoff.csv written for the first time

The worst setup path at SS is the one that the output gate slices mended,
``out_ready`` into the enable of slice 6's clock gate, now at +17.6 ps. The
worst hold path is a shift path between two ready-queue entries::

   Startpoint: scheduler.entry[28].data_reg[52]
   Endpoint: scheduler.entry[17].data_reg[100]
                                        -0.0117   slack (VIOLATED)

The flow's own extraction in the same session gave the same -11.71 ps, so
the loss comes from the last legalization and incremental global route of the
flow, where hold had reached +5.0 ps, and not from a difference between the
flow's and sign-off's parasitics. Most slew misses at SS are scan inputs and
clock-gate test enables on long shift nets, which were repaired at global
route with a margin of 20% and never on extracted wires.

The project's checks on the final database all passed, with these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells
     - 91,662 (355 SLVT, 0.39%)
   * - Hold buffers
     - 7,742, 4.11% of cell area
   * - Utilization
     - 45.94% at the floorplan, 55.93% in the final database
   * - B0 headroom
     - 1.62% (1,315 nets between 75 and 100 ps, 169 hold endpoints under
       5 ps at FF)
   * - Scan shift
     - 17 chains, 0 mismatches

The clock report (``make clock-report``) gave these groups at SS.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Mean latency (ps)
     - Skew (ps)
     - Worst clock-pin slew (ps)
   * - ``clk_core`` registers
     - 16,220
     - 397
     - 100
     - 83
   * - Macro clock pins
     - 35
     - 389
     - 89
     - 84
   * - Port registers
     - 1,026
     - 389
     - 58
     - 83
   * - ``clk_reg`` registers
     - 131
     - 170
     - 16
     - 18

The macros lead their launching flops by 9.5 ps at SS on average, against the
plan's 40 ps. The worst macro clock pin is at the far end of a north staging
macro, 34 um from its clock gate, because the north row faces its clock pins
away from the core.

Not done in this pass: an ECO on the routed database for the hold and slew
misses, and the clock changes that the clock report calls for.

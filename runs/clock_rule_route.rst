Route without the clock spacing rule, and the post-route repair
================================================================

The RTL of 829b775 was taken through the flow from synthesis with the clock
tree built without its non-default rule (``clock_tree_synthesis -apply_ndr
none``, d7b1005), on 12 threads from an empty build folder. Every other
setting is that of the pass in runs/hold_cells_lead.rst. The previous record
(runs/route_repair_stop.rst) traced the router's persistent M1 and M2 spacing
violations on a reloaded routed database to the clock nets that carried the
double-spacing rule.

Flow to global route
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Synthesis
     - 265 s
   * - Floorplan, power grid, scan insertion
     - 20 s, 133 s, 16 s
   * - Global placement, stitching, detailed placement
     - 519 s, 16 s, 115 s
   * - Clock tree
     - 521 s
   * - Global route
     - 781 s

The flow's own figures at global route match the trial of the previous record:
setup -10.3 ps and TNS -26.6 ps at SS, hold -4.1 ps at FF, no overflow, 93,423
cells. The clock tree stage added 1,546 hold buffers and global route 143
more.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations, this pass
     - 25,252
     - 3,458
     - 2,182
     - 66
     - 6
     - 6
     - 0
   * - Elapsed (min)
     - 11.6
     - 13.8
     - 6.7
     - 2.2
     - 0.1
     - 0.0
     - 0.6
   * - Violations, pass with the rule
     - 32,799
     - 5,576
     - 4,008
     - 448
     - 119
     - 18
     - 14

The router ended clean after seven iterations in 35 min 7 s (5 h 52 min of
CPU, 17.0 GB at its peak), against 4 h 14 min and 36.2 GB for the pass with
the rule. The whole stage took 39 min, with no antenna violation. Wire length
is 868,085 um. Of the violations after iteration 1, 141 involve a clock net
(after iteration 3, none), against 261 of 448 after iteration 3 with the rule.
The router's run time target of 2 hours is met.

Post-route repair
-----------------

The repair stage read sign-off's own parasitics of the routed database at SS,
TT and FF (``signoff run --only parasitics``). Its lines::

   before: setup 7.0 ps, hold -9.4 ps, setup TNS 0.0 ps, hold TNS -43.1 ps
   (worst hold at SS -0.2 ps, at TT -6.5 ps, at FF -9.4 ps, all at
    reg_port.read_data_reg[9]/SI)
   [INFO RSZ-0042] Inserted 46 tie TIEHIx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 32 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0034] Found 310 slew violations.
   [INFO RSZ-0039] Resized 52 instances.
   [INFO RSZ-0038] Inserted 326 buffers in 269 nets.
   eco: 1 clock pins above 65 ps given a leaf buffer
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 70 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 68 hold buffers.   (worst hold +3.1 ps)
   eco: 473 cells added, 52 resized, 0 moved, 980 nets to route again

The 525 changed instances are 0.54% of the 96,881 before the repair.
Legalization moved only the new and resized cells, now padded by one site on
both sides (largest move 17.3 um). Setup at SS was met before the repair
without the rule (+7.0 ps, against -9.4 ps with it), so the setup repair had
nothing to do.

The first route of the repair stopped in iteration 0, at 60% of the die, on
DRT-1231 for ``egress.code_data_reg[205]/SE``, a flop that the repair had not
moved and whose neighbours had not changed. The same stop came first in a run
in which the moved cells had no padding of their own. They were then padded on
both sides as a guess at the cause, and the stop came again at the same pin,
so the padding did not cause it. The padding stays. A second ``detailed_route`` in the
same session, after the wires of that pin's net were removed, went through but
then stayed at 2,588 violations from iteration 4 to the end, each iteration
taking no time, and wrote that database. Two changes followed:

- The route is a stage of its own (``flow/eco_route.tcl``). On DRT-1231 it
  lists the pin and stops, and make starts a new session, which removes the
  wires of every listed pin's net before it routes. At most three sessions
  are run.
- The stage fails when the router's final report holds any violation, so a
  database with violations is never written as the stage's result.

The placed database of the repair was reused for the new route stage: the
split left the repair's commands up to its ``write_db`` unchanged. The route
then ran in two sessions:

.. list-table::
   :header-rows: 1

   * - Session
     - Iterations
     - Violations after each
     - Elapsed
   * - 1
     - 0, stopped at 60% on DRT-1231
     - 
     - 9 min, with pin access
   * - 2
     - 0 to 4
     - 5,137, 245, 129, 1, 0
     - 14.5 min for the route, 18.6 min with pin access

Peak memory was 17.6 GB. The stage took 29 min in all, against two iterations
of about 48 min each and no result with the rule (runs/route_repair_stop.rst).

Sign-off of the final database
------------------------------

``make signoff THREADS=6`` ran on the final database (fill added, 22 s), after
the GDS and the views. Every check but the RTL check had reported after 61
minutes; the RTL check was still running when the working session ended, so
the run has no verdict line, and the target check and clock report were run
on the same database beside it. Sign-off's lines for what failed::

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 4 pins over; worst wire31511/A 0.1473 ns (at most 0.1),
         place24399/A 0.1473 ns (at most 0.1)
   FAIL  slack        36 of 38 items passed
         fail pending/setup/func/SS: nothing fails under the pending row
         cft:slack:setup/func/SS: remove the row
         fail pending/hold/*: nothing fails under the pending row cft:slack:hold/*:
         remove the row
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 61.48 ps (at most 60), reg_reset_sync.first_stage_reg/CLK;
         1 of 16418 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed database before the repair, with the rule (route_repair_stop.rst)
     - Final database, without the rule
   * - Setup at SS, ``func``
     - -9.4 ps
     - +8.1 ps, TNS 0
   * - Setup at SS, ``shift``
     - 
     - +338.4 ps
   * - Hold at FF, TT, SS
     - -4.8, -1.1 ps
     - +2.8, +4.7, +6.1 ps
   * - Signal pins over 100 ps at SS
     - 60
     - 4
   * - Clock pins over 60 ps at TT
     - 2 (72.9 ps)
     - 1 (61.5 ps)
   * - Static IR drop, VDD and VSS
     - 
     - 1.01%, 1.08% (96.8 mW in all)

The slack rows were removed from ``signoff/pending``. Three of the four slew
pins sit on the net of ``hold34426``, an HB4xp67 delay cell that the repair's
hold step put at the output of ``write_rotator.write_data_reg[111]`` for its
scan hop to ``reg_port.read_data_reg[9]/SI``, 85 um away. The cell drives both
of the flop's loads, one 20 um above it and one 20 um below, at 147 ps. The
repair does not repair slew again after its hold step, which is the next
change to the stage. The fourth pin (place23505/A, 101.8 ps) is the far end of
a 52 um wire. The clock pin is the ``clk_reg`` reset synchronizer's, which the
repair gave a BUFx4 leaf buffer of its own; where that buffer stands against
the pin was not examined.

The other checks passed: lock, size, structure, design, equiv, placement,
crossings, grid, coverage, lvs, bench, power, parasitics, corners, ir, macros,
gatesim, routing, drc (75 of the die's 374 windows, 79,743 markers in rules
that stock blocks break too), mutants, exceptions, constrained and sdc.

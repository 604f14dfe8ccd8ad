Runs
====

Each row is a run that decided something. Slack is setup slack at SS in
``func`` with 5% OCV, 30 ps uncertainty, scan flops and clock gates; hold is
hold slack at FF with 5 ps uncertainty. Up to detailed placement the clocks are
ideal and the parasitics are estimated from placement; from the clock tree on
the clocks are propagated, and at global route the parasitics are estimated
from the routes.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `First synthesis <first_synthesis.rst>`_
     - RTL before d441583
     - synthesis
     - -40
     - not read
     - not run
     - not run
     - not run
     - 11,160 (32 contexts)
   * - `First placement <first_placement.rst>`_, stock repair
     - RTL before d441583, flow scripts before b1de60b
     - global placement
     - -1,652
     - -483,279
     - not run
     - not run
     - not run
     - not read
   * - `Placement with fanout trees <first_placement.rst>`_
     - b1de60b
     - detailed placement, chains stitched
     - +52.9
     - 0
     - not run
     - not run
     - not run
     - 12,209 placed, 10,286 at floorplan
   * - `Power grid <power_grid.rst>`_
     - b1de60b
     - power grid, flow estimate
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `First full pass, clock tree <first_full_pass.rst>`_
     - fa42baf RTL, 1950adf flow
     - clock tree, hold repaired
     - +9.0
     - 0
     - -17.1
     - n/a
     - n/a
     - 14,012 with taps (19,311 with macros)
   * - `First full pass, global route <first_full_pass.rst>`_
     - fa42baf RTL, 1950adf flow
     - global route, repaired
     - -14.8
     - -14.8
     - -4.6
     - 0
     - not run
     - 14,303 with taps (19,602 with macros)
   * - `Gates sized, chains ordered after the tree <clock_tree_and_chains.rst>`_
     - 9d513f1 RTL, 556e01d flow
     - clock tree, hold repaired
     - +7.6
     - 0
     - +2.7
     - n/a
     - n/a
     - 13,502 with taps (18,801 with macros)
   * - `Gates sized, chains ordered after the tree, global route <clock_tree_and_chains.rst>`_
     - 9d513f1 RTL, 556e01d flow
     - global route, repaired
     - -26.2
     - -26.2
     - -23.8
     - 0
     - not run
     - 13,656 with taps (18,955 with macros)
   * - `Output clock gates in slices <out_ready_gates.rst>`_
     - fc47975 RTL and flow
     - global route, repaired
     - +15.2
     - 0
     - -10.2
     - 0
     - not run
     - not read
   * - `Routed pass, first sign-off run <routed_pass.rst>`_
     - fc47975 RTL, b467d7a flow
     - detailed route, fill, GDS, full sign-off run
     - +17.6
     - 0
     - -11.7
     - 0
     - 0 router, 0 DRC
     - 13,807 (19,105 with macros)
   * - `Map change after an exact close inside a packet <exact_close_split.rst>`_
     - 829b775 RTL, f5230cd bench
     - bench, coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,711 at synthesis
   * - `Closure pass <closure_pass.rst>`_
     - 829b775 RTL, c3998ae flow
     - global route; detailed route stopped in iteration 1
     - -6.2
     - -6.2
     - -11.7
     - 0
     - 33,904 router violations after iteration 0
     - 14,624 (19,923 with macros)
   * - `Post-route repair, trial <post_route_repair.rst>`_
     - fc47975 RTL, 679ba5b repair stage
     - repair and detailed route of the routed pass
     - +16.8 before
     - 0 before
     - -11.7 before, +3.1 in the repair's estimate
     - n/a
     - 0 router violations
     - 706 cells added, 182 resized
   * - `Hold cells, macro lead and pin spacing <hold_cells_lead.rst>`_
     - 829b775 RTL, 9355688 flow
     - global route, detailed route
     - -10.1
     - -35.4
     - -5.1
     - 0
     - 0 router violations after 9 iterations (4 h 14 min)
     - 14,544 with taps (19,843 with macros)
   * - `Post-route repair of the current pass, stopped <route_repair_stop.rst>`_
     - 829b775 RTL, 9355688 flow, 40c0a38 repair stage less its retry fix
     - repair; detailed route stopped in iteration 2 (DRT-1231)
     - -9.4 before (sign-off), +5.4 in the repair's estimate
     - -9.4 before
     - -4.8 before (sign-off), +3.0 in the repair's estimate
     - n/a
     - 3,309 router violations after iteration 1
     - 481 cells added, 62 resized
   * - `Route without the clock spacing rule, and the post-route repair <clock_rule_route.rst>`_
     - 829b775 RTL, 6db79d8 flow
     - final database, full sign-off run
     - +8.1 (sign-off)
     - 0
     - +2.8 (sign-off)
     - 0
     - 0 router violations after 7 iterations (35 min); sign-off's DRC passed
     - not read
   * - `B0 repair <b0_eco.rst>`_
     - 6db79d8 flow on A0's final database, B0 constraints
     - repair and route, final database; no sign-off run
     - +6.5 before
     - 0 before
     - -2.1 before at FF with 10 ps, +3.0 in the repair's estimate
     - n/a
     - 0 router violations after a restart on DRT-1231
     - 1,018 cells added, 83 resized
   * - `Post-route repair on estimates of the nets it changes <repair_estimates.rst>`_
     - 829b775 RTL, 6db79d8 route, 6573e8e repair
     - final database, full sign-off run: SIGNOFF PASS
     - +8.4 (sign-off)
     - 0
     - +2.1 (sign-off)
     - 0
     - 0 after the repair's route (second session); sign-off's DRC passed
     - 624 cells added, 53 resized; 14,499 cell area
   * - `A0 release run <repair_estimates.rst>`_
     - final database of the 6573e8e repair, tree of ed83418
     - ``signoff run --release``: SIGNOFF PASS, 29 passed
     - +8.4 (sign-off)
     - 0
     - +2.1 (sign-off)
     - 0
     - sign-off's DRC passed
     - record check passed, 21 of 21
   * - `Clock-network transition <clock_net_slew.rst>`_
     - A0's final database (6573e8e repair), check of 78e9053
     - ``make clock-net-slew`` on sign-off's parasitics: fails
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9 clock-network pins over 75 ps at SS, worst 94.6 ps; a trial in memory took all under 70 ps
   * - `Clock-network fix in the repair, outside the flow <clock_net_slew.rst>`_
     - 829b775 RTL, 6db79d8 route, 8bfe576 repair with runs/clock_net_repair_trial.patch
     - final database; sign-off's timing checks only
     - +8.1 (sign-off)
     - 0
     - +0.2 (sign-off)
     - 0
     - 0 router violations in the third session; DRC not run
     - 603 added, 53 resized; 0 clock-network pins over 75 ps
   * - `B0 repair on the signed-off A0, no margin <b0_eco.rst>`_
     - 6573e8e repair on A0's final database
     - final database, sign-off run stopped after its electrical check failed
     - +6.7 before
     - 0 before
     - slack check passed with 10 ps at every corner
     - n/a
     - 0 router violations in one session
     - 1,183 added, 91 resized (82 of them registers); 60 pins over 75 ps at SS
   * - `B0 repair, registers frozen, 3% margin <b0_eco.rst>`_
     - 78e9053 repair on A0's final database
     - final database, full sign-off run
     - +8.7 (sign-off)
     - 0
     - +0.1 at FF with 10 ps (sign-off)
     - n/a
     - 0 router violations in one session
     - 2,048 added, 18 resized, 0 moved (2.12%); 21 pins over 75 ps at SS
   * - `A0 with the clock-network fix in the repair <clock_net_slew.rst>`_
     - 829b775 RTL, 6db79d8 route, 903c7dc repair
     - final database, full sign-off run (PASS)
     - +8.1 (sign-off)
     - 0
     - +0.2 (sign-off)
     - 0
     - 0 router violations; sign-off's DRC passed
     - 14,498 (94,024 placed cells); 0 clock-network pins over 75 ps
   * - `B0 repair, two rounds, no margin <b0_eco.rst>`_
     - 104924e B0 flow on A0 of 903c7dc
     - final database, sign-off run stopped in its RTL check after electrical opened
     - slack check passed
     - 0
     - slack check passed with 10 ps at every corner
     - n/a
     - 0 router violations in each round's route
     - 1,316 added, 7 resized, 0 moved (1.36%); 3 pins over 75 ps at SS
   * - `B0 repair, three rounds, no margin <b0_eco.rst>`_
     - e92ed38 B0 flow on A0 of 903c7dc
     - final database, full sign-off run (PASS)
     - +11.5 (sign-off)
     - 0
     - +1.6 at FF with 10 ps (sign-off)
     - n/a
     - 0 router violations in each round; sign-off's DRC passed
     - 1,321 added, 7 resized, 0 moved (1.36%); 0 pins over 75 ps
   * - `Register skew: group balancing trial <clock_skew_balance.rst>`_
     - 903c7dc flow from A0's ``6_dpl.odb``, with runs/clock_balance_trial.patch
     - clock-tree stage, not routed
     - +7.3 (stage report, estimated wires)
     - 0
     - +2.3 (stage report)
     - n/a
     - n/a
     - 30 clock buffers added; register skew 103.3 ps against 128.8 ps at the same stage
   * - `Release runs <release_runs.rst>`_
     - A0 of 903c7dc, B0 of e92ed38
     - ``signoff run --release`` on both: SIGNOFF PASS, 29 and 30 passed
     - +8.1 and +11.5 (sign-off)
     - 0
     - +0.15 and +1.6 (sign-off)
     - 0
     - sign-off's DRC passed
     - record checks passed, 21 of 21 and 22 of 22
   * - `Clean rebuild <release_runs.rst>`_
     - a408096, then 23e90b7 with the same flow; empty build folder, 8 threads
     - ``make signoff SIGNOFF_ARGS=--release`` to its end, status 0: A0 and B0 to GDS and views, both sign-off runs SIGNOFF PASS (29 and 30 passed), the project's checks passed
     - +8.1 and +11.5 (sign-off)
     - 0
     - +0.15 and +1.6 (sign-off)
     - 0
     - sign-off's DRC passed
     - every A0 and B0 database identical to the signed-off build's; about 9 h 10 min of stages end to end
   * - `B0 in one round with a trim <b0_eco.rst>`_
     - A0 of release 1.0 (rebuilt, identical by ``make a0-identity``), B0 of 466dd72
     - B0's final database and GDS; ``signoff run --record --only`` of parasitics, slack, electrical, frozen, placement, size, power, goals
     - +10.0 (sign-off)
     - 0
     - +1.2 at FF (sign-off, 10 ps)
     - 0
     - 0 router violations; DRC not run
     - 1,759 added, 28 resized, 3 moved (1.90%); 0 pins over 75 ps; about 74 min of chain stages
   * - `Release 1.1 clean run <release_runs.rst>`_
     - eb29739; empty build folder, Makefile's threads
     - ``make signoff SIGNOFF_ARGS=--release`` to its end, status 0 in 4 h 55 min: A0 and B0 to GDS and views, both sign-off runs SIGNOFF PASS (28 and 29 passed, lock checked in the working folder), the project's checks passed
     - +8.1 and +10.0 (sign-off)
     - 0
     - +0.15 and +1.2 (sign-off)
     - 0
     - sign-off's DRC passed
     - A0 equal to release 1.0 in 26 of 26 files; B0 chain 1 h 29 min

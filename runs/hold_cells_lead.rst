Hold cells, macro lead and pin spacing
======================================

The RTL of 829b775 went through the flow again from the power grid, with five
changes to the closure pass (runs/closure_pass.rst), each for one of its
misses. The flow is that of 9355688, on 12 threads; synthesis was reused, as
its inputs had not changed.

Changes
-------

Hold buffers from the delay cells
   Hold repair now inserts only the kit's delay cells, HB1xp67 to HB4xp67,
   which the placement's don't-use list bars along with the other weak cells
   (``flow/repair_hold.tcl``). HB4xp67 gives 32 ps at FF for 0.102 um2, and
   BUFx2 14 ps for 0.073 um2. A trial on the closure pass's clock-tree
   database, with its 3,917 hold buffers taken out and the repair run again,
   needed 2,242 delay cells against 4,483 buffers, for +1.2% of area against
   +1.7%, with setup at +1.8 and +2.2 ps.

Macro lead built
   Each macro's clock gate is taken from a net higher up the tree until the
   macro pin is about 40 ps ahead of the ``clk_core`` registers' mean arrival
   at SS (``flow/macro_lead.tcl``), as the plan's clocking chapter decided
   from the macro pins' slack. All 35 macro gates moved up.

Clock nets on M4 to M7
   The clock nets had been allowed on M2 and M3, beside the cells' pins, where
   the router's first-pass violations lie. They now route on M4 to M7, as the
   platform's default has it.

One free site right of every cell
   Most of the closure pass's first-pass router violations were M2
   end-of-line keep-outs beside cell pins. Global placement pads each cell by
   one site on its right, and each legalization keeps the site free.

Straps back at 5.4 um
   The 10.8 um pitch of the closure pass raised the flow's drop estimate to
   5.85%, over the 3% limit, and did not speed the router.

Results at global route
-----------------------

Both columns are the flow's own figures at global route, with parasitics
estimated from the routes; the clock figures are ``make clock-report`` on each
global-routed database (the mean of early and late arrival, skew as the last
minus the first).

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure pass (c3998ae)
     - This pass (9355688)
   * - Setup WNS at SS
     - -6.2 ps (TNS -6.2 ps)
     - -10.1 ps (TNS -35.4 ps)
   * - Hold WNS at FF, after the last legalization
     - -11.7 ps
     - -5.1 ps (18 endpoints)
   * - Hold buffers (clock tree and global route)
     - 4,293
     - 1,711 (1,546 and 165)
   * - Hold-buffer share of cell area
     - 2.16%
     - 1.21%
   * - Placed cells
     - 95,613
     - 93,483
   * - Cell area, utilization
     - 19,923 um2, 57%
     - 19,843 um2, 57%
   * - ``clk_core`` registers: mean latency, skew, worst slew at SS
     - 349.1, 88.8, 84.9 ps
     - 346.2, 91.5, 74.0 ps
   * - Macro clock pins: skew, worst slew at SS
     - 40.1, 52.1 ps
     - 53.0, 40.0 ps
   * - Macro lead at SS, mean of 35 pins (lowest, highest)
     - -4.2 ps
     - 43.7 ps (21.9, 66.8)
   * - Port registers: skew at SS
     - 49.4 ps
     - 42.8 ps
   * - ``clk_reg`` registers: skew, worst slew at SS
     - 39.2, 103.0 ps
     - 30.6, 83.6 ps
   * - Global-route overflow; M2 and M3 usage
     - 0; 43.7%, 51.7%
     - 0; 46.5%, 55.4%
   * - B0 headroom (``make check-targets``)
     - 0.82%
     - 0.89% (757 nets over 75 ps, 73 hold endpoints under 5 ps)

The worst setup paths end at clock-gate enables of gate copies
(``scheduler.head_valid_reg`` to ``scheduler.entry[15].gate.gate_split6``,
-10.1 ps): an entry's enable now reaches up to eight copies across the band,
through a chain of six repair buffers. The worst hold endpoint is
``context_pipeline.slot[4].fill_level_reg[4]`` at -5.1 ps.

The macro lead took most hold buffers away from the macro inputs. Counted by
the kind of pin that each buffer's fanout reaches through other buffers (a
buffer that feeds several kinds counts for each), the closure pass had 1,644 at
macro inputs, 1,616 at flop data inputs and 1,006 at scan inputs; this pass has
150, 692 and 824, and 167 that end at a logic gate's input. The repair at the
clock tree found 1,567 endpoints short of hold, against 2,077.

Register skew did not move. At SS the late arrivals of 16,287 ``clk_core``
registers run from 338.4 to 438.1 ps, with 98% of them between 343.2 and
403.2 ps. The two latest are ``write_rotator.write_data_reg[311]`` and
``[319]`` at 433 and 438 ps, on long leaf wires of ``write_rotator.gate_2``;
the earliest are the input buffer's port registers at the west edge. The
``clk_reg`` pin over 75 ps is still the reset synchronizer's first flop.

The flow's report has two slew entries beyond the repair: the context macro's
write-data pins that are tied low (33 pins on one TIELOx1 cell, up to 828 ps),
and the clock root buffer's input at 106 ps, driven from the ``clk_core`` pin.
Sign-off counts the first as a slew miss too (below); the flow has no tie-fanout
repair, which is its cause.

Detailed route
--------------

The router ran on 12 threads with a violation report after each iteration
(``-drc_report_iter_step 1``, files ``droute_drc.rpt-N.rpt``).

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
     - 7
     - 8
   * - Violations, this pass
     - 32,799
     - 5,576
     - 4,008
     - 448
     - 119
     - 18
     - 14
     - 14
     - 0
   * - Elapsed (min)
     - 34.7
     - 58.3
     - 47.0
     - 34.5
     - 15.4
     - 10.2
     - 23.2
     - 12.9
     - 18.1
   * - Violations, routed pass
     - 29,724
     - 4,927
     - 3,876
     - 432
     - 132
     - 82
     - 28
     - 30
     - 13

The router ended clean after nine iterations, in 4 h 14 min on 12 threads (39
h 9 min of CPU, 36.2 GB at its peak), against 3 h 58 min on 10 threads for the
routed pass, with no antenna violation (``check_antennas``). Iterations 6 and
7 ran on one thread (CPU time equal to elapsed time) on 14 violations, 13 of
which involved a clock net of an entry gate copy. Wire
length is 876,893 um (M2 125,146, M3 324,952, M4 153,502, M5 177,075, M6 28,555,
M7 67,661 um).

Iteration 0 took 34.7 min and 6 h 45 min of CPU against 41 min and 7 h 55
min in the closure pass, with 32,799 violations against 33,904: M2 metal
spacing fell from 2,332 to 771 and M2 end-of-line keep-outs from 8,697 to
7,710. The later iterations were no faster than the routed pass's.

The reports place the violations. After iteration 1, 1,234 of the 5,576
involved a supply net, nearly all M3 spacing and shorts beside the via stacks
that join the M2 rails to the M5 straps every 5.4 um; by tiles of 20 um, most
lay at x = 40 to 80 um and y = 60 to 180 um. From iteration 3 on they gather in
one spot, x = 60 to 80 um and y = 80 to 120 um, and they are between clock
nets of the ready queue's entry gates:

.. list-table::
   :header-rows: 1

   * - Report
     - Violations
     - With a clock net
     - With a ``scheduler.entry[*]`` gate copy's clock net
   * - iteration 3
     - 448
     - 261
     - 236
   * - iteration 4
     - 119
     - 76
     - 79
   * - iteration 5
     - 18
     - 17
     - 17

for example ``clknet_0_scheduler.entry[5].entry_clock_split3`` against
``scheduler.entry[36].entry_clock_split5``. Each of the 40 entries' clock
gates was copied per 30 um group of its flops, and the entries' flops share
one region, so the 319 copies of the entries' gates stand together there,
each with a subtree of its own. The tree builder gave 1,834 clock nets its
non-default rule (double spacing), 638 of them the entries' gated clock nets.
That region is what the router's last iterations work on.

A trial built the same tree with ``-apply_ndr none`` (no non-default rule on
any clock net) from this pass's detailed placement and took it to global route
in a scratch folder, with the flow otherwise unchanged:

.. list-table::
   :header-rows: 1

   * - At global route
     - This pass
     - Without the rule
   * - Global-route demand, M4 demand
     - 1,513,462, 238,492
     - 1,483,863, 227,771
   * - Setup WNS and TNS at SS
     - -10.1, -35.4 ps
     - -10.3, -26.6 ps
   * - Hold WNS at FF
     - -5.1 ps
     - -4.1 ps
   * - Hold buffers
     - 1,711
     - 1,689

Timing did not suffer. Whether the router's tail goes away is to be judged by
its iteration 3 report in the next run; the other way, not tried, is to stop
copying the entries' gates, whose flops share one region anyway. The flow is
not changed by the trial.

Sign-off's timing checks before the repair
------------------------------------------

Sign-off's parasitics, slack, clocks and electrical checks ran on the routed
database before the post-route repair and before fill, in a folder of their
own (``signoff run signoff/cft.toml --only parasitics,slack,clocks,electrical
-D routed=build/cft/9_route.odb``, 3 min for extraction, 15 min for clocks). It
ended SIGNOFF FAIL, with the misses that the repair is for:

.. list-table::
   :header-rows: 1

   * - Item
     - Routed pass (full run)
     - This pass, before the repair
   * - Setup at SS, ``func``
     - +17.6 ps
     - -9.4 ps on 1 endpoint, a gate copy's enable
       (``scheduler.entry[15].gate.gate_split6``)
   * - Setup at SS, ``shift``
     - +382.7 ps
     - met
   * - Hold at FF, TT
     - -11.7 ps (49 endpoints), -3.0 ps (3)
     - -4.8 ps (11 endpoints, 0.020 ns in all), -1.1 ps (1), worst
       ``write_rotator.write_data_reg[111]`` to ``reg_port.read_data_reg[9]/SI``
   * - Signal pins over 100 ps at SS, TT, FF
     - 223, 27, 14 (worst 140 ps)
     - 60, 32, 32: the context macro's 32 write-data pins tied low by one
       TIELOx1 cell (814 ps), and at SS 28 others up to 117.8 ps
   * - Register clock pins over 60 ps at TT
     - 9 (worst 68.9 ps)
     - 2 (worst 72.9 ps, ``reg_reset_sync.first_stage_reg``)
   * - Port registers against their mean (47.05 ps allowed)
     - 55.6 ps on 1 register
     - met; sign-off asked for the pending row to be removed

The tied write-data pins are new to this RTL's context macro, and the flow
lacks a tie-fanout repair (``repair_tie_fanout``), which gives each tied pin a
tie cell beside it; this is for the next run. The rest is for the post-route
repair stage, which has not been run on this database.

``make clock-report`` on the routed database, with its own extraction, gives at
SS: ``clk_core`` register skew 96.9 ps (mean latency 326.1 ps), register clock
pins up to 74.8 ps at SS and 66.3 ps at TT, macro clock pins up to 36.8 ps at
SS and 25.9 ps at TT, port registers 46.9 ps first to last, the ``clk_reg``
reset synchronizer's first flop at 78.4 ps, and a macro lead of 40.1 ps at SS,
25.7 ps at FF and 30.9 ps at TT on average over the 35 macro clock pins. The
macro clock slew and the macro lead are met, and their pending rows are
removed; the register skew against the tree's 50 ps target stays open.

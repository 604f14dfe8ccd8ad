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

Two slew entries of the flow's report are not sign-off's: the context macro's
write-data pins that are tied low (33 pins on one TIELOx1 cell, up to 828 ps,
not a switching signal), and the clock root buffer's input at 106 ps,
driven from the ``clk_core`` pin.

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
   * - Violations, this pass
     - 32,799
     - 5,576
     - 4,008
     - 448
     - 119
     - 18
   * - Elapsed (min)
     - 34.7
     - 58.3
     - 47.0
     - 34.5
     - 15.4
     - 10.2
   * - Violations, routed pass
     - 29,724
     - 4,927
     - 3,876
     - 432
     - 132
     - 82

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
That region is what the router's last iterations work on. The next run is to
build the tree with ``-apply_ndr none`` on the gated subtrees' nets, or to
stop copying the entries' gates, whose flops share one region anyway; either
is to be judged by the router's iteration 3 report, not run here.

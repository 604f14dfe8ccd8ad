First full pass
===============

The first full pass took the placed database of the first placement
(RTL of fa42baf, 80,538 placed cells) through the clock tree and global and
detailed routing with the scripts of 1950adf, on 8 threads. Its purpose was
to find the work of closure, not to close. Detailed routing was stopped
unconverged after 3 hours, so fill, GDS and the sign-off run were not reached.

Clock tree
----------

``clock_tree_synthesis`` put the 372 clock gates on a tree of their own, as
it does with macros, and the 1,858 flops without a gate on another, then
balanced the two with 217 delay buffers. The insertion delay at SS came out
between 363 and 530 ps, with the clock gates near the root at about 177 ps::

   [INFO CTS-0011]  Clock net "clk_core" for macros has 372 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 1858 sinks.
   [INFO CTS-0036]  inserted 217 delay buffers

Setup met after the tree (+9.0 ps at SS). The first hold repair left the scan
enable free and repaired its paths too. Those paths were timed from the
``clk_reg`` budget of the enable against ``clk_core`` flops and could not be
met, so 7,830 buffers went in without effect on a worst slack of -236 ps.
Both modes hold the enable constant, so its own paths are now left out of the
flow's hold repair (``flow/repair_hold.tcl``), while the shift paths between
flops stay in. The rerun found 7,172 hold endpoints at FF (worst -104 ps, at
the ingress port flops) and inserted 12,827 hold buffers, leaving -17 ps.

The clock report (``make clock-report``) on the global-routed database gave
these groups at SS, on the global-route estimate of the wires.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Mean latency (ps)
     - Skew (ps)
     - Worst clock-pin slew (ps)
   * - ``clk_core`` registers
     - 16,220
     - 467
     - 105
     - 112
   * - Macro clock pins
     - 35
     - 445
     - 40
     - 385
   * - Port registers
     - 1,026
     - 469
     - 69
     - 92
   * - ``clk_reg`` registers
     - 131
     - 208
     - 28
     - 85

The macros' clock pins arrive 23 ps (SS), 46 ps (FF) and 38 ps (TT) before
the flops that launch into them, on average. The macro clock slew comes from
the stock ``ICGx1`` gate driving each macro clock pin, and most hold buffers
from chains stitched before the tree. runs/clock_tree_and_chains.rst records
the fixes, which came after this pass.

Global route
------------

Global routing with adjustments of 0.5 on M2, 0.3 on M3, 0.2 on M4 and M5 and
0.1 above ended without overflow after one extra iteration::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              503201        216679           43.06%             0 /  0 /  0
   M3              972468        458767           47.18%             0 /  0 /  0
   M4              816031        215458           26.40%             0 /  0 /  0
   M5              816520        261609           32.04%             0 /  0 /  0
   M6              755381         42908            5.68%             0 /  0 /  0
   M7              647962         98522           15.20%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 901435 um

After repair on the routed wires, 3,767 more hold buffers went in and setup
closed at -14.8 ps on one path: ``out_ready`` into the enable of the skid
buffer's clock gate, which sits near the root of the tree at 287 ps while the
port budget counts from the mean arrival of 505 ps. A hold buffer on
``out_ready`` added 23 ps to it::

   470.0  975.2 v input external delay
     2.6  977.9 v out_ready (in)
    23.3 1001.2 v hold41492/Y (BUFx2_ASAP7_75t_L)
   ...
   -66.0 1131.9   library setup time
                   -14.8   slack (VIOLATED)

Detailed route
--------------

The router started from 100,156 placed cells, 16,594 of them hold buffers.
Its first three iterations took 40, 61 and 40 minutes on 8 threads, with
another run on 3 to 4 threads beside it, and left these violations::

   [INFO DRT-0199]   Number of violations = 29363.
   [INFO DRT-0199]   Number of violations = 4911.
   [INFO DRT-0199]   Number of violations = 3364.

The fourth iteration stood at 1,823 violations after 60% of its work when the
run was stopped, 3 hours after the router started, to free the cores for the
next change within the session's time. No DRC report was written. The
violations fell by about a third an iteration after the first, and each
iteration took 30 to 60 minutes, so convergence was hours away.

Not run in this pass: fill, GDS, the hand-off views, the full sign-off run,
and the project's checks on a routed database. The next pass starts from the
flow of 556e01d and later, whose global-routed database has 10,000 fewer
cells (runs/clock_tree_and_chains.rst).


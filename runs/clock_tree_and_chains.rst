Clock gates and chain order after the tree
==========================================

The first full pass built the tree with the stock clock-gate size and the
chains stitched by location before the tree. Two faults showed in its clock
report and its hold repair.

Every macro clock pin hangs on an ``ICGx1_ASAP7_75t_R`` gate of its own. That
gate drives the macro's 25 to 31 fF clock pin with a transition of up to
500 ps at SS, against the 75 ps clock limit::

   staging.lane[5].ram_a.read_clock_gate.gate/GCLK  100.00  501.70 -401.70 (VIOLATED)

Hold repair at FF inserted 12,827 buffers after the tree and 3,767 more after
global routing. Of the 16,594 hold buffers in the routed database, 6,427 drive
a scan input and 8,149 drive another hold buffer, so almost all of them delay
shift paths. The chains were stitched by location before the tree existed, so
neighbouring flops in a chain often sit on different branches of the tree,
whose arrivals differ and whose derates are not removed by reconvergence
pessimism removal past the branch point::

   context_pipeline.slot[20].template_kept_reg[25]/QN -> context_pipeline.slot[22].template_kept_reg[25]/SI
      -30.8  clock reconvergence pessimism     -4.6  slack (VIOLATED)

The fixes below were judged at the clock-tree stage, on the placed database of
the RTL as frozen after the first pass, which differs from the first pass's
RTL only in the reset of ``out_first`` and the decode of returned rows. The
first row of the table is the first pass itself.

* every clock gate that drives a macro clock pin is swapped to
  ``ICGx8DC_ASAP7_75t_L``, and the other gates to ``ICGx2_ASAP7_75t_L``, before
  the tree is built;
* the tree clusters at most 12 sinks within 30 um;
* after the tree, each chain is ordered again (``flow/restitch.tcl``). The
  flops of one leaf net stay together, because they share their whole clock
  path, and the leaves follow each other by arrival band, latest first, then
  by location. Each chain keeps its flops and its last flop.

.. list-table::
   :header-rows: 1

   * - Clock-tree stage
     - Hold endpoints at FF before repair
     - Hold buffers
     - Worst macro clock slew at SS (ps)
   * - First pass: ``ICGx1`` gates, 20 sinks within 40 um, chains by location
     - 7,172
     - 12,827
     - 385 (clock report, global-route estimate)
   * - Gates sized, 12 sinks within 30 um
     - 7,138
     - 10,701
     - 77.9
   * - Same, chains ordered by arrival band only
     - 5,552
     - 7,640
     - 77.9
   * - Same, chains ordered by leaf net, then by arrival band
     - 2,450
     - 4,106
     - 77.9
   * - ``flow/cts.tcl`` of 556e01d, run as the clock-tree stage
     - 2,660
     - 4,531
     - not read

Setup after the tree stayed at +5.2 ps at SS in the trial variants, which ran
from a scratch script, and was +7.6 ps in the committed stage, whose hold
slack at FF was +2.7 ps after the last legalization. These are
clock-tree figures on placement parasitics. The routed figures of the next
pass replace them. Not yet done: 14 macro clock pins still see 75 to 78 ps at
SS, and the two ``clk_reg`` reset-synchronizer flops see 134 ps, on the long,
sparse ``clk_reg`` tree.

The same flow was then taken through global route (``flow/grt.tcl`` of
556e01d). It routed without overflow, with 984,165 um of wire, and its
repair added 1,575 hold buffers, against 3,767 in the first pass, so the
database holds 6,106 hold buffers against 16,594. Setup ended at -26.2 ps on
the path that already failed in the first pass, ``out_ready`` into the enable
of the skid buffer's clock gate. The gate's clock arrives at 223 ps, against a
mean of 419 ps at the flops below it, because the gate feeds a subtree of 513
flops, and the port budget counts from the mean. Hold read -23.8 ps after the
last legalization, although repair had reached +5.0 ps; that loss has not been
traced yet.

.. list-table::
   :header-rows: 1

   * - Global route
     - Hold buffers in total
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Overflow
   * - First pass (1950adf)
     - 16,594
     - -14.8
     - -4.6
     - 0
   * - Gates sized, chains ordered after the tree (556e01d)
     - 6,106
     - -26.2
     - -23.8
     - 0

The clock report (``scripts/clock_report.tcl``) on the two global-routed
databases, at SS on the global-route estimate:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - First pass (1950adf)
     - Later flow (556e01d)
   * - Mean latency of the ``clk_core`` registers (ps)
     - 467
     - 385
   * - Skew of the ``clk_core`` registers (ps)
     - 105
     - 91
   * - Skew of the 1,026 port registers (ps)
     - 69
     - 56
   * - Worst clock-pin slew of the registers (ps)
     - 112
     - 61
   * - Worst macro clock-pin slew (ps)
     - 385
     - 98
   * - Worst ``clk_reg`` clock-pin slew (ps)
     - 85
     - 98
   * - Mean macro lead over the launching flops (ps)
     - 23
     - 1

The sized gates put the macro clock pins level with the flops that launch into
them, so the macros lost the lead that the plan wants, and the macro clock
pins and the ``clk_reg`` tree are still above 75 ps. Both stand in
``signoff/pending``.


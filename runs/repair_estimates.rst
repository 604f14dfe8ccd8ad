Post-route repair on estimates of the nets it changes
=====================================================

The post-route repair (``flow/eco.tcl``) was run again on the routed database
of runs/clock_rule_route.rst (RTL of 829b775, routed by the flow of 6db79d8),
with the repair of 6573e8e, on 12 threads. Detailed route and the stages
before it were not rerun, since their inputs did not change. The previous
repair left two sign-off items open: four signal pins over 100 ps at SS and
one clock pin at 61.5 ps at TT.

Diagnosis
---------

Signal slew. Three of the four pins sat on the output net of ``hold34426``,
an HB4xp67 delay cell that the hold step put at the output of
``write_rotator.write_data_reg[111]``, driving 42 um to two loads. The fourth,
``place23505/A`` at 101.8 ps, is at the far end of a 52 um net from
``wire34193``, a BUFx2 buffer that the repair's slew step put in. In a session
that reads the repaired database with sign-off's extraction as the repair
does, ``report_check_types -max_slew`` listed no pin at all, and the delay
cell's output read 41 ps. The repair read sign-off's extraction alone, so
every net that it made or changed had no parasitics: OpenROAD warned
``EST-0027 no estimated parasitics. Using wire load models`` at each step, and
the kit has no wire load. The hold step therefore placed delay cells on nets
whose wire it did not see, and no later step could see their slew. The same
delay cell, with placement estimates for the new nets, read 130.6 ps at SS.

Estimates against extraction. ``make wire-cap-ratio`` on the previous final
database (``scripts/estimate_spef.tcl``, ``scripts/wire_cap_ratio.py``) set
sign-off's SS extraction against the placement estimate with the platform's
wire RC, net by net, over the 17,335 nets estimated above 2 fF::

   median 1.086
   10th percentile 0.884
   25th percentile 0.984
   75th percentile 1.189
   90th percentile 1.300
   95th percentile 1.382
   99th percentile 1.573

The BUFx2 net of ``place23505`` extracted at 16.5 fF against 9.6 fF estimated.

Clock pin. The ``clk_reg`` reset synchronizer's first flop stands at the south
edge (78.7, 5.4 um), 137 um from the leaf driver that the tree gave it
(``clkbuf_4_7__f_clk_reg`` at 51.1, 115.0 um, with ten ``reg_rdata`` flops).
The previous repair put one BUFx4 leaf buffer halfway, which left two 68 um
legs; the pin read 72.7 ps at SS and 61.5 ps at TT.

Fix (6573e8e)
-------------

- After sign-off's extraction is read, the parasitics' source is set to
  placement estimates (``est::set_parasitics_src placement``), so that each
  net that a step changes is estimated and every other net keeps the
  extraction. ``estimate_parasitics -placement`` ahead of ``read_spef``
  stopped the repair with ``EST-0104 inconsistent parasitics state``. A trial
  on the routed database found the same 309 to 310 slew violations with and
  without the change, so the extraction is kept on the untouched nets.
- The estimates' signal wire capacitance is 1.3 times the platform's figure,
  the 90th percentile above (``eco_wire_cap_scale``).
- Slew is repaired again after hold, then hold once more.
- A clock pin over 65 ps at SS gets a chain of leaf buffers with legs of at
  most 50 um (``eco_clock_leaf_span``): two BUFx4 for the 137 um of the reset
  synchronizer.

The repair
----------

::

   before: setup 7.0 ps, hold -9.4 ps, setup TNS 0.0 ps, hold TNS -43.1 ps
   [INFO RSZ-0042] Inserted 46 tie TIEHIx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 32 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0034] Found 311 slew violations.
   [INFO RSZ-0039] Resized 52 instances.
   [INFO RSZ-0038] Inserted 472 buffers in 270 nets.
   eco: 2 leaf buffers added for clock pins above 65 ps
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 70 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8 hold buffers.          (worst hold +3.084 ps; see below)
   [INFO RSZ-0034] Found 4 slew violations.          (slew after hold)
   [INFO RSZ-0039] Resized 2 instances.
   [INFO RSZ-0038] Inserted 5 buffers in 3 nets.
   [INFO RSZ-0033] No hold violations found.
   eco: 624 cells added, 53 resized, 0 moved, 1134 nets to route again

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous repair
     - This repair
   * - Slew buffers (first step)
     - 326
     - 472
   * - Delay cells added by hold repair, counted in the database
     - 68
     - 67
   * - Slew buffers after hold
     - none (step absent)
     - 5
   * - Clock leaf buffers
     - 1
     - 2
   * - Cells added, resized
     - 473, 52
     - 624, 53
   * - Nets routed again
     - 980
     - 1,134
   * - Stage time
     - 773 s
     - 809 s

The hold step found the same 70 endpoints. Its log line reads 8 hold buffers,
but the database holds 67 more cells named ``hold<number>`` than the routed
database (1,756 against 1,689), against 68 in the previous repair; the count
in the database is the one used here and in the targets.

The repair's route (``flow/eco_route.tcl``) stopped in its first session on
DRT-1231 at ``egress.code_data_reg[205]/SE``, the same untouched pin as the
previous repair's first session. The second session, with that net's wires
removed, ended clean: 5,118, 213, 137, 2, 0 violations. The stage took
1,804 s, and the finish stage (fill) 28 s.

The own checks on the final database
------------------------------------

``make clock-report``: the worst register clock pin is now
``core_reset_sync.first_stage_reg`` at 60.1 ps at SS and 51.3 ps at TT, within
the tree's targets of 65 and 55 ps. The ``clk_reg`` reset synchronizer's
first flop is no longer the worst; its two leaf buffers make it the latest
``clk_reg`` register, at 297.0 ps at SS against a mean of 199.5 ps, so the
``clk_reg`` group's skew is 103.9 ps at SS. That flop's only timed path is to
the synchronizer's second flop on the 5 ns clock, and a later capture clock on
it adds hold slack. The ``clk_core`` register skew is unchanged at 102.3 ps
at SS (target 50 ps).

``make check-targets`` passed: 94,045 placed cells, hold buffers 1.23% of cell
area (1,756), SLVT 0.56%, 0 of 1,147 pins misplaced, 0 nets above M7.

Sign-off
--------

``signoff run signoff/cft.toml -j 5 --record`` on the final database ended
SIGNOFF PASS (28 passed; frozen, antenna, rebuilt, levels, faults and record
not applicable) in 8,513 s, with ``signoff/pending`` empty:

- setup at SS +8.4 ps in ``func`` (``context_pipeline.flush_closing_reg`` to
  ``in_buffer.entry[1].gate.gate/ENA``), +338.4 ps in ``shift``;
- hold +2.1 ps at FF, +4.9 ps at TT, +7.3 ps at SS in both modes;
- signal slew: 0 pins over 100 ps at any corner, worst 94.6 ps at SS
  (``clkbuf_0_clk_core/A``), 78.7 ps at TT and 80.3 ps at FF;
- clock slew 51.3 ps at TT (60 allowed), 0 of 16,418 pins over; port-register
  skew 31.7 ps from the mean at SS (47.05 allowed);
- IR drop 1.01% on VDD and 1.08% on VSS, power 96.9 mW at SS (58.9 mW in the
  macros); DRC, LVS, routing, equivalence, RTL, gate-level simulation, bench,
  coverage and mutants passed.

The B0 repair was run again on this database (1,183 cells added, 91 resized,
0 moved of 97,503, 1.31%); its route ended clean in one session (6,771, 435,
261, 23, 0 violations; 1,758 s). Its views and sign-off run were not run.

Release run
-----------

``signoff run signoff/cft.toml --release -j 6 --out build/signoff/cft_release``
ran on the same final database and files (tree of ed83418, ``signoff/pending``
empty), beside the B0 runs, from about 15:22 to 19:15. Its last lines::

   PASS  rtl          7 of 7 items passed, 14150 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the recorded ones: setup +8.4 ps and hold +2.1 ps (FF),
clock skew 103.9 ps, port skew 31.7 ps, clock-pin slew 51.3 ps at TT, power
96.9 mW.

After it, ``make clock-net-slew`` found nine clock-network pins of this
database over the 75 ps that clock nets are held to, which sign-off does not
judge (runs/clock_net_slew.rst), so A0 is not signed off against the
requirements although both sign-off runs passed.

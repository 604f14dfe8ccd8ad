B0 repair on A0's final database
================================

``make b0`` runs the repair stage on A0's final database with the B0
constraints (10 ps hold uncertainty, 75 ps transition on every net), sign-off's
parasitics of that database at SS, TT and FF, and A0's clock tree frozen (no
leaf buffers). Its route touches only the nets whose pins changed. The B0 rules
freeze the clock tree, the macros, the pins and every register, and allow at
most 3% of A0's instances to be added, resized or moved.

The repair has run on four A0 databases in turn. The current B0 is the first
section below: one repair round with a margin on register nets, A0's route and
a trim of drivers on the routed database (release 1.1). The sections after it
are history.

One round, a margin on register nets and a trim of drivers
-----------------------------------------------------------

The three rounds of release 1.0 took 1 h 29 min from A0's final database to
B0's GDS on an unloaded machine, of which 49 min were routes. Each round ended
with a route of the whole die.

Where the route's time goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's log of B0's first route (the repair of release 1.0, rebuilt on 8
threads beside one other route) shows the same pattern in each session::

   [INFO DRT-0166] Complete pin access.
   [INFO DRT-0267] cpu time = 00:06:29, elapsed time = 00:01:31, ...
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 5593.
   [INFO DRT-0267] cpu time = 00:37:26, elapsed time = 00:05:12, ...
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 286.
   [INFO DRT-0267] cpu time = 00:34:26, elapsed time = 00:04:51, ...
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin write_rotator.payload_1_reg\[330\]/D does not have access point

Pin access covers every instance (399 unique patterns), and iterations 0 and 1
each visit every tile of the die: 35 min of processor time each for 2,066
changed nets, against under 5 min for each later iteration. The stop on a pin
without an access point, an unchanged register's data pin, costs a second
session of 11 min (5,593, 288, 174, 2, then 0 violations). The route took
1,571 s. A0's own post-route route of this build stopped twice in the same
way, at ``egress.code_data_reg[205]/SE`` and ``egress.trailer_data_reg[313]/D``,
and took 1,723 s in three sessions.

Routing only the changed nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A route of the changed nets alone was tried (``runs/held_route_trial.patch``).
Every net that kept its wires was held: its wire was set aside, its shapes
were written as special wiring, which the router does not touch, and the wire
was put back after the route. The router first stopped on the held nets'
guides (DRT-0218), so they were removed. On A0's post-route repair (1,096 nets
to route, 4 threads), with every other net held:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Pin access
     - 9 s, 5,041 pins
   * - Iteration 0
     - 4 min 31 s (17 min 17 s of processor time), 2,080 violations
   * - Iteration 1
     - 4 min 41 s, 222 violations
   * - Iterations 2 to 5
     - 144, 64, 58, 58 violations, under 40 s each
   * - Iteration 6
     - no progress in 6 min, stopped

Of the 58 violations left, 39 were shorts on M2 between a held wire and a new
cell's net: a held wire over a new cell's pin left it no access. Letting the
router move the held nets over the pins of new and resized cells (2,743 nets
on B0's repair) brought back the stops on pins without access. B0's route with 5,363 such
nets stopped twice, and its third session was stopped by hand. Its DRC report after iteration 1
held 3,686 violations, 2,940 of them end-of-line keep-outs. 2,746 of those lay
between a held net and a routed one, and 160 between two held nets, which the
original wires do not break, so the special wiring does not stand in exactly
for a routed wire. Iterations 0 and 1 still visited the whole die (3 min 42 s
and 3 min 32 s on 8 threads). The trial is not used.

Trim on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A margin on every net is out of reach. On A0's final database at SS, with the
scan enable free, 1,936 pins are over 75 ps, 5,732 over 72 ps and 33,896 over
62.5 ps, and a margin of 3% had already added 2,048 cells. So the repair runs
in one round with no margin, and the pins that the route takes over the limit
are mended on sign-off's extraction of the routed database without a new
route: ``flow/eco_trim.tcl`` swaps each one's driver to the SLVT cell of the
same function and size, whose layout is the same, and undoes a swap that takes
hold under zero.

The first trial, with no margin anywhere, left 78 pins over 75 ps after the
route. Swaps of 19 drivers mended every pin whose driver is a logic cell. The
other 45 pins lie on 12 nets driven by registers, which B0 freezes::

   eco: pass 1, 78 pins over 75.0 ps, worst hold 1.8 ps
   eco: place20742 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL for place20741/A at 78.01 ps
   ...
   eco: 19 drivers swapped, 45 pins over 75.0 ps, setup 7.4 ps, hold 1.8 ps
   place25982/A 78.61 ps: driver in_buffer.port_data_reg\[252\] (SDFHx2_ASAP7_75t_L) is frozen ...

Before the route, these 12 registers' outputs read 72.8 to 74.8 ps on A0's
extraction, and after it 75.1 to 77.4 ps, with loads up to 78.6 ps. The largest
rise was 5.5% (``place25982/A``, 74.5 to 78.6 ps). The repair therefore gives
every net driven by a register a margin of 7%, to 69.75 ps, which covers a rise
of 7.5%, and the trim mends the rest.

The run of the flow of 466dd72
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On A0's final database of this build (identical to release 1.0's), 8 threads::

   eco_b0: 255 register nets over 72.0 ps, 512 cells added for them
   eco: 1759 cells added, 7 resized, 0 moved, 2835 nets to route again
   eco_b0: all 16436 registers keep their cells

The route stopped three times on DRT-1231, each time in iteration 2 after
about 11 min, at ``scheduler.entry[37].data_reg[30]/D``,
``write_rotator.payload_1_reg[330]/D`` and ``scheduler.entry[7].data_reg[34]/SE``.
The stage then allowed three sessions and failed. A fourth session, started
by hand with the three pins listed, ended clean (6,988, 385, 231, 6, then 0
violations, 13 min). The stage now allows six sessions. On sign-off's
extraction of the routed database the trim found 46 pins over 75 ps, none on a
register's net, and 21 swaps mended them all::

   eco: pass 1, 46 pins over 75.0 ps, worst hold 1.2 ps
   eco: place24988 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL for _093138_/B at 78.07 ps
   ...
   eco: pass 2, 0 pins over 75.0 ps, worst hold 1.2 ps
   eco: 21 drivers swapped, 0 pins over 75.0 ps, setup 7.2 ps, hold 1.2 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (three rounds)
     - This run (one round and a trim)
   * - Cells added, resized (the repair's count)
     - 1,321, 7
     - 1,759, 7, and 21 drivers swapped
   * - Worst hold and setup in the repair's timer (10 ps hold uncertainty)
     - +1.6 ps, +7.3 ps
     - +1.2 ps, +7.2 ps
   * - Signal pins over 75 ps at SS, TT and FF (sign-off's extraction)
     - 0, worst 74.999 ps
     - 0 after the trim
   * - Placed cells (``make b0-targets``)
     - 95,345
     - 95,783
   * - Sign-off, setup at SS (func, shift)
     - +11.5 ps, +338.4 ps
     - +10.0 ps, +337.3 ps
   * - Sign-off, hold at FF, TT, SS with 10 ps
     - +1.6, +7.6, +12.5 ps
     - +1.2, +7.1, +11.8 ps
   * - Sign-off, worst transition at SS, TT, FF
     - 74.999, 68.6, 69.1 ps
     - 74.97, 68.6, 69.2 ps
   * - Sign-off's count (added, resized, moved) and goal
     - 1,321, 7, 3; 1.42%
     - 1,759, 28, 3; 1.90% against 3%
   * - Hold buffers, SLVT (``make b0-targets``)
     - 1.45%, 0.74%
     - 1.43%, 0.78%
   * - Clock-network pins over 75 ps (``make b0-clock-net-slew``)
     - 0, worst 69.3 ps
     - 0, worst 69.8 ps at SS

The sign-off figures are those of ``signoff run signoff/cft_b0.toml --record
--only parasitics,slack,electrical,frozen,placement,size,power,goals -j 7``,
which renewed B0's figures in runs/signoff.csv::

   PASS  frozen       6 of 6 items passed, 231 s
   PASS  electrical   13 of 13 items passed, 452 s
   PASS  slack        36 of 36 items passed, 456 s
   PASS  power        4 of 4 items passed, 474 s
   ERROR goals        2 of 4 items passed, 0 s
   SIGNOFF FAIL cft_b0 (not signed off): 7 passed; failed: goals; ...

The goals check failed only because the bench did not run in this partial
run, so its latency figure was missing; ``eco_changed_pct`` read 1.90%. The
other checks of a full run (bench, equivalence, rtl, gate-level simulation,
DRC, LVS, antenna, IR and the rest) were not run on this B0. Its worst pin at
SS is 74.97 ps, so the repair's zero margin on logic nets still leaves the
worst transition at the limit.

B0's full ``signoff run --release`` was then made in release 1.1's clean run
of eb29739 and ended SIGNOFF PASS, 29 passed, goals 4 of 4 and record 22 of
22, with the same figures (runs/release_runs.rst).

Times of the chain, from the files' times and the stages' logs:

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.0, unloaded
     - This run
   * - Extraction of A0
     - (in the chain)
     - 328 s
   * - Repair
     - 514, 450, 518 s
     - 819 s (the timed commands 304 s, the 255 register nets about 270 s)
   * - Route
     - 1,395, 806, 775 s
     - 2,158 s in three stopped sessions, then 939 s
   * - Extractions between rounds, trim
     - two extractions
     - extraction 240 s, trim 175 s
   * - Finish, netlists and LEF, GDS
     - 9 min with the views
     - 18 s, 61 s, 22 s
   * - From A0's final database to B0's GDS
     - 1 h 29 min
     - about 74 min of stages

The chain is not within the 45 minutes aimed at. Two thirds of it is the route,
and of that two thirds went to the sessions that stopped on pins without an
access point. Each stopped session repeats pin access and both sweeps of the
die before it reaches the pin. In the repair, the timed commands (reading the
three corners' parasitics, the repairs, the reports and the legalization) take
304 s; the rest is reading the libraries and the database and A0's script's
loops over every instance and net, which were not timed one by one.


On the A0 with the clock-network fix, three rounds (flow of e92ed38)
--------------------------------------------------------------------

The first round repairs on sign-off's extraction of A0's final database, and
each later round on sign-off's extraction of the round before's routed
database (``make b0``, flow/b0.mk). Every round repairs to 75 ps with no
margin. The first round, on 8 threads beside A0's sign-off run::

   eco_b0: 16436 registers, their cells barred from resizing
   before: setup 4.3 ps, hold -3.4 ps, setup TNS 0.0 ps, hold TNS -43.7 ps
   [INFO RSZ-0034] Found 479 slew violations.
   [INFO RSZ-0039] Resized 7 instances.
   [INFO RSZ-0038] Inserted 902 buffers in 477 nets.
   [INFO RSZ-0046] Found 335 endpoints with hold violations.
   eco: 1245 cells added, 7 resized, 0 moved, 2066 nets to route again
   eco_b0: all 16436 registers keep their cells

Its route stopped once on DRT-1231 at ``write_rotator.payload_1_reg[330]/D``
in its second iteration, and the second session ended clean (5,593, 288, 174,
2, then 0 violations). The second round, on that route's extraction (326 s)::

   before: setup 7.4 ps, hold 1.8 ps, setup TNS 0.0 ps, hold TNS 0.0 ps
   [INFO RSZ-0034] Found 31 slew violations.
   [INFO RSZ-0038] Inserted 58 buffers in 31 nets.
   [INFO RSZ-0046] Found 14 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   eco: 71 cells added, 0 resized, 0 moved, 115 nets to route again

The 14 hold endpoints are those under the repair's 3 ps margin, and none was
under zero. The second round's route ended clean in one session (475, 37, 14,
1, 1, then 0 violations). The two rounds together changed, against A0's final
database (instance names and cells compared):

.. list-table::
   :header-rows: 1

   * - Change
     - Instances
     - Share of A0's 97,482
   * - Added: 966 slew buffers (618 ``wire``, 348 ``load_slew``), 350 hold
       cells (341 HB4xp67, 6 HB1xp67, 3 BUFx2)
     - 1,316
     - 1.35%
   * - Resized: three logic cells, a buffer, three hold cells of A0 to BUFx2
     - 7
     - 0.01%
   * - Moved
     - 0
     - 0
   * - All
     - 1,323
     - 1.36%, against 3%

The largest legalization move of a new cell was 17.5 um in the first round
and 5.0 um in the second. Times on 8 threads: first repair 1,006 s, its route
3,497 s (two sessions, peak 16.7 GB), extraction 326 s, second repair 770 s,
its route 1,108 s, finish 21 s.

The full sign-off run on the two-round database (flow of 104924e) was
stopped in its RTL check, once its electrical check had opened. Every other
check that had ended passed, 19 in all, slack (36 items, 10 ps hold
uncertainty at every corner), frozen, LVS, power, IR and gate-level
simulation among them. Electrical read 3 pins over 75 ps at SS in both
modes::

   _093158_/B                              0.075000    0.075836   -0.000836 (VIOLATED)
   _093971_/B                              0.075000    0.075833   -0.000833 (VIOLATED)
   _093582_/B                              0.075000    0.075109   -0.000109 (VIOLATED)

They lie beside the 115 nets of the second round, as the 12 pins of the single
round lay beside that round's nets, so a third round was added (e92ed38). On
the second round's extraction it found::

   before: setup 7.3 ps, hold 1.6 ps, setup TNS 0.0 ps, hold TNS 0.0 ps
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 2 nets.
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 5 cells added, 0 resized, 0 moved, 8 nets to route again

Its report before the repair lists the same 3 pins as sign-off, at the same
figures (75.84, 75.83 and 75.11 ps), on 2 nets. The round took 790 s.

The three rounds together changed, against A0's final database (instance
names and cells compared):

.. list-table::
   :header-rows: 1

   * - Change
     - Instances
     - Share of A0's 97,482
   * - Added: 970 slew buffers (622 ``wire``, 348 ``load_slew``), 351 hold
       cells (342 HB4xp67, 6 HB1xp67, 3 BUFx2)
     - 1,321
     - 1.36%
   * - Resized
     - 7
     - 0.01%
   * - Moved
     - 0
     - 0
   * - All
     - 1,328
     - 1.36%, against 3%

The third round's route ended clean in one session (58, 2, then 0
violations), 1,110 s. The first round's input parasitics were sign-off's
extraction of the same A0 database from the run of the clock-network trial
(runs/clock_net_slew.rst), copied into the B0 build folder rather than
extracted again.

Sign-off on the three-round database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first full run (``signoff run signoff/cft_b0.toml -j 8 --record``) was
stopped after 17 checks, once electrical had failed on one item alone::

   FAIL  electrical   13 of 14 items passed, 1117 s
     fail pending/slew/*: nothing fails under the pending row cft_b0:electrical:slew/*: remove the row

Every slew item passed, so the row was removed (a1009ea) and the run started
again on 10 threads. It ended SIGNOFF PASS, 29 checks passed (2 h 25 min)::

   PASS  frozen       6 of 6 items passed, 929 s
   PASS  electrical   13 of 13 items passed, 1170 s
   PASS  slack        36 of 36 items passed, 1182 s
   SIGNOFF PASS cft_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its goal ``eco_changed_pct`` read 1.42% (1,321 added, 7 resized and 3 moved by
its count). Its figures, with 10 ps hold uncertainty:

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 before the ECO (B0 rules)
     - B0, three rounds
   * - Setup at SS, func and shift
     - +4.3 ps (the repair's timer)
     - +11.5 ps, +338.4 ps
   * - Hold at FF, TT, SS
     - -3.4 ps at worst (the repair's timer)
     - +1.6, +7.6, +12.5 ps
   * - Signal pins over 75 ps at SS, TT, FF
     - 479 nets (the first round's count at SS)
     - 0, 0, 0; worst 75.0 ps at SS (74.999 ps), 68.6 ps at TT, 69.1 ps at FF
   * - Clock-network pins over 75 ps (``make b0-clock-net-slew``)
     - 0
     - 0; worst 69.3 ps at SS
   * - Placed cells, hold-buffer area, SLVT (``make b0-targets``)
     - 94,024, 1.21%, 0.56%
     - 95,345, 1.45%, 0.74%
   * - Power, IR drop
     - 96.9 mW, 1.08%
     - 97.1 mW, 1.08%

The worst pin at SS sits 0.001 ps under the limit. Its net (``_008989_``)
kept its pins and cells through the three rounds, and a later route nearby
can push it over, as the 12 and the 3 pins above were pushed.

On the signed-off A0, with no margin (repair of 6573e8e)
--------------------------------------------------------

::

   before: setup 6.7 ps, hold -2.9 ps, setup TNS 0.0 ps, hold TNS -47.0 ps
   [INFO RSZ-0034] Found 481 slew violations.
   [INFO RSZ-0039] Resized 84 instances.
   [INFO RSZ-0038] Inserted 821 buffers in 478 nets.
   [INFO RSZ-0046] Found 358 endpoints with hold violations.
   eco: 1183 cells added, 91 resized, 0 moved, 2326 nets to route again

That is 1.31% of A0's 97,503 instances. The route ended clean in one session
(6,771, 435, 261, 23, then 0 violations; 1,758 s on 8 threads). ``make
b0-targets`` passed on its final database: hold buffers 1.47% of cell area
(2,110 delay cells), 95,228 placed cells, SLVT 0.73%.

Its full sign-off run (``signoff run signoff/cft_b0.toml -j 6 --record``) was
stopped once it had failed. Lock, size, design, structure, placement,
coverage, equivalence, bench, crossings, grid, frozen, LVS, parasitics, slack
(36 of 36 items, hold with 10 ps at every corner), corners, power, macros,
clocks, sdc, routing and gate-level simulation passed. Electrical failed::

   FAIL  electrical   11 of 13 items passed, 1210 s
     fail slew/func/SS: 60 pins over; worst clkbuf_0_clk_core/A 0.09431 ns (at most 0.075),
       delaybuf_148_clk_core/A 0.08368 ns (at most 0.075)
     fail slew/shift/SS: 60 pins over; (the same pins)

The 60 pins, against the timer on A0's final database and A0's extraction:

- 9 are pins of A0's clock tree, which B0 freezes: the clk_core root net
  (94.3 ps at ``clkbuf_0_clk_core/A``, 83.7 ps at ``delaybuf_148_clk_core/A``,
  82.9 ps at the port) and six first-level buffers of ``write_rotator.clock_1``
  (75.2 to 78.2 ps). They read the same on A0, where sign-off's electrical
  check does not hold them to 75 ps (runs/clock_net_slew.rst).
- 51 are signal pins at 75.0 to 77.0 ps. Every one was under 75 ps on A0, so
  the repair did not see them. Most rose by 0.1 to 3.5 ps as the nets around
  them were routed again. Two rose by 10 to 19 ps: the load of net ``_002276_``,
  ``scheduler.entry[20].data_reg[57]``, had been resized from SDFHx1 to SDFHx2,
  and its net was routed again (56.9 to 75.5 ps).

The repair had resized 82 registers (77 SDFHx1 to SDFHx2, 3 SDFHx2 to SDFHx3,
2 SDFHx3 to SDFHx4), against the B0 rule that freezes every register.
Sign-off's frozen check passed, since it compares the registers' names, not
their cells.

Fixes, in the repair of 78e9053:

- B0 runs ``flow/eco_b0.tcl``, which reads A0's repair script unchanged, so
  that A0's script and its stage hash stay as they were. It bars the sequential
  cells (``DFF*``, ``SDF*``, ``DHL*``, ``DLL*``, ``ICG*``) as targets of a
  resize and, once the repair is written, compares every register's cell with
  A0's and fails on a change. Setting the registers don't-touch was tried
  first: the repair then stopped on RSZ-3006, since a don't-touch load pin also
  bars a buffer in front of it.
- B0 repairs slew with a margin of 3%, to 72.75 ps. On A0's database at SS,
  1,949 pins are over 75 ps, 2,904 over 74, 4,119 over 73 and 5,735 over 72.

On the signed-off A0, registers frozen, 3% margin (repair of 78e9053)
---------------------------------------------------------------------

::

   eco_b0: 16436 registers, their cells barred from resizing
   before: setup 6.7 ps, hold -2.9 ps, setup TNS 0.0 ps, hold TNS -47.0 ps
   [INFO RSZ-0034] Found 876 slew violations.
   [INFO RSZ-0039] Resized 18 instances.
   [INFO RSZ-0038] Inserted 1689 buffers in 871 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 359 endpoints with hold violations.
   eco: 2048 cells added, 18 resized, 0 moved, 3305 nets to route again
   eco_b0: all 16436 registers keep their cells

Between the hold step and the legalization, slew was repaired again on 4 nets
(4 buffers, 3 resized) and hold once more on 2 endpoints.

.. list-table::
   :header-rows: 1

   * - Change
     - Instances
     - Share of A0's 97,503
   * - Added (1,693 slew buffers, 355 delay cells)
     - 2,048
     - 2.10%
   * - Resized
     - 18
     - 0.02%
   * - Moved
     - 0
     - 0
   * - All
     - 2,066
     - 2.12%, against 3%

The repair took 1,058 s on 8 threads. Its route of the 3,305 nets ended clean
in one session: 8,986, 519, 300, 3, then 0 violations, 1,820 s on 8 threads
(peak 17.1 GB), no antenna violation. Finish took 27 s.

The first A0 database (flow of 6db79d8, earlier repair)
--------------------------------------------------------

On the first A0 database, with A0's slew margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

On the first A0 database, with no margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

On that database, not run: the B0 views, sign-off's extraction and
checks of it (hold at 10 ps and slew at 75 ps at every corner, setup after the
repair).

Sign-off of the current B0
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make b0-views``, then ``signoff run signoff/cft_b0.toml -j 6 --record`` on
the final database of the repair of 78e9053, about 2 h 35 min (its RTL check
9,108 s)::

   OPEN  electrical   11 of 13 items passed, 1646 s
     fail slew/func/SS: 21 pins over; worst clkbuf_0_clk_core/A 0.09514 ns (at most 0.075),
       delaybuf_148_clk_core/A 0.0844 ns (at most 0.075) [open: ...]
     fail slew/shift/SS: 21 pins over; (the same pins) [open: ...]
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cft_b0 (not signed off): 28 passed; open: electrical; not applicable:
     antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - B0
   * - Setup at SS, func and shift
     - +8.7 ps, +337.3 ps
   * - Hold with 10 ps, both modes
     - +0.1 ps at FF, +1.8 ps at TT, +8.1 ps at SS
   * - Pins over 75 ps at SS
     - 21: the 9 clock-tree pins of A0 (95.1 ps worst), 12 signal pins on 7 nets
       (75.7 to 82.2 ps)
   * - Pins over 75 ps at TT and FF
     - 0
   * - Changes in sign-off's count
     - 2,048 added, 18 resized, 11 moved; eco_changed_pct 2.21 against 3
   * - Power, IR drop
     - 97.2 mW, 1.08%
   * - Frozen check (ports, logic, clock tree, pins, pin order, outline)
     - passed

The 12 signal pins were timed on A0's database and extraction and on B0's:
every one of the 7 nets kept its loads and its number of wire segments, and
read 65.8 to 72.4 ps on A0, under the repair's 72.75 ps target. They rose by 7
to 14 ps (``_091552_/A`` from 71.5 to 82.2 ps), with the new routes of the
ECO around them and the changes upstream of their drivers. A second repair
round on B0's own extraction is the planned fix; the margin alone did not
reach these nets.

``make b0-targets`` on the same database fails one target::

   PASS  slvt_share_pct         0.86% (827 of 96093)                 at most 25%
   PASS  hold_buffer_share_pct  1.46% (2111 buffers, 214.8 of 14693.5 um2) under 10% of cell area
   FAIL  placed_cells           96093                                at most 96000  (2.00 times the planned 48,000)

The 3% slew margin added 1,693 buffers where no margin added 821, and took
the placed cells 93 over the ceiling. The next B0 run must repair slew with
fewer cells: a smaller margin with the second round above.

Release runs and the clean rebuild
==================================

Release runs
------------

``signoff run --release`` applies the release bars, under which an open item
fails. It was run on A0's final database of 903c7dc and on B0's final database
of e92ed38, the two databases of the full sign-off runs in the README, side by
side on 6 threads each, with their own output folders.

::

   signoff run signoff/cft.toml --release -j 6 --out build/signoff/cft_release
   signoff run signoff/cft_b0.toml --release -j 6 --out build/signoff/cft_b0_release

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - Not applicable
     - frozen, antenna, rebuilt, levels, faults
     - antenna, rebuilt, levels, faults
   * - Record check against runs/signoff.csv
     - 21 of 21 items passed
     - 22 of 22 items passed
   * - Setup slack, hold slack (sign-off)
     - +8.1 ps, +0.15 ps
     - +11.5 ps, +1.6 ps
   * - Power
     - 96.9 mW
     - 97.1 mW
   * - Changed instances (goal, at most 3%)
     - -
     - 1.42%
   * - Wall time
     - 2 h 23 min
     - 2 h 29 min
   * - Longest check
     - rtl, 8,595 s
     - rtl, 8,930 s

The last lines of the two logs::

   SIGNOFF PASS cft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cft_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs had the ``clock_net_slew`` row of ``signoff/pending`` in place (then
keyed ``project:clock_net_slew``). It is the project's own row, for which
``make clock-net-slew`` stands in, and both release runs passed with it in
place.

Clean rebuild
-------------

``make signoff SIGNOFF_ARGS=--release`` was started from a fresh clone of
a408096 with ``build/`` linked to an empty folder, at the Makefile's 8 threads
and at low priority beside the two release runs and the skew trial of
runs/clock_skew_balance.rst. It was stopped 6 h 32 min after its start, with
the working session, during B0's third round and A0's sign-off run (26 checks
passed, none failed, the rtl check still running).

The run was then taken up again in the next session with
``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of 23e90b7, linked
to the same build folder. Between a408096 and 23e90b7 only the README, the run
records and ``signoff/pending`` changed, so the flow, constraints, Makefile and
sign-off configurations are those of a408096.

- A0's stages from synthesis to the final database are keyed by the content
  of their inputs, and none ran again.
- The views, the GDS and B0's rounds were then keyed by the dates of their
  sources in ``flow/views.mk`` and ``flow/b0.mk``, and a fresh clone dates
  every source anew. A0's views and GDS were written again (about 20 minutes).
- B0's first two rounds and its third repair would have run again too. Their
  files were identical to those of the signed-off B0 (sha256), so their dates
  were set after the clone's in the order of the rules, and make reused them.
  Those stages keep their times from the first part below.

After the release, ``flow/views.mk`` and ``flow/b0.mk`` key the views, the
GDS and B0's rounds by the content of their sources too, as the flow's stages
are. In a copy of the signed-off build folder, once the new stamps had been
written and the outputs' dates set after them, ``make gds views b0`` and B0's
views from a fresh clone ran nothing, and a changed ``flow/views.tcl``
made the shift SDC be written again.

Each output was compared with the file of the signed-off build by its sha256
hash. The flow's stages had run on 12 threads up to detailed routing and on 8
threads from the repair on, and in the rebuild on 8 throughout.

.. list-table::
   :header-rows: 1

   * - Output
     - Rebuild
   * - ``synth.v``, ``1_floorplan.odb`` to ``6_dpl.odb``
     - identical
   * - ``7_cts.odb``, ``8_grt.odb``, ``9_route.odb``
     - identical
   * - sign-off's SS extraction of the route
     - identical except the ``*DATE`` line
   * - ``10_eco_placed.odb``, ``10_eco.odb``, ``final.odb``
     - identical
   * - ``final.gds``
     - 16,492,518 records, none different outside the date stamps of the
       library and its structures
   * - B0's repaired and routed databases of each round, ``10_eco.odb`` and
       ``final.odb``
     - identical

.. list-table::
   :header-rows: 1

   * - Stage (8 threads)
     - Wall time
   * - synthesis, floorplan, power grid, scan
     - 295, 22, 167, 20 s
   * - placement, stitching, detailed placement
     - 929, 20, 153 s
   * - clock tree, global route
     - 680, 991 s
   * - detailed route
     - 3,183 s
   * - sign-off's extraction, repair
     - 371, 823 s
   * - repair's route (three sessions, two stopped on DRT-1231)
     - 2,794 s
   * - finish
     - 21 s
   * - A0 from an empty folder to its views
     - 3 h 6 min
   * - A0's views again in the second part: netlists and LEF, shift SDC,
       SS, TT and FF models, GDS
     - 104, 46, 295, 363, 325, 40 s
   * - A0's ``signoff run --release`` (5 threads), beside B0
     - 2 h 23 min (rtl check 8,560 s)
   * - B0: sign-off's extraction of A0, then three rounds of repair, route and
       extraction
     - 623 s; repairs 684, 1,075, 1,056 s; routes 2,545, 1,328, 1,721 s;
       extractions 502 and 404 s; 2 h 46 min in all (the extractions from
       the files' times)
   * - B0: finish, views and GDS
     - 35 s; netlists and LEF 130 s, shift SDC 57 s, SS, TT and FF models
       331, 308 and 281 s, GDS 44 s; 20 min in all
   * - B0's ``signoff run --release`` (8 threads)
     - 2 h 26 min (rtl check 8,730 s)
   * - B0's target and clock-network checks, then A0's scan shift, four-state,
       target, clock report and clock-network checks
     - 33 min in all, the scan shift simulation 207 s and the four-state
       simulation 3 s; all passed

Verdicts of the rebuild's sign-off runs::

   SIGNOFF PASS cft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cft_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of A0's rebuild run equals that of the release run above; only
the RTL simulation time differs. The same holds for B0's run against B0's
release run, with its goal at 1.42% of instances changed and its record check
at 22 of 22.

The whole run comes to about 9 h 10 min when its parts are put end to end:
A0's flow (3 h 6 min), then B0's chain, which waits for A0's final database
(3 h 6 min with its views), then B0's sign-off run and the project's checks.
A0's sign-off run lies beside B0's chain. The rtl check alone takes about 2 h 25 min in each
sign-off run. The second part of the run, from the start of make to its end
with status 0, took 4 h 7 min.

The project's checks of the rebuild printed these lines, each under the
check's name::

   B0 targets:             PASSED: targets, 0 failing
   B0 clock network:       PASS: no clock-network pin over 75.0 ps at SS, TT or FF
   A0 scan shift:          scan flops in chains: 16414 of 16414, SCAN TRACE PASS, SCAN SHIFT PASS
   A0 four-state reset:    RESET X PASS
   A0 targets:             PASSED: targets, 0 failing
   A0 clock report:        clk_core registers 16287 SS 297.1 330.2 402.1 105.0 60.1
   A0 clock network:       PASS: no clock-network pin over 75.0 ps at SS, TT or FF

The clock report equals that of the signed-off database line for line.

Release 1.1: clean run
----------------------

``make signoff SIGNOFF_ARGS=--release`` was started from a fresh clone of
eb29739 with ``build/`` linked to an empty folder, on an otherwise idle
machine, at the Makefile's threads (A0's flow and B0's chain 8, A0's views 2,
A0's sign-off run 5, B0's sign-off run 6). It ran in one session, from 10:05
to 15:00, and ended with status 0 after 17,696 s (4 h 55 min).

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
   * - A0: synthesis, floorplan, power grid, scan
     - 125, 10, 66, 7 s
   * - A0: placement, stitching, detailed placement
     - 267, 7, 65 s
   * - A0: clock tree, global route, detailed route
     - 363, 531, 1,663 s
   * - A0: sign-off's extraction of the route, repair, repair's route (three
       sessions, two stopped on DRT-1231), finish
     - about 3 min, 448, 2,015, 18 s
   * - A0 from an empty folder to its final database
     - 1 h 36 min
   * - A0's netlists and LEF, GDS, shift SDC, SS, TT and FF models (2 threads)
     - 62, 20, 27, 134, 141, 161 s
   * - A0's ``signoff run --release`` (5 threads), beside B0's chain
     - 1 h 52 min (rtl check 6,757 s)
   * - A0's own checks, once that run had extracted the parasitics
     - identity with release 1.0, scan shift, four-state reset, targets,
       clock report and clock network; ended 12:20, all passed
   * - B0's chain: sign-off's extraction of A0, repair, route (four sessions,
       three stopped on DRT-1231), extraction, trim, finish, netlists and
       LEF, GDS
     - about 7 min, 944 s, 3,469 s, about 4 min, 173, 14, 55, 21 s; 1 h 29
       min from A0's final database to B0's GDS
   * - B0's shift SDC, SS, TT and FF models (2 threads), target check,
       clock-network check
     - 32, 144, 149, 155 s; both checks passed
   * - B0's ``signoff run --release`` (6 threads)
     - 1 h 49 min (rtl check 6,536 s), from B0's GDS at 13:11 to 15:00

The route's stops were on the same pins as in the builds before:
``egress.code_data_reg[205]/SE`` and ``egress.trailer_data_reg[313]/D`` in
A0's repair route, and ``scheduler.entry[37].data_reg[30]/D``,
``write_rotator.payload_1_reg[330]/D`` and
``scheduler.entry[7].data_reg[34]/SE`` in B0's. Each stopped session of B0's
route cost about 14 minutes here.

``make a0-identity`` found all 26 files of runs/a0_release.sha256 equal,
so A0 is release 1.0's A0 on this machine too, and A0's sign-off figures equal
release 1.0's: setup +8.1 ps, hold +0.15 ps at FF, power 96.9 mW, record
check 21 of 21. B0 repeats the build of runs/b0_eco.rst exactly in its
counts: 255 register nets over 72 ps took 512 cells, 1,759 cells added and 7
resized, 46 pins over 75 ps after the route, 21 drivers swapped, 0 left.

Verdicts::

   SIGNOFF PASS cft: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cft_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The clone lay outside the project's working folder, so sign-off found no lock
to compare and marked the lock check not applicable. ``signoff run --only
lock`` of both configurations in the working folder, whose ``signoff/`` equals
the clone's, passed (2 of 2 and 1 of 1 items), and ``signoff lock`` printed
LOCK PASS.

The project's checks printed::

   A0 identity:            26 of 26 files equal the list
   A0 scan shift:          scan flops in chains: 16414 of 16414, SCAN TRACE PASS, SCAN SHIFT PASS
   A0 four-state reset:    RESET X PASS
   A0 targets:             PASSED: targets, 0 failing
   A0 clock report:        clk_core registers 16287 SS 297.1 330.2 402.1 105.0 60.1
   A0 clock network:       PASS: no clock-network pin over 75.0 ps at SS, TT or FF
   B0 targets:             PASSED: targets, 0 failing
   B0 clock network:       PASS: no clock-network pin over 75.0 ps at SS, TT or FF

B0's run passed its goals (4 of 4 items, 1.90% of A0's instances changed
against 3%) and its record check (22 of 22 items against runs/signoff.csv).
Its figures: setup +10.0 ps at SS (func) and +337.3 ps (shift), hold +1.2,
+7.1 and +11.8 ps at FF, TT and SS with 10 ps of uncertainty, power 97.2 mW,
static IR drop 1.08%, 95,783 placed cells and 14,655.5 um2 of cell area,
0 DRC and 0 router violations. They equal those of the partial run of
runs/b0_eco.rst.

The run took 4 h 55 min against the 5 h aimed at. Its critical path is A0's
flow (1 h 36 min), B0's chain (1 h 29 min) and B0's sign-off run (1 h 49 min).
B0's chain took 1 h 29 min against the 45 min aimed at, 58 minutes of it in
the route, whose three stopped sessions cost about 43 minutes.

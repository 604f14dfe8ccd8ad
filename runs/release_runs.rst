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
runs/clock_skew_balance.rst.

Each stage's output was compared with the file of the signed-off build by its
sha256 hash. The flow's stages had run on 12 threads up to detailed routing
and on 8 threads from the repair on, and in the rebuild on 8 throughout.

.. list-table::
   :header-rows: 1

   * - Output
     - Rebuild of a408096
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
   * - finish, GDS and views
     - 21, 706 s
   * - A0 from an empty folder to its views
     - 3 h 6 min

The release run above is therefore a run of the rebuilt A0 database as well.
Then A0's sign-off run (``--release``, 5 threads) and B0's first round started
side by side. B0's first two rounds also gave repaired and routed databases
identical to those of the signed-off B0 (repairs 684 s and 1,075 s, routes
2,545 s and 1,328 s). The rebuild was stopped 6 h 32 min after its start,
during B0's third repair and during A0's sign-off run, which had passed 26
checks with none failed and was still in its rtl check. B0's views, its
sign-off run and the project's checks of the rebuild were not reached.

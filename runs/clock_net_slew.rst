Clock-network transition on A0's final database
===============================================

The requirements hold clock nets to 75 ps of transition throughout (Requirements,
Timing), in A0 and B0 alike. A0's constraints say so with
``set_max_transition -clock_path 75 [all_clocks]`` beside the 100 ps signal
limit. A0's full sign-off run passed, and its worst pin over all was
``clkbuf_0_clk_core/A`` at 94.6 ps at SS, which is a clock-network pin. B0's
first sign-off run, with 75 ps for every net, then failed on it and on eight
other pins of A0's tree.

What the timer applies
----------------------

Sign-off's max-slew report of A0 at SS (``timing/func/SS/max_slew.rpt``) holds
that pin to the signal limit, although its effective SDC has the clock-path
limit::

   set_max_transition 0.100000 [current_design]
   set_max_transition -clock_path 0.075000 [get_clocks {clk_core}]

   clkbuf_0_clk_core/A                     0.100000    0.094568    0.005432 (MET)

The same timer in OpenROAD, on A0's final database with A0's func constraints
and sign-off's SS parasitics, after each limit below in turn
(``report_check_types -max_slew -violators``; a short session with the loading
of ``scripts/clock_net_slew.tcl``, run outside the flow and not kept):

.. list-table::
   :header-rows: 1

   * - Limit set
     - Pins reported over
   * - ``set_max_transition -clock_path 30 [all_clocks]``
     - 0
   * - ``set_max_transition -data_path 30 [all_clocks]``
     - 164,174, ``clkbuf_0_clk_core/A`` first at 94.57 ps

``sta::is_clock`` is true for ``clkbuf_0_clk_core/A``. The timer therefore
holds clock-network pins to the data-path limit and applies the clock-path
limit to none, and sign-off's electrical check inherits that. Sign-off's clock
check reads only the clock pins of registers and macros (75 ps, and 60 ps at
TT), so the pins inside the tree are judged by neither. This stands in
``signoff/pending`` as a project row, ``cft:clock_net_slew``, whose reason
starts with ``tool:``.

The check that stands in
------------------------

``make clock-net-slew`` (``scripts/clock_net_slew.tcl``) reads the database,
sign-off's parasitics of it at SS, TT and FF, and the kit's typical Liberty,
takes every pin that the timer marks as carrying a clock (27,495 on A0,
tree buffers, gates, register and macro pins, and the clock ports), and fails
on any over 75 ps at any corner. It fails if it finds under 1,000 such pins,
no clock tree, or a missing parasitics file. On A0's final database it fails::

   clock-network pins: 27495, limit 75.0 ps at every corner
   SS: 9 pins over, worst 94.6 ps at clkbuf_0_clk_core/A
     clkbuf_0_clk_core/A                                  94.6 ps
     delaybuf_148_clk_core/A                              83.9 ps
     clk_core                                             83.1 ps
     clkbuf_4_13_0_write_rotator.clock_1/A                78.4 ps
     clkbuf_4_12_0_write_rotator.clock_1/A                78.3 ps
     clkbuf_4_15_0_write_rotator.clock_1/A                77.5 ps
     clkbuf_4_14_0_write_rotator.clock_1/A                77.1 ps
     clkbuf_4_10_0_write_rotator.clock_1/A                75.5 ps
     clkbuf_4_11_0_write_rotator.clock_1/A                75.3 ps
   TT: 0 pins over, worst 70.8 ps at clkbuf_0_clk_core/A
   FF: 0 pins over, worst 70.5 ps at clkbuf_4_13_0_write_rotator.clock_1/A
   FAIL: 9 clock-network pin corners over 75.0 ps

So A0 misses the requirement's clock-net limit on two nets at SS, although
sign-off passed it.

Causes
------

- The ``clk_core`` pin at (85.2, 0) um on the south edge drives the root net
  alone: 110 um up to ``clkbuf_0_clk_core`` at (83.4, 109.6) um, the tree's
  root in the middle of the core, and 12 um to ``delaybuf_148_clk_core``. With
  the port's BUFx4 driver the pin itself reads 83.1 ps and the root buffer's
  input 94.6 ps.
- ``clkbuf_0_write_rotator.clock_1``, a BUFx12f, drives the 16 BUFx12f buffers
  of its subtree's first level over about 12 x 16 um. The far six read 75.3 to
  78.4 ps.

Trial of a fix
--------------

``scripts/trial_clock_root.tcl`` edits the tree in memory on A0's final
database and times it on sign-off's parasitics, with the changed nets
estimated as the post-route repair estimates them. It writes nothing. The
edits: a BUFx12f beside the ``clk_core`` pin takes both loads of the root net,
and a copy of ``clkbuf_0_write_rotator.clock_1`` beside it takes the ten
first-level buffers east of it.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 as built
     - With both edits
   * - Clock-network pins over 75 ps at SS
     - 9, worst 94.6 ps
     - 0, worst 69.7 ps (``clkbuf_4_0_0_egress.code_clock_split1/A``)
   * - Worst at TT, FF
     - 70.8, 70.5 ps
     - 58.5, 56.0 ps
   * - ``clk_core`` latency at SS, min to max (rise)
     - 149.0 to 432.3 ps
     - 140.3 to 424.1 ps
   * - Worst setup slack over the corners
     - +6.7 ps
     - +3.7 ps
   * - Worst hold slack over the corners
     - +2.1 ps
     - -5.9 ps, before any hold repair
   * - Worst hold from ``in_*``
     - +3.1 ps
     - +5.0 ps

The root buffer makes the tree earlier, not later: the long root wire is now
driven by a BUFx12f instead of the port's BUFx4. The hold miss that the edits
open is what the post-route repair's hold step, which runs after its clock
leaf buffers, is for.

The fix in the post-route repair
--------------------------------

``runs/clock_net_repair_trial.patch`` puts the fix into A0's post-route repair
(``flow/eco.tcl``, and two settings in its section of ``flow/settings.tcl``),
after the tie-cell repair and before the register clock pins' leaf buffers and
the setup and hold steps. Every clock-network net with a load other than a
register or macro clock pin over the tree's 65 ps target at SS is handled: a
net that a clock port drives alone gets a BUFx12f beside the pin, and a net of
a BUFx12f tree buffer with 8 loads or more gets a copy of the buffer, which
takes the loads east of the median. The patch is not in the flow. It was
applied to a copy of the flow of 8bfe576, and ``make finish`` ran from the
same routed database in a build folder of its own, on 8 threads::

   eco: clock net clk_core at 94.4 ps: clock_root_1 drives 2 loads
   eco: clock net clknet_leaf_204_clk_core at 65.6 ps left as it is
   eco: clock net clknet_3_6_0_clk_core_regs at 66.0 ps: clock_split_1 drives 5 loads
   eco: clock net egress.code_clock_split1 at 69.6 ps: clock_split_2 drives 8 loads
   eco: clock net egress.align_clock_split3 at 65.9 ps: clock_split_3 drives 8 loads
   eco: clock net write_rotator.clock_1 at 78.4 ps: clock_split_4 drives 8 loads
   eco: clock net egress.align_clock at 66.9 ps: clock_split_5 drives 8 loads
   eco: 1 clock buffers at clock pins, 5 tree buffers copied
   eco: 2 leaf buffers added for clock pins above 65 ps
   eco: 603 cells added, 53 resized, 0 moved, 1095 nets to route again

For a copied buffer the line names the copied buffer's input net. The repair
took 931 s. Its route stopped twice on DRT-1231, at
``egress.code_data_reg[205]/SE`` and ``egress.trailer_data_reg[313]/D``, the
two pins of earlier repairs, and the third session ended clean (5,435, 114, 1,
then 0 violations); 3,115 s in all, peak 16.3 GB.

Sign-off's parasitics, corners, slack, clocks and electrical checks on that
final database (``signoff run signoff/cft.toml --only
parasitics,corners,slack,clocks,electrical``) all passed, and
``make clock-net-slew`` on it passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 as signed off
     - With the fix in the repair
   * - Clock-network pins over 75 ps (SS, TT, FF)
     - 9, 0, 0; worst 94.6 ps at SS
     - 0, 0, 0; worst 69.3 ps at SS (``clkbuf_0_clk_core/A``), 66.3 at TT
   * - Setup at SS, func and shift
     - +8.4 ps, +338.4 ps
     - +8.1 ps, +338.4 ps
   * - Hold at FF, TT, SS
     - +2.1, +4.9, +7.3 ps
     - +0.2, +3.9, +4.7 ps
   * - Worst pin of sign-off's max-slew report at SS
     - 94.6 ps (``clkbuf_0_clk_core/A``)
     - 86.0 ps (``_093725_/B``)
   * - Clock skew, port skew (sign-off)
     - 103.9 ps, 31.7 ps
     - 105.0 ps, 31.5 ps
   * - Clock-pin slew at TT (sign-off)
     - 51.3 ps
     - 51.3 ps
   * - Cells added, resized by the repair
     - 624, 53
     - 603, 53

Not run on that database at the time: DRC, LVS, the rest of sign-off, the
target check and B0.

In the flow (903c7dc)
---------------------

Commit 903c7dc applies the patch unchanged to ``flow/eco.tcl`` and
``flow/settings.tcl``. Since the stages are keyed by the content of their
inputs, ``make build/cft/final.odb`` in a build folder holding the copy of the
trial's databases reran no stage: the trial's final database is A0's final
database of 903c7dc.

``signoff run signoff/cft.toml -j 5 --record`` on it ended SIGNOFF PASS, 28
checks passed (2 h 38 min on 5 threads, beside B0's repair):

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 of 903c7dc
   * - Setup at SS, func and shift
     - +8.1 ps (``out_ready`` to ``egress.beat_slice[6].skid_gate.gate/ENA``),
       +338.4 ps
   * - Hold at FF, TT, SS
     - +0.2, +3.9, +4.7 ps (``in_data[105]`` to its port register at each)
   * - Worst signal transition at SS, TT, FF
     - 86.0, 78.6, 80.3 ps, against 100 ps
   * - Clock skew, port skew at SS, clock-pin slew at TT
     - 105.0 ps, 31.5 ps, 51.3 ps
   * - IR drop
     - 1.01% on VDD (6.4 mV), 1.08% on VSS (6.8 mV)
   * - Power
     - 96.9 mW, 58.9 mW of it in the macros
   * - DRC, router violations, LVS
     - 0, 0, passed
   * - Placed cells, cell area
     - 94,024, 14,498 um2

The project's own checks on the same database passed: ``make clock-net-slew``
(0 of 27,507 clock-network pins over 75 ps; worst 69.3 ps at SS, 66.3 ps at
TT, 65.8 ps at FF, each at ``clkbuf_0_clk_core/A``), ``make check-targets``
(hold buffers 1.21% of cell area, SLVT 0.56%, 94,024 placed cells),
``make scan-shift`` (16,414 of 16,414 scan flops in chains, SCAN TRACE PASS and SCAN SHIFT PASS) and
``make clock-report`` (``clk_core`` register skew 105.0 ps at SS, 75.4 ps at
TT, 59.8 ps at FF).

Sign-off's limit on clock-network pins, run again
-------------------------------------------------

The ``tool:`` row was tried again with signoff 1.6d. The database is the
final database of the flow of d7b1005 (runs/clock_rule_route.rst), the last
one kept whose clock root was not yet buffered. ``make clock-net-slew`` on it,
with sign-off's own extraction from the run below, fails on 9 clock-network
pins at SS::

   clock-network pins: 27493, limit 75.0 ps at every corner
   SS: 9 pins over, worst 94.4 ps at clkbuf_0_clk_core/A
     clkbuf_0_clk_core/A                                  94.4 ps
     delaybuf_148_clk_core/A                              83.7 ps
     clk_core                                             82.9 ps
   FAIL: 9 clock-network pin corners over 75.0 ps

``signoff run signoff/cft.toml --only electrical`` on the same database
listed four signal pins over 100 ps and none of the nine, so the electrical
check still holds clock-network pins to the signal limit::

   FAIL  electrical   11 of 13 items passed, 1309 s
           fail slew/func/SS: 4 pins over; worst wire31511/A 0.1473 ns (at most 0.1),
           place24399/A 0.1473 ns (at most 0.1)

The row stays in ``signoff/pending``, and ``make clock-net-slew`` stands in.

Run again on release 1.1's clean rebuild
----------------------------------------

The row was tried a third time with signoff 1.6d and OpenROAD 26Q2, on A0's
final database of the clean ``make signoff SIGNOFF_ARGS=--release`` of
eb29739 (runs/release_runs.rst), which is release 1.0's database by its
hash. Its clock-network pins all lie under 75 ps, so sign-off's electrical
check cannot show a miss on them: its SS max-slew report lists only the worst
pin, ``_093725_/B`` at 85.97 ps against 100 ps. The timer underneath was
therefore asked directly, in a short OpenROAD session with the loading of
``scripts/clock_net_slew.tcl``, A0's func constraints and sign-off's SS
parasitics, followed by ``report_check_types -max_slew -violators`` after each
limit below in turn (not kept in the repository):

.. list-table::
   :header-rows: 1

   * - Limit set
     - Pins reported over
   * - ``set_max_transition -clock_path 30 [all_clocks]``
     - 0
   * - ``set_max_transition -data_path 30 [all_clocks]``
     - 164,193, ``clkbuf_0_clk_core/A`` among them at 69.32 ps

``sta::is_clock`` is true for ``clkbuf_0_clk_core/A``. The timer still holds
clock-network pins to the data-path limit and applies the clock-path limit to
none, so the row stays, and ``make clock-net-slew`` stands in. It passed in
the same run: no clock-network pin over 75 ps, worst 69.3 ps at SS and
65.8 ps at FF, both at ``clkbuf_0_clk_core/A``.

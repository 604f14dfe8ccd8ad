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
leaf buffers, is for. Put into A0's post-route repair, before its setup and
hold steps, the two edits are the next change to A0. They change A0's final
database, so A0's sign-off run, and B0 on top of it, must be run again. This
was not done here.

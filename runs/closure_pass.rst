Closure pass: clock tree, outline and router time
=================================================

The RTL of 829b775 (the flush pipeline and the split-packet mark) went through
the flow from synthesis with four changes, each for a miss of the routed pass
(runs/routed_pass.rst). The run reached global route and the first two
iterations of detailed routing, and was then stopped, since the router was
heading for more than four hours. Stages ran on 12 threads.

Changes
-------

North row mirrored
   Every macro has its clock and enable pins at the top of its pin edge, so the
   north macros faced them away from the band, 34 um from their clock gates.
   The north row and the map stack are now mirrored top to bottom. The first
   router run on that floorplan stopped at once::

      [WARNING DRT-0418] Term context_pipeline.ram.ram/rdata_out[0] has no pins on routing grid
      [ERROR DRT-0255] Maze Route cannot find path of net staging.lane\[6\].ram_a.read_data\[37\] ...

   Mirrored so, a pin's centre lies 24 nm off the M4 tracks (0.012 um plus
   multiples of 0.048 um). The floorplan now moves each macro down until its
   pins lie on the tracks, and the second run had no DRT-0418.

Clock gates split
   A gate whose flops span more than 30 um, the tree's cluster diameter, is
   copied per group of flops, each copy at its group's centre
   (``flow/split_clock_gates.tcl``): 79 gates became 581, the input buffer
   entries' gates, whose 528 flops spanned 184 um, among them.

Outline
   The review changes grew the synthesized cell area from 10,376 to 10,711
   um2, so that 46% utilization gave a die of 36,707 um2 against the
   specification's 36,700. The core is now capped at a die of 36,600 um2:
   167.6 x 217.9 um at 46.19%.

Straps and scan enable
   The M5, M6 and M7 straps went from a 5.4 to a 10.8 um pitch, to give the
   router back the M3 and M4 tracks that the via stacks take. The scan
   enable's tree is now repaired with its case analysis lifted at the clock
   tree and global route too, not only at placement.

Results at global route
-----------------------

Both columns are the flow's own figures at global route, with parasitics
estimated from the routes. The clock figures come from ``scripts/clock_report.tcl``
on each global-routed database. The earlier column is the flow of b467d7a on
the RTL of fc47975.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed pass, at global route
     - This pass, at global route
   * - Setup WNS at SS
     - +15.2 ps
     - -6.2 ps (TNS -6.2 ps)
   * - Hold WNS at FF, after the last legalization
     - -10.2 ps
     - -11.7 ps
   * - Hold buffers
     - 7,742
     - 4,293
   * - Clock-tree buffers and gates
     - 2,825 and 386
     - 4,363 and 914
   * - Placed cells
     - 91,662 (final)
     - 95,613
   * - Cell area, utilization
     - 19,205 um2, 56%
     - 19,923 um2, 57%
   * - ``clk_core`` registers: mean latency, skew, worst slew at SS
     - 428.0, 101.3, 84.0 ps
     - 349.1, 88.8, 84.9 ps
   * - Macro clock pins: skew, worst slew at SS
     - 82.5, 94.7 ps
     - 40.1, 52.1 ps
   * - Port registers: skew at SS
     - 66.9 ps
     - 49.4 ps
   * - ``clk_reg`` registers: skew, worst slew at SS
     - 17.1, 19.7 ps
     - 39.2, 103.0 ps
   * - Global-route overflow
     - 0
     - 0
   * - M2 and M3 usage
     - 42.2%, 53.4%
     - 43.7%, 51.7%

Hold buffers fell by 45%. Of the 4,293, 1,644 end at macro inputs, 1,616 at
flop data inputs and 1,006 at scan inputs (a buffer that feeds several kinds
counts for each). The worst setup path is the clock-gate enable of an input
buffer entry's gate copy (``context_pipeline.flush_valid_reg`` to
``in_buffer.entry[2].gate.gate_split1``). Hold repair reached +5.0 ps, and the
last legalization and incremental global route lost it again, as in the
routed pass.

The skew among ``clk_core`` registers comes from two corners of the block.
Across the 16,287 registers the late arrival at SS runs from 323.8 ps to
418.8 ps, but 90% of them lie within 350.8 and 396.0 ps. The earliest are the
skid registers of output slice 0 (``egress.beat_slice[0].skid_gate``) at the
north-east corner, and the latest the ungated event counters of the register
port (``reg_port.event_counter[*].count_reg``) at the north-west corner. Three
register clock pins exceeded 65 ps at SS, each at the end of a long wire from
an upper tree buffer. The 103 ps is the first flop of the ``clk_reg`` reset
synchronizer.

A trial that put delay buffers ahead of the early gates (176 buffers in three
rounds) left the register skew at 88.6 ps, since it moves group means and not
the two corners. It is not part of the flow.

The flow's own drop estimate, which runs every macro clock in every cycle at a
toggle rate of 0.2, rose from 2.46% to 5.85% with the wider strap pitch. The
sign-off drop at the workload was 1.08% at the 5.4 um pitch and has not been
measured at 10.8 um.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Iteration 0
     - Routed pass (10 threads)
     - This pass (12 threads)
   * - Elapsed, CPU time
     - 27 min, 4 h 20 min
     - 41 min, 7 h 55 min
   * - Violations
     - 29,724
     - 33,904
   * - M2 end-of-line keep-out, M2 shorts, M3 spacing
     - 6,897, 2,095, 2,851
     - 8,697, 2,679, 3,333

The wider strap pitch did not make routing faster. The router spent nearly
twice the CPU time on its first iteration and left 14% more violations, most
of them on M2 beside cell pins, where the denser placement (57% against 56%,
4,000 more cells, the gate copies and their clock buffers) weighs more than
the M3 and M4 tracks that the straps gave back. Iteration 1 ran at about half
the routed pass's pace, so the run was stopped at its 30%. During iteration 0
the CI check and two trials shared the machine (up to six more threads), which
accounts for part of the elapsed time but not for the CPU time. The
per-iteration violation reports that ``-drc_report_iter_step`` was to give were
not written.

Open
----

- The router's run time. Its first iteration's violations lie on M2 beside
  cell pins. The next run returns the straps to 5.4 um, for the drop, and
  lowers the placement density to spread the pins.
- Register skew of 88.8 ps at SS against 50 ps, from the two north corners.
- The ``clk_reg`` reset synchronizer's clock pin at 103 ps.
- Hold loss in the last legalization and incremental global route, for the
  post-route repair to take back.
- 95,613 placed cells against the ceiling of 96,000, before any post-route
  repair.

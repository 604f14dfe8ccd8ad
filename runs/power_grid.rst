Power grid
==========

The grid is sized for the macro power of the design review's finding B1: up to
5.85 mW for a staging macro whose clocks run every cycle, with 1.5 mW added to
each staging macro, 1.0 mW to the map and 0.5 mW to the context macro. The
flow's own estimate (``flow/ir.tcl``, OpenROAD's static analysis at SS, with
7.35 mW on each staging macro, 6.35 mW on the context macro and 4.0 mW on the
map, an activity of 0.2 on the cells, and the grid fed over all its top
straps) gave 9.6% drop on the first grid, which had only the core straps over
the macros.

M5 straps at 1.08 um and M7 straps at 2.16 um pitch were added over the macros,
crossing their M4 supply pins. The estimate then read::

   VDD worst_drop_mv 15.5 drop_pct 2.46
   VSS worst_drop_mv 15.6 drop_pct 2.48

against the specification's 3%. This is the flow's estimate on the placed
database with one activity for every cell, not sign-off's ``ir`` check, which needs the
routed layout and the workload's activity and has not been run. The macro
figures rest on the macros' typical-only Liberty and are estimates.

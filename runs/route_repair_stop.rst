Post-route repair of the current pass, and the router's own violations
======================================================================

The post-route repair stage (``make eco``, ``flow/eco.tcl`` as of 40c0a38
less its router retry fix) was run on the routed database of the current pass
(RTL of 829b775, flow of 9355688, runs/hold_cells_lead.rst) on 12 threads. It
read sign-off's own parasitics of that database at SS, TT and FF
(``signoff run --only parasitics``, 1 min). The stage stopped in its detailed
route, so no repaired database exists and sign-off was not run on one.

Repair
------

The stage's own lines, with sign-off's parasitics for the wires that existed
and wire-load estimates for new nets::

   before: setup -9.4 ps, hold -4.8 ps, setup TNS -9.4 ps, hold TNS -20.4 ps
   [INFO RSZ-0042] Inserted 46 tie TIEHIx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 32 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0034] Found 345 slew violations.
   [INFO RSZ-0039] Resized 60 instances.
   [INFO RSZ-0038] Inserted 351 buffers in 298 nets.
   eco: 2 clock pins above 65 ps given a leaf buffer
   (setup repair: 2 instances resized, worst slack -9.4 to +5.4 ps)
   [INFO RSZ-0046] Found 51 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 50 hold buffers.   (worst hold +3.0 ps)
   eco: 481 cells added, 62 resized, 0 moved, 1031 nets to route again

The tie-fanout repair is new in this stage: synthesis maps every constant to
one tie cell of each polarity, and repair_design leaves tie nets alone, so one
TIELOx1 had driven the context macro's 32 data pins at 814 ps. The 543 changed
instances are 0.56% of the 96,941 before the repair. Legalization moved only
the new and resized cells (largest move 17.5 um).

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
   * - Violations after it
     - 8,837
     - 3,309
     - stopped at half of the die
   * - Elapsed
     - 50.5 min
     - 45.8 min
     - 18.6 min
   * - M2 metal spacing after it
     - 2,719
     - 2,660
     - 
   * - M1 metal spacing after it
     - 318
     - 316
     - 

Iteration 2 stopped on DRT-1231 for two pins of nets that the repair had not
touched, ``scheduler.entry[17].data_reg[8]/SI`` and
``egress.trailer_data_reg[313]/D``, 2 h 07 min into the route (peak 42.0 GB).
The stage's retry for that stop matched a message the router does not print
("No access point for"), so it failed instead of removing the two nets' wires
and routing again. The match is now on the router's line, "Pin INST/PIN does
not have access point", and was checked against the two lines of this run.
The router's per-iteration reports were not asked for, so where the
violations lay is not known; the stage now writes them.

Where the persistent violations come from
-----------------------------------------

The M2 and M1 spacing counts hardly fell from iteration 0 to 1. To separate
what the repair caused from what the router does to any routed database, the
same router call was run on the unchanged routed database (no repair, same
layers and 12 threads, ``/var/cache`` trial folder, not part of the flow).
That database had ended its own route with no violation.

.. list-table::
   :header-rows: 1

   * - Router run on 9_route
     - Iteration 0
     - Violations after it
     - Of these
   * - Post-route repair (481 cells added, 62 resized)
     - 50.5 min
     - 8,837
     - M2 metal spacing 2,719, M1 318, 2,775 shorts on M2 to M7 and their vias
   * - Nothing changed
     - 47.4 min
     - 3,045
     - M2 metal spacing 2,652, M1 388, M3 5

So iteration 0 costs about 47 minutes on this database whatever the change,
and the M2 and M1 spacing violations that survived iteration 1 of the repair
are made by the router on reloading its own clean result, not by the repair.

The stored route guides were compared with the wires: of every tenth net
(9,454), 5,200 have wire segments outside their guides, mostly on a layer the
guide does not have. The detailed route was run without
``-save_guide_updates``, so the guides in the database are the global
router's. Guides covering every wire were added to a copy of the database
(297,118 guides on 65,740 nets, 34 s) and the router run on it again:

its progress matched the run without the added guides step for step (0
violations at 10% and 20% of the die, 1,241 at 30%, where that run also had
1,241), and it was stopped there. The guides are therefore not the cause, and
adding them is not in the flow. To see the violations themselves, the
unchanged database was routed for iteration 0 alone with the router's report
written:

the run took 42.1 min (peak 36.2 GB) and its report holds 3,045
violations, all of them metal spacing: 2,652 on M2 (2,236 of them between a
signal net and a supply rail), 388 on M1 and 5 on M3. 3,031 of the 3,045
involve a clock net. The clock nets are the 1,834 nets that carry the clock
tree's non-default rule (double spacing). The router ended its own route of
these nets clean, but when it reloads their wires it finds them too close to
the M2 rails and to cell pins.

This is the same class of violation as the persistent ones in the repair's
route. The router's tail in the detailed route of the pass
(runs/hold_cells_lead.rst) was also on clock nets with this rule. Both point
to the tree's non-default rule. A tree built with ``-apply_ndr none`` was
tried to global route only (setup -10.3 ps, hold -4.1 ps, 2% less routing
demand); the next pass is to route it, and to run the repair on that
database.

Not run: extraction and sign-off of a repaired database, fill, GDS.

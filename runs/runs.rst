Runs
====

Each row is a run that decided something. Slack is setup slack at SS in
``func`` with 5% OCV, 30 ps uncertainty, scan flops and clock gates, on ideal
clocks and placement parasitics. Hold, overflow and DRC need a clock tree and
routing, which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `First synthesis <first_synthesis.rst>`_
     - RTL before d441583
     - synthesis
     - -40
     - not read
     - not run
     - not run
     - not run
     - 11,160 (32 contexts)
   * - `First placement <first_placement.rst>`_, stock repair
     - RTL before d441583, flow scripts before b1de60b
     - global placement
     - -1,652
     - -483,279
     - not run
     - not run
     - not run
     - not read
   * - `Placement with fanout trees <first_placement.rst>`_
     - b1de60b
     - detailed placement, chains stitched
     - +52.9
     - 0
     - not run
     - not run
     - not run
     - 12,209 placed, 10,286 at floorplan
   * - `Power grid <power_grid.rst>`_
     - b1de60b
     - power grid, flow estimate
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

First synthesis and the choice of CONTEXTS
==========================================

The first flat synthesis of the whole RTL (``flow/synth.tcl``, Yosys with ABC
against the LVT and RVT Liberty at SS) gave these counts.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
     - Cell area (um2)
   * - 32 contexts, RTL before d441583
     - 81,255
     - 18,162
     - 11,160
   * - 32 contexts, d441583
     - 77,253
     - 17,023
     - not read
   * - 24 contexts, 8e95a10
     - 74,499
     - 16,351
     - 10,160

About 6,300 of the cells are buffers that ABC inserts and placement removes.
Placement then adds its own, so the 24-context netlist placed 80,538 cells
(b1de60b). The plan expected about 48,000 placed cells and 9,000 flops. The
extra flops are the ready queue (40 entries of 101 bits), the per-context
header registers and the pipeline registers of the I3 loop and the egress.
Each context costs about 340 cells, so no value of ``CONTEXTS`` in the accepted
range of 24 to 32 comes near 48,000. 24 comes nearest and is the design's
value. The ceiling in the specification's limits is 96,000 placed cells.

Timing of the unplaced 32-context netlist in OpenSTA, with the ``func``
constraints and ideal clocks, read -40 ps. The worst path was one inverter
driving the next-row link register of all 256 rows::

   49.9   49.9 v context_pipeline.link_next_reg[0]/QN (DFFHQNx1_ASAP7_75t_L)
  757.7  807.7 ^ _084387_/Y (INVx1_ASAP7_75t_L)
   0.0  807.7 ^ row_pool.row[0].next_reg[0]/D (DFFHQNx1_ASAP7_75t_L)
        -40.4   slack (VIOLATED)

Such nets are the placement flow's to buffer (see First placement). No
logic path of the synthesized netlist was longer than the budget.

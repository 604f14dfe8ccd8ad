Integration notes
=================

The CFT is delivered as a hard block for the column between a legacy link
layer on its west side and the new fabric's east neighbour across a channel.
The chip carries twelve of them, one per legacy link group. This chapter gives
what the chip needs to place, connect, clock and supply the block. Figures that
only layout can give are those of A0's final database, and each names its run.

Outline and supplies
--------------------

The block is a rectangle 1.3 times as tall as it is wide. With ``CONTEXTS`` = 24
the floorplan makes the die 167.616 x 217.890 um (36,522 um2) with the core
2.16 um inside each edge, which the LEF view gives as the block's size. The
final database of A0 (route of the flow of 6db79d8, post-route repair of
903c7dc) holds 94,024 placed cells and 18 macros, at 57.0% utilization of the
core. Signals inside the block use M1
to M7. M8 and M9 carry power, and the block's supply pins are its VDD and VSS
straps on M9.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Edge
     - Pins in order
     - Layers
   * - West, north to south
     - ``in_valid``, ``in_credit``, ``in_data[0]`` to ``in_data[511]``, from
       2 um below the top of the core down to the strip of south pins.
     - M4 and M6, alternating
   * - East, north to south
     - ``out_valid``, ``out_ready``, ``out_first``, ``out_data[0]`` to
       ``out_data[511]``, between the two rows of staging macros, 2 um clear
       of each.
     - M4 and M6, alternating
   * - South, west to east
     - ``reg_req``, ``reg_write``, ``reg_addr[0]`` to ``reg_addr[11]``,
       ``reg_wdata[0]`` to ``reg_wdata[31]``, ``reg_ack``, ``reg_rdata[0]``
       to ``reg_rdata[31]`` west of the middle, then ``rst_reg_n``,
       ``clk_reg``, ``clk_core`` and ``rst_core_n`` within 4 um of the
       middle, then ``scan_en``, ``scan_in[0]`` to ``scan_in[16]``,
       ``scan_out[0]`` to ``scan_out[16]`` east of it.
     - M5 and M7, alternating

Byte ``k`` of ``in_data`` and ``out_data`` is bits ``8k`` to ``8k+7``, so byte 0
is at the north end of both edges. Every pin's edge, order, layer and centre
are listed in the table below, which ``make pin-order`` writes from the final
database (``scripts/pin_order.tcl``). The table is generated and is not edited
by hand. The committed table was written from the routed database of the
latest pass (flow of 9355688); the pins are placed at the floorplan and no
later stage moves them. West and east pins are counted from the north, south pins from the
west.

.. csv-table:: Pin order, generated from the database by scripts/pin_order.tcl (make pin-order)
   :file: pin_order.csv
   :header-rows: 1
   :widths: 10 8 22 10 8 12 12

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Clock
     - Functional
     - Scan shift
     - Notes
   * - ``clk_core``
     - 941 ps
     - 10 ns
     - Enters at the middle of the south edge. Every ``in_`` and ``out_``
       port is timed to it.
   * - ``clk_reg``
     - 5 ns
     - 10 ns
     - Asynchronous to ``clk_core``. Times the ``reg_`` ports and scan
       chain 16.

The block's timing assumes a BUFx4 driving each clock pin. A0's post-route
repair puts a BUFx12f beside the ``clk_core`` pin, which before drove the
110 um root net to the tree's first buffer alone and read 94.6 ps at that
buffer at SS. So the chip's driver sees one buffer input at the pin, and every
clock-network pin of A0's final database reads at most 69.3 ps at SS, 66.3 ps
at TT and 65.8 ps at FF against the 75 ps that clock nets are held to
(``make clock-net-slew``, runs/clock_net_slew.rst). B0 keeps A0's tree.

``scan_en`` must be held low in functional operation. It is also the test
enable of every clock gate, so the macro contents are lost during shift.

The port figures below are measured from the mean arrival of the clock at the
block's registers. The chip's clock tree must deliver each clock to the block's
pin early by the block's insertion delay, which the Liberty view states. On the
final database of A0 (route of the flow of 6db79d8, post-route repair of
903c7dc; ``make clock-report`` on sign-off's extraction) the mean insertion
delay is:

.. list-table::
   :header-rows: 1

   * - Clock, sinks
     - SS
     - TT
     - FF
   * - ``clk_core``, 16,287 registers
     - 330.2 ps
     - 250.3 ps
     - 205.1 ps
   * - ``clk_core``, 1,026 port registers
     - 318.6 ps
     - 242.1 ps
     - 198.8 ps
   * - ``clk_reg``, 131 registers
     - 199.5 ps
     - 149.6 ps
     - 122.2 ps

Every port has a minimum delay of 0, so the chip may change
an input right at the clock edge.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Figure
     - Meaning
   * - ``in_valid``, ``in_data``
     - 380 ps
     - The link layer drives them within 380 ps of the edge.
   * - ``in_credit``
     - 380 ps
     - The link layer has 380 ps of the cycle after the pin.
   * - ``out_valid``, ``out_first``, ``out_data``
     - 470 ps
     - The east neighbour has 470 ps of the cycle after the pin.
   * - ``out_ready``
     - 470 ps
     - The east neighbour drives it within 470 ps of the edge.
   * - ``reg_`` inputs and outputs
     - 2.25 ns
     - The same figure in each direction, on ``clk_reg``.

Every port that switches is registered inside the block. ``out_ready`` feeds
only the skid buffer's valid flops, the clock-gate enables of its two data
registers and the flop of the sent-cell count, and ``in_valid`` feeds only the
port register's valid flop and clock-gate enable and the flop of the
received-cell count.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low, asynchronous at the pins and
synchronized inside by two flops each. Each must be held low for at least four
cycles of its own clock. The block's flops follow a reset pin two cycles late,
so its outputs change on the third rising edge after the pin falls.

After a core reset, the link layer's credit count must be cleared by the same
reset and start at zero, and the east neighbour must drop a cell that the
reset cut short. Software loads the map and then sets ``MAP_ENABLE``. The block
returns its credits only after its context sweep (``CONTEXTS`` cycles) and
once ``MAP_ENABLE`` is set. ``MAP_ENABLE`` gates only this first return, so
clearing it later does not stop the credits. The map keeps its contents
through a core reset and holds arbitrary values at power-up. A register reset
alone changes no core state.

Flow control and latency
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Use
   * - Input credits (``IN_CREDITS``)
     - 4
     - The link layer's credit count after reset, returned one per cycle.
   * - Contexts (``CONTEXTS``)
     - 24
     - Set from the first synthesis (24 to 32 allowed). A map entry that
       names context 24 or above is unmapped.
   * - Latency from ``in_data`` to beat 0 on ``out_data``
     - 13 cycles
     - Guaranteed, for the neighbours' buffers. It holds when the input
       buffer, the ready queue and the egress are idle. The ``latency``
       bench run measures 11 cycles.
   * - Free rows in ``STATUS`` when idle
     - 232
     - 256 - ``CONTEXTS``, with every segment sent.
   * - Sustained input rate
     - 1 cell per cycle
     - With ``out_ready`` high and no register access, flushes included,
       for a ``FLUSH_TIMEOUT`` of at least 50 times ``CONTEXTS``. The
       ``workload`` and ``adversarial`` bench runs at 24 contexts measure
       1.0000 accepted cells per cycle.

A credit returned in one cycle may be used in the next. The four beats of a new
cell leave in consecutive cycles while ``out_ready`` is high.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``. The requester
drives ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` from
``clk_reg`` and keeps them stable while ``reg_req`` is high. Each access crosses
into the core clock and back through two-flop synchronizers, and a map access
also waits for one lookup slot in the core. ``reg_ack`` rises at most 12
``clk_reg`` cycles after ``reg_req`` (Interface chapter, Register port). Every
bench run of ``make bench`` at the RTL of 829b775 saw at most 5 cycles; the
``registers`` run made 354 accesses. The register map is in the Interface
chapter (Register port).

Power
-----

Static IR drop inside the block is held within 3% per rail at SS (18.9 mV at
0.63 V), measured from the block's M9 straps. The drop of the chip's grid up to
those straps adds to it, so the chip's own budget must leave room for the
block's. On A0's final database (route of the flow of 6db79d8, post-route
repair of 903c7dc) sign-off measured 1.01% (6.4 mV) on VDD and 1.08% (6.8 mV)
on VSS.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Power
     - Status
   * - Each staging macro, clocks running in every cycle, with the 1.5 mW
       added in sign-off
     - 7.35 mW
     - Estimate, typical-only model
   * - Map macro, with the 1.0 mW added
     - 3.99 mW
     - Estimate, typical-only model
   * - Context macro, with the 0.5 mW added
     - 6.35 mW
     - Estimate, typical-only model
   * - All 18 macros
     - 127.9 mW
     - Estimate, upper bound
   * - Macros as sign-off reads them, sustained workload
     - 58.9 mW
     - Sign-off power run at SS, A0's final database
   * - Standard cells at the sustained workload: clock tree 11.1 mW,
       registers 10.1 mW, logic 16.9 mW
     - 38.1 mW
     - Sign-off power run at SS, A0's final database
   * - Block total, sustained workload
     - 96.9 mW
     - Sign-off power and IR run at SS, A0's final database (route of the flow
       of 6db79d8, post-route repair of 903c7dc)

Deliverables
------------

The block is handed over as two databases, A0 on the base rules and B0 after
the hold and transition ECO, each with GDS, LEF, Liberty, netlist, SPEF and SDC
views built by ``make``, together with the ECO script and its limits. The B0
ECO changes no pin, flop, macro or clock-tree cell, so the views differ only in
timing and in the cells that the ECO touched.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Files, in each database's ``views/`` folder
   * - Netlists
     - ``cft.v``, and ``cft_power.v`` with the supply connections
   * - Layout
     - ``cft.def``, and the LEF abstract ``cft.lef``
   * - Constraints
     - ``cft_func.sdc``, ``cft_shift.sdc``
   * - Timing models
     - ``cft_SS.lib``, ``cft_TT.lib``, ``cft_FF.lib``
   * - Parasitics
     - ``cft_SS.spef``, ``cft_TT.spef``, ``cft_FF.spef``

The three SPEF files are one extraction written three times. The ASAP7 kit has
one RC set, so the extraction of each corner uses the same rules, and the files
differ only in their ``*DATE`` line. Integration must not take them for corner
extractions. Timing the block at SS, TT and FF with them applies the same wire
parasitics at each corner. Each Liberty model is timed with its own corner's
cell libraries on that one extraction.

A0 and B0
---------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - A0
     - B0
   * - Hold uncertainty, every corner
     - 5 ps
     - 10 ps
   * - Signal transition limit
     - 100 ps
     - 75 ps (clock nets 75 ps in both)
   * - Constraints
     - ``constraints/cft_func.sdc``, ``cft_shift.sdc``
     - ``constraints/cft_b0_func.sdc``, ``cft_b0_shift.sdc``
   * - Pins, macros, flops and clock tree
     - as built
     - A0's, unchanged; registers keep their names
   * - Instances changed
     - none
     - 1,321 added, 7 resized, 0 moved (1.36% of A0's, 3% allowed)
   * - Databases and views (``make``)
     - ``build/cft/final.odb``, ``final.gds``, ``views/``
     - ``build/cft_b0/final.odb``, ``final.gds``, ``views/``
   * - Sign-off configuration
     - ``signoff/cft.toml``
     - ``signoff/cft_b0.toml``

The port budgets, clocks, resets, latency and credit count are the same in
both revisions. B0's views differ from A0's in the timing arcs and in the cells
that the ECO touched.

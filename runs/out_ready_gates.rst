Output clock gates in slices
============================

At global route, both the first pass and the later flow missed setup on one
path: ``out_ready`` into the enable of the skid register's clock gate. The
gate fed all 513 flops of the register, so the tree put it about 200 ps ahead
of them, while the port's 470 ps budget counts from the mean arrival at the
flops. The first pass's report at SS::

                         505.2  505.2   clock network delay (propagated)
                         470.0  975.2 v input external delay
                               1146.7   data arrival time
                         286.9 1227.9   clock network delay (propagated)
                               1197.9 ^ egress.skid_gate.gate/CLK (ICGx1_ASAP7_75t_R)
                                -14.8   slack (VIOLATED)

The later flow, with the gates sized, read -26.2 ps on the same path, with the
gate's clock at 222.7 ps against a mean of 419 ps. The fix is in the RTL, with
this report as its reason: the skid and output registers of ``cft_egress`` are
each gated in eight slices of 64 bits, so each gate feeds a subtree of 64
flops. The bench, coverage, mutants and the four-state simulation passed on
the change (``signoff run --only design,bench,coverage,mutants,goals`` and
``make reset-x``), and the flow of 556e01d was run on it (fc47975) from synthesis to global
route.

.. list-table::
   :header-rows: 1

   * - Global route, flow of 556e01d
     - Setup at SS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Hold buffers, tree and route
     - Wire (um)
   * - One gate per register (9d513f1 RTL)
     - -26.2
     - -26.2
     - -23.8
     - 4,531 and 1,575
     - 984,165
   * - Eight gates per register
     - +15.2
     - 0
     - -10.2
     - 4,247 and 1,120
     - 996,339

The worst setup path is now ``out_ready`` into the enable of the gate of
slice 6 of the output register, at +15.2 ps. Hold still loses ground in the
last legalization and incremental route after its repair reached +5.0 ps; the
worst is a shift path between two input-buffer flops, -10.2 ps. Global
routing had no overflow in either run.

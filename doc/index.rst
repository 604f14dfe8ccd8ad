CFT cell format translator
==========================

The CFT translates the cells of one legacy fabric link group into the cells of
the next-generation fabric, so that the new fabric runs with installed line
cards. It takes one 64-byte legacy cell per cycle on its west edge and sends
256-byte cells as four 64-byte beats on its east edge. It is one flat ASAP7
block with a core clock of 1.0625 GHz and a register port on its own clock.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
   protocol_models

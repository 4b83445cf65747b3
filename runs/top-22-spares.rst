Top 22: spare cells in the base
===============================

Release 1.2 puts 23 spare groups of 14 cells into the top
(``doc/top.rst``, Spare cells): 14 over every cell, 4 over the register
block, 1 each over the dispatcher and the drain chain, 2 over the bank
switches, all with their flops on ``clk_core``, and 1 beside the register
port with its flops on ``clk_reg``. The top was built with ``make LEVEL=top
final-handoff routed-timing eco eco-views eco-routed-timing`` at 4 threads
on the 1.2 tile's views, after the fit of the groups was rewritten
(``runs/tile-15-spares.rst``). The flow is that of commit ``2ce835c``.

.. code-block:: text

   spares: 23 groups, 322 cells
   scan: chain 8 holds 66 top flops
   spares: 23 groups, 322 cells, 0 used, farthest logic cell 109.1 um from a group
   nearest_group_mean_um 25.2

The farthest cell is an SRAM clock gate at the pin edge of bank column 3.
The clock tree's buffers are left out of that figure; with them, the
farthest was the root buffer of ``clk_core`` at 117.4 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Placed cells, spares apart
     - 31,718
     - 31,812
   * - Spare cells
     - 0
     - 322
   * - Hold buffers
     - 2,156
     - 2,407
   * - Clock tree buffers
     - 337
     - 438
   * - Flow's setup at SS after routing
     -
     - +56.1 ps
   * - Flow's setup at SS after recovery
     -
     - +48.8 ps
   * - Flow's hold at FF after recovery
     -
     - +10.5 ps
   * - RVT and SLVT shares after recovery
     - 93.3% and 2.3%
     - 91.2% and 2.9%

Placement round the held groups moved the logic enough that the trees and
hold repair took more cells than in 1.1. Sign-off figures are in
``runs/top-24-signoff.rst``.

Top 19: power recovery of the top's own cells
=============================================

The recovered top of release 1.0 gave 272.2 mW at the workload, of which
the top's own cells took 11.28 mW: clock 5.75, sequential 3.08 and
combinational 2.45 mW. By the names of the cells (sign-off's power of each
instance, summed by class), the clock tree's buffers took 4.59 mW, the
flops 3.08, the logic 2.07 and the clock gates 1.16 mW. Of the tree's
buffers, the 398 of the register tree took 3.69 mW and the 57 of the SRAM
branches 0.90 mW. Each run below rebuilt the top from the clock tree on
(or from synthesis, where that changed) on the tile of
``runs/tile-14-recovery.rst``, at 4 threads. Power comes from ``signoff
run signoff/gridder.toml --only power`` before the leakage recovery.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Synthesized
     - Placed
     - Tree buffers
     - Clock gates
     - Hold buffers
     - Setup / hold FF (flow)
   * - 1.0
     - as released
     - 26,235
     - 30,972
     - 456
     - 868
     - 1,373
     - +45.6 / +10.7
   * - A
     - the tile's tree (70 ps, 4x and 8x), gates of up to 32 registers,
       synthesis at high effort, hold buffer cells, 8x SRAM branches
     - 25,762
     - 33,373
     -
     - 338
     -
     - +16.4 / +12.3
   * - A1
     - A with 1.0's tree (50 ps, with 12x)
     - 25,762
     - 32,520
     - 901
     - 338
     - 3,405
     - +38.7 / +9.4
   * - A2
     - A1 with 1.0's gate groups
     - 26,003
     - 31,627
     - 326
     - 868
     - 2,143
     - +46.7 / +10.3
   * - C
     - A2, placement keeps no buffers
     - 26,003
     - 30,483
     - 369
     - 868
     - 2,255
     - +19.2 / +10.5
   * - B
     - A2 with 1.0's 12x SRAM branches (released)
     - 26,003
     - 31,359
     -
     - 868
     -
     - +17.0 / +10.4

Findings
--------

The tile's tree does not suit the top. Built to 70 ps with 4x and 8x
buffers over the 557 um die, the tree's latency at SS grew to 324 to
581 ps, and the port flops came 80 ps before the mean arrival from which
the port budgets count (sign-off's bar is 44 ps). The top keeps 50 ps and
12x buffers.

Nor do the tile's gate groups. The top's registers of one enable lie far
apart (the drain chain, the bank switches, the register block), and with up
to 32 registers behind a gate the tree grew to 901 buffers, with 3,405 hold
buffers, where 1.0 had 456 and 1,373. The top keeps the groups that the
gate's drive gives.

With 8x buffers the SRAM branches took 65 buffers and 0.874 mW against
1.0's 57 and 0.896 mW, and the branches of slot 4 came 62 ps later than
their target. They keep 12x buffers.

Run A2 gave 11.04 mW for the top's own cells before the leakage recovery:
tree buffers 4.23 mW (326 buffers, of which the register tree 3.35), flops
3.09, logic 2.08 and clock gates 1.23 mW. Run C was not measured for power;
its setup of +19.2 ps leaves the recovery little room.

The largest load that no setting reaches is the clock pins of the 1,744
ungated flops, 1,182 of them in the register block's 32 event counters,
which add every cycle and so have no enable for synthesis to gate.
Synthesis with a weight on power (``-power 1``, no activity read) left
those counters ungated: 1,742 flops stayed on the tree. Gating the upper
bits of the counters on the carry would take a change of the RTL, which is
frozen, so it was not made.

In run B the SRAM branches of slot 4 reached their pins 34 and 43 ps after
their targets, where 1.0's were within 9 ps, since the branch builder found
no net of the new tree early enough. The writes into those banks keep their
hold through the hold stage, and flat timing reads 47.4 ps of hold into the
SRAMs at FF.

Runs A to C and B sat on a die that the floorplan sized from the tile's
smaller outline (550.75 x 254.34 um), and the pin placer moved 136 of the
top's 308 pins. The released top keeps 1.0's die, since the tile keeps its
outline, and 1.0's pins on the west and north edges, which
``flow/common/pins_from_lef.py`` wrote from 1.0's LEF into
``flow/top/edge_pins.tcl``; the drain pins on the notch were placed by rule
and never moved. Its figures are those of ``make signoff``.

The goal for the top's own cells, at most 10.15 mW, is not met by these
runs; the released figure is that of ``make signoff``
(``runs/top-20-signoff.rst``).

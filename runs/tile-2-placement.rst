Tile run 2: first flow to detailed placement
============================================

The tile RTL at its default ``LANES = 2`` went through synthesis, floorplan,
power grid, scan swap, global placement with the chains stitched, and
detailed placement with setup repair, in both modes at the slow corner. Clocks
are ideal until the tree is built, so hold is not yet repaired.

The floorplan sizes the core from the netlist's cell area with every flop
counted at its scan twin (2,471.9 um2), so the scan netlist fills exactly 58%
of it. The die comes out at 47.790 x 95.580 um on the placement grid with an
even number of rows. Taps, buffers and repair bring the placed utilization to
60.3%.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - Utilization
     - Setup slack func (ps)
     - Hold slack (ps)
     - SLVT
   * - synthesis
     - 14,662
     - 2,258.9
     -
     - +2 (estimate)
     -
     - 20.1%
   * - scan swap
     - 14,661
     - 2,471.9
     - 58.6%
     - +33.6
     - -6.1
     - 20.1%
   * - global placement
     - 15,420
     - 2,543.9
     - 60.3%
     - +52.2
     - -9.8
     - 15.1%
   * - detailed placement
     - 15,438
     - 2,546.2
     - 60.3%
     - +39.6
     - -9.9
     - 15.0%

The shift mode has 4,822.8 ps of setup slack. The worst setup path runs
from ``u_weights.fraction[7]`` to
``u_weights.g_unit[0].u_horner.product_high[31]``, the 32 x 6-bit product of
a Horner unit, through 19 cells (arrival 780.0 ps, setup 42.5 ps, slack
+39.6 ps). The next paths are the lanes' 16 x 16-bit cell products
(``weight_u`` to ``re_low``), at +50.8 ps. No path needs a change of the RTL.

The worst hold slacks, -9.9 to -6.4 ps, are the four ``scan_in`` ports into
the first flop of each chain, whose input delay is 0 ps, under an ideal
clock. Four chains of 730 and 731 flops hold all 2,922 scan flops, and
``scan_en`` reaches its 3,320 enable pins through 160 repeaters in 8 levels.
Global placement ended at an overflow of 0.098. The netlists of synthesis,
global placement and detailed placement are each equivalent to the RTL with
``scan_en`` held at 0. Routing, the clock tree and hold repair were not run.

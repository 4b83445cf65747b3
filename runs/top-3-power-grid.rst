Top run 3: power grid against the static drop share
====================================================

The top's share of the static drop limit is 1.5%. The grid was judged after
placement with ``flow/top/ir.tcl``, which loads each grid SRAM with 1.2 mW
plus 3.03 mW for its two clock pins at half activity (1.345 pJ an edge at
1.125 GHz), each staging SRAM with 0.9 mW plus 1.51 mW, each tile with an
estimated 15 mW, and the top's cells at the tool's default activity, 261 to
263 mW in all. The supply is the slow corner's 0.63 V. The feeds are 16 um
pads on the M9 straps, which stand for the chip's connection points.

The first grid had M5 straps of 0.12 um every 5.4 um over the cell rows,
M8 and M9 straps of 1.6 um every 10.8 um, and M5 straps of 0.12 um every
1.68 um across the SRAMs' M4 pins, with the pads 40 um apart and VDD and VSS
alternating. It dropped 2.17% on VDD and 3.15% on VSS. The worst drops sat
at the SRAM supply pins (13.6 mV and 19.8 mV), then the cells (8.9 and
12.5 mV) and the tiles (6.2 and 7.9 mV), so both the mesh and the SRAMs'
own straps were too thin.

The straps were widened to the widest that the layers allow at a useful
pitch: M5 0.216 um over the rows, 0.312 um across the SRAMs, M8 and M9 2.0 um
(the layers' maximum) every 8.64 um. Each rail then got a pad in every 40 um
square. With the VSS pads 20 um off the VDD pads, half of them fell on the
die's west and south edges of the smaller die that the placed tile gave, so
the two rails were set a quarter pitch in from the edges on either side.

.. list-table::
   :header-rows: 1

   * - Grid
     - Pads
     - Die
     - VDD drop
     - VSS drop
   * - M8, M9 1.6 um / 10.8 um
     - alternating, 40 um
     - 421.7 x 291.1 um
     - 13.6 mV, 2.17%
     - 19.8 mV, 3.15%
   * - M8, M9 2.0 um / 8.64 um
     - both rails each 40 um, VSS 20 um off
     - 421.7 x 291.1 um
     - 4.1 mV, 0.65%
     - 7.7 mV, 1.22%
   * - same
     - same
     - 375.5 x 291.1 um
     - 7.7 mV, 1.22%
     - 15.7 mV, 2.50%
   * - same
     - quarter pitch in from the edges
     - 375.5 x 291.1 um
     - 3.1 mV, 0.49%
     - 4.6 mV, 0.73%
   * - same, rows 10 um apart
     - same
     - 375.5 x 293.0 um
     - 3.4 mV, 0.55%
     - 4.9 mV, 0.78%

The first two rows rest on the earlier stand-in tile of 57 x 114 um, the rest
on the placed tile's abstract. Every figure rests on an estimated tile
power and typical-only SRAM views, and on feed points that chip integration
has not yet confirmed. Sign-off's own drop check, with its workload's
activity and its resistances, was not run.

The grid carries the kit's known fixes: vias between M5 and M8, M6 and M7
and M7 and M8 are cut at a 0.08 um pitch and between M8 and M9 at 0.114 um,
and M8 and M9 get a resistance by ``set_layer_rc`` before the analysis. The
via spacing itself is unchecked until DRC runs on a GDS.

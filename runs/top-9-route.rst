Top run 9: global and detailed route, fill and hand-off
=======================================================

The top was taken from the clock tree of run 8 to its final database with
``make LEVEL=top build/top/final/gridder.odb`` and its hand-off views with
``make LEVEL=top handoff``, on the routed tile's views. Cells counted are the
logic cells: no fill, taps or macros.

The first detailed route ended with 268 violations after five rounds, all on
M5 at the 134 drain pins: each pin's lower end touched the notch's routing
obstruction (a short and an end-of-line spacing each).

.. code-block:: text

   violation type: Lef58SpacingEndOfLine
        srcs: net:drain_tlast obstruction:
        bbox = (337.9280, 116.3700) - (338.0320, 116.3700) on Layer M5

The pins stand on the notch's top edge as the plan asks, so the routing
obstructions now stop ``NOTCH_PIN_CLEARANCE`` (0.144 um) below the edge. The
placement blockage keeps the whole notch, and the abstract takes the notch
from it. The next route ended with no violation in 1 min 47 s on 4 threads.
Sign-off's electrical check then found 27 ports that met logic with no
buffer between (``drain_tready``, ``reg_ack``, ``reg_rdata``), so the detail
stage puts a ``BUFx2`` on every port first; the figures below are of that
layout. A net name that repeated its tie cell's name also stopped sign-off's
own netlist reader, and each bank's tie net is now ``*_mask_high``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, func SS
     - Hold, func SS
     - Hold, func FF
     - Setup, shift SS
     - Cells
     - Cell area
     - Overflow or violations
   * - 7_detail
     - +88.5 ps
     - (ideal clocks)
     -
     - +404.6 ps
     - 37,352
     - 5,447 um2
     -
   * - 8_cts
     - +33.6 ps
     - +27.2 ps
     - +10.1 ps
     - +411.9 ps
     - 38,443
     - 5,809 um2
     -
   * - 9_groute
     - +81.4 ps
     - +27.2 ps
     - +10.6 ps
     - +412.5 ps
     - 39,733
     - 5,941 um2
     - 96 tracks on 63 edges
   * - 10_route
     - +87.3 ps
     - +27.5 ps
     - +8.2 ps
     - +427.2 ps
     - 39,733
     - 5,941 um2
     - 0 violations
   * - 11_finish
     - +87.3 ps
     - +27.5 ps
     - +8.2 ps
     - +427.2 ps
     - 39,733
     - 5,941 um2
     - 0 violations

The figures are the flow's own, on extracted parasitics from the routed
stage on, with both modes at both corners in one session. Utilization is
56.4% of the core with macros and taps. The threshold mix of the top's
cells is 90.1% RVT, 5.4% LVT and 4.5% SLVT. The fill took 1,092,910 cells.
Clock pins see at most 72.0 ps of slew at the slow corner.

Hand-off
--------

``build/top/handoff`` holds the stream, the abstract, the timing views of
the three corners, both modes' constraints and the picture. The stream
takes the tile's own layout from ``build/tile/final/gridder_tile.gds`` into
the eight instances, with the 212 kit cells that the tile's stream holds
again replaced by the kit's own; the SRAMs stay empty cells.

.. code-block:: text

   gds: gridder_tile taken from build/tile/final/gridder_tile.gds, 212 copies of the kit's cells replaced
   abstract: notch on 16 layers

The abstract blocks each layer as the block's L in two rectangles and the
notch as a third of its own. Its timing views are written one corner a
session, from the functional constraints without their driving cells.

Not checked
-----------

Equivalence of the final netlist with the RTL and a shift simulation of
the chains were not run. The top's static drop was estimated by the flow
at 1.37% on VDD and 1.23% on VSS (placed design, estimated power); sign-off's
own figure is in run 10.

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
own netlist reader, and each bank's tie net is now ``*_mask_high``. The
grid's via stacks were capped at seven rows of cuts at a 0.09 um pitch
after sign-off's DRC (run 11); the figures below are of that last layout,
whose global route happened to leave only 2 tracks over.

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
     - +80.2 ps
     - (ideal clocks)
     -
     - +421.8 ps
     - 36,854
     - 5,430 um2
     -
   * - 8_cts
     - +37.2 ps
     - +24.2 ps
     - +10.0 ps
     - +425.3 ps
     - 37,912
     - 5,636 um2
     -
   * - 9_groute
     - +86.2 ps
     - +16.1 ps
     - +10.2 ps
     - +399.8 ps
     - 38,997
     - 5,757 um2
     - 2 tracks on 7 edges
   * - 10_route
     - +91.1 ps
     - +7.8 ps
     - +3.7 ps
     - +390.5 ps
     - 38,997
     - 5,757 um2
     - 0 violations
   * - 11_finish
     - +91.1 ps
     - +7.8 ps
     - +3.7 ps
     - +390.5 ps
     - 38,997
     - 5,757 um2
     - 0 violations

The figures are the flow's own, on extracted parasitics from the routed
stage on, with both modes at both corners in one session. Utilization is
56.4% of the core with macros and taps. The threshold mix of the top's
cells is 88.8% RVT, 6.0% LVT and 5.2% SLVT. The fill took 1,099,178 cells.
Clock pins see at most 66.3 ps of slew at the slow corner, and the SRAM
clock pins stand -10.3 to +14.4 ps from their targets. The tightest hold
path, 7.8 ps at SS and 3.7 ps at FF, runs between two registers of
``u_reg_core``.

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

A shift simulation of the chains was not run; sign-off's equivalence
checks stand in for the netlist (run 11). The flow's estimate of the static
drop on the final database is 1.51% on VDD and 1.35% on VSS at the
estimated power, VDD 0.01 points over the top's 1.5% share; sign-off's own
figure is not measured (run 11).

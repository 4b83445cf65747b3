Top run 7: congestion between and across the bank columns
=========================================================

Run 5 ended placement with a global-route overflow of 114 in 111 gcells,
buffer nets on both sides of tiles where no horizontal layer crosses, and
M6 over the first bank column of tiles 0 and 4. This run found the cause of
the buffers, then took the top with its scan chains through global routing
and changed the floorplan, the grid over the SRAMs and the routing capacity
until the route closed.

The buffers
-----------

Of run 5's 11,497 buffered nets, 1,983 were ``bank_wr_data`` nets of 10 to
20 um. The placed tile's view drove each bank output from the port flop
itself, through the tile's own wire: 4.14 fF of output capacitance, 91 to
312 ps from the clock and up to 573 ps of slew at 46 fF. The shift mode's
false -4 ns (run 6) also drove the timing-driven placement, whose repair
added 28% of the cell area. The routed tile has a buffer at each port, and
its view gives 1.18 to 1.37 fF and 23 ps of slew at 2.9 fF.

.. code-block:: text

   OUT bank_wr_data pins 256 repeaters 0
   IN bank_rd_data pins 256 repeaters 0

So no bank net of tile 0 has a buffer now, and the same holds for the other
tiles. The cells at detailed placement fell from 42,974 to 37,174.

Congestion with the chains
--------------------------

With the nine chains and the ``scan_en`` tree, the detailed placement's
own check route (no capacity cut) overflowed by 1,148 in 958 gcells: 706
on gcells with no capacity at all, where nets crossed tiles, and the rest in
the channel between the rows by tile 0 and over the first bank columns. The
tile crossings were scan hops between slots and two gated clock nets of the
drain chain's stage 5, whose 128 flops placement had split over both sides of
tile 3. The chains now go by slot with its bank columns (run 6). A gate that
drives one SRAM input alone is moved in front of that SRAM's pin edge where
placement left it behind the column.

The real global route, with ASAP7's capacity cut of 0.25 on every layer,
overflowed by 31,606. The 6 um channels of the plan were widened to 9 um,
between a tile and its first column, between the columns and between slots.
The rows stay 10.88 um apart: the next legal row pitch is 13.04 um, over the
12 um limit.

.. list-table::
   :header-rows: 1

   * - Channels
     - SRAM M5 pitch
     - Capacity cut
     - Density
     - Repair at routes
     - Overflow, first route
     - Overflow, last route
     - Cells
   * - 6 um
     - 1.68 um
     - 0.25
     - 0.55
     - yes
     - 31,606
     - not run
     -
   * - 9 um
     - 1.68 um
     - 0.25
     - 0.55
     - yes
     - 3,850
     - 5,244
     - 55,822
   * - 9 um
     - 3.36 um
     - 0.25, M6 and M7 0.1
     - 0.55
     - yes
     - 198
     - 272
     - 51,558
   * - 9 um
     - 3.36 um
     - 0.25, M6 and M7 0.1
     - 0.45
     - no
     - 
     - 90
     - 41,656
   * - 9 um
     - 3.36 um
     - M2 0.2, M3 to M5 0.15, M6 and M7 0.1
     - 0.55
     - no
     - 11
     - 19
     - 40,764
   * - 9 um
     - 6.72 um
     - M2 0.2, M3 to M5 0.15, M6 and M7 0.1
     - 0.55
     - no
     - 9
     - 10
     - 39,980

Placement sees the same capacity cut as the global route, so it spreads the
cells where the route will need room. Repair of slew and load on the routes
was left out: it buffered the nets into and over the tiles for sharper
edges than the tile's view asks (5,707 such nets, 11,701 buffers), which
added 74 to the overflow and 11,000 cells. Slew and load are repaired on the
placement behind the tree, and sign-off's electrical check judges the
routed block. A trial that held the nets into the tiles during that repair
left 10,996 buffers and more overflow. Rows 13.04 um apart gave an overflow
of 32, and are not allowed.

What is left
------------

The SRAM strap pitch of 6.72 um raised the static drop to 1.85% on VDD and
2.20% on VSS at the estimated power, over the top's 1.5% share, against
1.07% and 0.93% at 1.68 um and 1.37% and 1.23% at 3.36 um (power stage,
estimated power). At 1.68 um the same flow overflowed by 970. The grid
stays at 3.36 um, where the last routes of the final floorplan leave 44
to 96 tracks over on 39 to 63 gcell edges. Most of them (76 of 96 in the
last) lie in one spot of the channel between the rows, under tile 1's
lower left corner, and the rest in front of SRAM pin edges, with no edge
short of tracks (GRT-9038).

.. code-block:: text

   Overflow: 14 tracks on 14 gcell edges, 0 edges short of tracks.

Further passes of the global route (200 in place of 50) and smaller
capacity cuts on M6 left the same overflow, which stands on edges whose
capacity the grid's vias fix. The detailed route starts from such a route
within ``ROUTE_OVERFLOW_LIMIT`` (128) and ended without violations (run 9).
The rule of starting only from a route without overflow is not met.

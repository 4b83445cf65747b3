Top run 5: the floorplan at four lanes
======================================

With ``LANES`` set to 4, each tile owns eight ``fakeregfile_64x64`` banks
(8.36 x 28.0 um), 64 in all, and 570 bank pins on its east edge. The floorplan
script now groups a tile's banks into lanes by the tile pins that drive
them and gives each copy its own column: the first column across the 6 um
bank channel from the tile, the second across a second 6 um channel behind
it, each holding one bank of every lane at the height of that lane's pins.
The run used ``make LEVEL=top place`` on the synthesized RTL, with a stand-in
tile of 57.02 x 114.21 um carrying the specification's four-lane interface,
because the placed tile's abstract still had two lanes.

Three things had to change on the way.

- Mirrored about x, a ``fakeregfile_64x64`` can have its pins on the M4
  tracks or its origin on a row, never both, so the banks stay upright in
  the south row too. The south slots mirror the tile and the lane order,
  not the banks.
- The north row was first placed at a fixed height. Snapping left the rows
  8.72 um apart, and global routing then overflowed by 98 tracks in 94
  gcells of the channel between the rows. The south row is now placed
  first and the north row stands the row gap (9.5 um) above its highest
  macro, which measured 10.88 um and routed without overflow.
- Rows whose rail lay on the notch's top edge left tap cells cut off from
  VSS, and the grid generator stopped (PDN-0179). Rows above the notch are
  now cut back by the row halo, as beside a macro.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Size
     - Derivation
     - Value
   * - Slot width
     - tile 57.02 + 2 x (channel 6.0 + bank 8.36)
     - 85.74 um
   * - Slot height
     - tile 114.21 (the column is 3 x 28.08 + 28.0 = 112.24)
     - 114.21 um
   * - West block
     - margin 2.0 + staging SRAM 16.72 + logic strip 27.48 (0.4 of 3,923 um2 at 50% over 114.21 um)
     - 46.20 um
   * - Die
     - west block + 5 slots + 4 slot channels of 6.0 + margin, by 2 slots + row gap + margins
     - 500.96 x 246.24 um
   * - Notch
     - 40% by 45%, on the site and row grid
     - 200.39 x 110.70 um
   * - Drain strip
     - north row bottom (129.60) less notch top
     - 18.90 um

The south row ends at 271.56 um, 29 um short of the notch.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack, func
     - Cells
     - Cell area
     - Overflow
   * - 5_global
     - +43.6 ps
     - 27,996
     - 4,070 um2
     -
   * - 6_detail
     - +122.0 ps
     - 33,118
     - 4,307 um2
     - 0

Of the cells at 6_detail, 4,098 are tie-high cells, one for each write mask
pin of the 64 banks, and 774 are tie-low cells. Hold reads -10.1 ps with
ideal clocks, before any tree. The worst paths:

.. list-table::
   :header-rows: 1

   * - Slack
     - Start
     - End
     - dx, dy
     - What it does
   * - +122.0 ps
     - ``u_dispatcher.buffer``
     - ``u_dispatcher.last_grant[0]``
     - 15, 6 um
     - buffer select through the round-robin grant, local logic depth
   * - +137.8 ps
     - ``drain_tready``
     - ``u_output_fifo.array_count[3]``
     - 77, 7 um
     - ready port to the FIFO count along the drain strip
   * - +152.2 ps
     - ``u_reg_core.counter[2][2][0]``
     - ``u_reg_core.counter[2][2][31]``
     - 64, 1 um
     - 32-bit status counter increment, spread along the channel
   * - +153.1 ps
     - ``u_reg_core.sat_q[28]``
     - ``u_reg_core.counter[7][3][31]``
     - 107, 3 um
     - saturation count of tile 7 into its counter

By interface: 288 ps into the banks, 272 ps out of them, 274 ps into the
tiles' bank pins, 237 ps to the output ports, 206 ps through the drain chain,
306 ps on the dispatch bus, 288 ps on the command bus and 393 ps on the
configuration bus.

Power grid
----------

The block draws an estimated 396 mW, of which the 64 banks take 271 mW.
On the grid of run 3 the drop was 1.85% on VDD and 1.21% on VSS. A denser
mesh (M8 and M9 2.0 um every 6.48 um) and wider bank straps (M5 0.504 um)
brought it to 0.91% and 0.85%, with each rail's 16 um pads spread evenly at
about 40 um.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - M8, M9 every 8.64 um, bank M5 0.312 um
     - 1.85%
     - 1.21%
   * - M8, M9 every 6.48 um
     - 0.97%
     - 0.90%
   * - M8, M9 every 6.48 um, bank M5 0.504 um
     - 0.91%
     - 0.85%

The figures in the table before the last row were taken on the power stage
with the cells not yet placed.

With the placed tile
--------------------

The tile's placed four-lane abstract (59.99 x 119.88 um) and its slow view
then came from the tile flow, and the run was repeated on copies of them.
The die grew to 514.46 x 257.58 um (notch 205.79 x 115.83 um, rows 10.88 um
apart, drain strip 18.09 um), and the check passed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack, func
     - Cells
     - Cell area
     - Overflow
   * - 5_global
     - -36.3 ps
     - 37,079
     - 4,967 um2
     -
   * - 6_detail
     - +44.7 ps
     - 42,974
     - 5,270 um2
     - 114 in 111 gcells

The tile's view gives each bank output 4.1 fF of its own and up to 573 ps of
slew at its load limit, so timing-driven placement buffered 1,983 of the
2,048 ``bank_wr_data`` nets and 11,497 nets in all. Placement without the
timing drive came to 39,444 cells after repair, so the buffers are the
price of the view, not of the drive. The worst paths at 6_detail:

.. list-table::
   :header-rows: 1

   * - Slack
     - Start
     - End
     - dx, dy
     - What it does
   * - +44.7 ps
     - ``u_reg_core.sat_q[28]``
     - ``u_reg_core.counter[7][3][31]``
     - 38, 112 um
     - tile 7's saturation count into its 32-bit counter, the counter's bits spread over both rows
   * - +44.9 ps
     - ``u_reg_core.counter[6][2][0]``
     - ``u_reg_core.counter[6][2][31]``
     - 18, 105 um
     - 32-bit increment of tile 6's drop counter, same spread
   * - +49.4 ps
     - ``u_dispatcher.buffer``
     - ``u_dispatcher.last_grant[1]``
     - 12, 5 um
     - buffer select through the round-robin grant
   * - +60.8 ps
     - ``u_output_fifo.read_pointer[0]``
     - ``u_output_fifo.out_data[121]``
     - 125, 7 um
     - FIFO read select across the drain strip
   * - +70.1 ps
     - ``drain_tready``
     - ``u_drain_unit.space[4]``
     - 10, 8 um
     - ready port into the drain unit's space count

The remaining overflow is horizontal. Most of it (capacity 0) is nets of
repair buffers placed on both sides of a tile, which no horizontal layer
crosses. The rest lies over the first bank column of tile 4 and tile 0,
where the wires to the second column share M6 with the grid (capacity 9,
usage 11). The static drop was 0.93% on VDD and 0.97% on VSS at the same
estimated 396 mW.

Checks
------

``flow/top/check_floorplan.tcl`` passed: bank channels 6.00 and 6.05 um,
slot channels 5.79 to 6.22 um, rows 10.88 um apart. On a copy spoiled by the four edits of run 1 it
reported 12 faults, among them ``u_tile1 has 4 grid banks between it and the
next tile, not 8`` and ``slot channel at u_tile1 u_tile2 is 12.15 um``.

Detailed routing, the clock tree, the tile's own views and sign-off were not
run. The figures rest on the stand-in tile and the typical-only SRAM views
and are estimates.

Top run 1: floorplan, macro and pin placement, grid and placement
=================================================================

This run was made at ``LANES = 2``, with four ``fakeregfile_128x64`` banks
for each tile. Run 5 redoes the floorplan for ``LANES = 4``.

The top was taken from the synthesized RTL netlist through floorplan, pins,
power grid, global placement and detailed placement with
``make LEVEL=top place``. The tile was the placed tile's abstract
(47.79 x 95.58 um) with a stand-in timing view of the tile interface
(outputs 85 ps after ``clk_core``, inputs 30 ps setup, clock insertion taken
as balanced), so every figure that crosses a tile pin is an estimate. The
SRAM views are the kit's typical-only ones. Synthesis was run with
``DFFASRHQNx1`` allowed, because ``u_reset_core_reg`` uses an asynchronous
clear that the scan-twin rule bars.

Floorplan
---------

The script derives the outline from the LEF sizes and the measured cell area.
A slot is the tile, the 6 um bank channel and a column of four grid SRAMs.
The SRAMs step by 34.56 um, not 33.6, because only every eighth row puts
both their origin on a row and their M4 pins on tracks. The bank column
(137.28 um) is taller than the tile, so it sets the slot height.

.. list-table::
   :header-rows: 1

   * - Size
     - Derivation
     - Value
   * - Slot width
     - tile 47.79 + bank channel 6.0 + SRAM 8.36
     - 62.15 um
   * - Slot height
     - 3 x 34.56 + 33.6
     - 137.28 um
   * - West block
     - margin 2.0 + staging SRAM 16.72 + logic strip 20.0
     - 38.72 um
   * - Width
     - west block + 5 slots + 4 slot channels of 6.0 + margin
     - 375.52 um
   * - Height
     - 2 margins + 2 slots + row gap 10.0 + 2 snapping allowances of 2.16
     - 292.95 um
   * - Notch
     - 40% of the width by 45% of the height, on the site and row grid
     - 150.23 x 131.76 um
   * - Drain strip
     - north row bottom less notch top
     - 17.52 um

The south row (tiles 5 to 7, mirrored about x) ends at 200.9 um, 24 um short
of the notch. The west logic strip is at its 20 um floor, since 0.4 of the
3,401 um2 of cells at 50% density over the slot height needs only 19.8 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack, func
     - Cells
     - Cell area
     - Global-route overflow
   * - 5_global
     - +56.0 ps
     - 23,610
     - 3,526 um2
     -
   * - 6_detail
     - +130.4 ps
     - 23,559
     - 3,529 um2
     - 0

Hold reads -18.0 ps before the clock tree, with ideal clocks, and is not a
figure of this stage. The slack in ``shift`` reads -3,896 ps, which is a
constraint fault and not a path (see below).

Worst setup paths in ``func`` at 6_detail, with the distance between the two
ends:

.. list-table::
   :header-rows: 1

   * - Slack
     - Start
     - End
     - dx, dy
     - What it does
   * - +130.4 ps
     - ``u_dispatcher.buffer``
     - enables of two inferred clock gates
     - 1, 7 um
     - buffer select decoded into clock-gate enables, local logic depth
   * - +140.8 ps
     - ``u_output_fifo.array_count[1]``
     - ``u_output_fifo.out_data[102..119]``
     - 86, 68 um
     - FIFO count into the output register's read select, spread along the drain strip
   * - +145.8 ps
     - ``u_reg_core.counter[4][2][0]``
     - ``u_reg_core.counter[4][2][22]``
     - 21, 84 um
     - 32-bit status counter increment, bits spread over the strip above the tiles
   * - +165.1 ps
     - ``drain_tready``
     - ``u_output_fifo.array_count[3]``
     - 46, 15 um
     - port into the FIFO count
   * - +175.5 ps
     - ``drain_tready``
     - enables of the drain chain's clock gates
     - 62, 94 um
     - ready fans out to the chain stages in the slots
   * - +176.7 ps
     - ``u_reset_west.u_sync.stage_second``
     - ``vis_tready``
     - 92, 2 um
     - reset gating of the handshake, synchronizer placed 92 um from the port

By interface, the worst slacks are 293 ps into the grid SRAMs, 364 ps out of
them, 278 ps into the tiles' bank pins, 280 ps out of them, 300 ps on the
dispatch bus, 406 ps on the command bus and 501 ps on the configuration bus.
No register stage needs to move at this estimate.

Checks
------

``flow/top/check_floorplan.tcl`` passed on 6_detail: notch blockage and an
obstruction on every routing layer, tiles R0 in the north row and MX in the
south in order 0 to 4 and 5 to 7, bank channels 6.05 um, slot channels 5.63
to 6.06 um, rows 10.68 um apart, all macro pins on tracks, every port on its
edge. It was shown failing on a copy of the placed database with tile 3
mirrored, the bank column of tile 1 moved 8 um east, the M8 notch
obstruction removed and ``vis_tvalid`` moved to the north edge, each edit
made by odb calls on a copy. It reported 11 faults and exited with an
error:

.. code-block:: text

   FAIL notch: no routing obstruction on M8
   FAIL order: tiles 0 1 2 4 stand west to east where 0 1 2 3 4 belong
   FAIL channel: slot channel at u_tile1 u_tile2 is 20.47 um
   FAIL pins: vis_tvalid is on the north side at (100.00 290.86)
   Error: check_floorplan.tcl, 315 floorplan check: 11 faults

With ``MAX_ROUTING_LAYER=M8`` and ``SLOT_CHANNEL=14.0`` on the good database
it reported the two settings and failed.

Not checked
-----------

The tile's own timing views, the clock tree, routing, DRC and
``signoff run --early`` were not run. The drain pins touch the notch
obstruction on M5 (PPL-0217), and their access is unproven until detailed
routing. The ``shift`` mode's setup figure comes from the crossing bound
``set_max_delay 889 -from [get_clocks clk_reg]``, which also takes
``scan_en`` (input delay on ``clk_reg``) into every clock-gate enable.

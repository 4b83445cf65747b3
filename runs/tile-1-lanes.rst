Tile run 1: trial synthesis and the choice of LANES
====================================================

The tile RTL was synthesized at ``LANES`` = 1, 2 and 4 on the ASAP7 SS
libraries of RVT, LVT and SLVT, at 889 ps with clock gates inferred and every
register kept. The RTL was that of the first full tile, before any layout.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flip-flops
     - Clock gates
     - Full adders
     - Inverters and buffers
     - SLVT share
     - Shortest period at synthesis
   * - 1
     - 9,586
     - 2,328
     - 142
     - 1,054
     - 1,202
     - 21%
     - 612 ps
   * - 2
     - 15,118
     - 2,922
     - 179
     - 1,855
     - 2,348
     - 25%
     - 674 ps
   * - 4
     - 26,243
     - 4,104
     - 253
     - 3,344
     - 3,988
     - 30%
     - 664 ps

The planned tile is 27,000 placed cells. Placement adds buffers, repair and
hold cells, so the placed count will lie somewhat above these figures. At
``LANES = 2`` the tile comes to 56% of the plan, and at ``LANES = 4`` to 97%
before placement, so ``LANES`` is set to 4. No logic was added or removed to
approach the figure.

The choice brings the changes that the plan names for it. Each tile owns
eight ``fakeregfile_64x64`` macros in two columns, so the slot is wider and
has a second channel. The block holds 66 SRAMs rather than 34. The tiles'
rate is 562.5 M visibilities/s, and the drain term of the rate formula needs
subgrids of at least 72 visibilities, so the sustained workload sends 128.
The worst logic depth at synthesis was 19 to 22 cells, in the lanes' 16 x 16
partial-product multipliers and the shared row product.

The locked limits give the added 1.2 mW per grid SRAM under the name
``fakeregfile_128x64`` only. With ``fakeregfile_64x64`` banks that entry
matches no macro, so the sign-off drop analysis leaves out the specified
1.2 mW per grid SRAM. This stands in ``signoff/pending``.

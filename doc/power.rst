Power and cells by class
========================

Power is sign-off's figure at the workload (``test=workload``, mode
``func``, corner TT), with the activity of a simulation of the routed
netlist without cell delays. Sign-off sorts it into the classes below. Each
tile counts at the top with the power of its own sign-off run, so the tiles
fall under the top's macro class with the SRAMs. The figures are those of
the recovered design, after the leakage recovery of each level.

Power
-----

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Tile 1.0
     - Tile 1.1
     - Tile 1.3
     - Top 1.0
     - Top 1.1
     - Top 1.3
   * - Clock
     - 2.555
     - 1.485
     - 1.428
     - 5.753
     - 5.689
     - 5.720
   * - Sequential
     - 3.046
     - 3.086
     - 3.088
     - 3.078
     - 3.085
     - 3.172
   * - Combinational
     - 4.104
     - 3.844
     - 3.835
     - 2.447
     - 2.386
     - 2.354
   * - Macros (SRAMs and tiles)
     - 0
     - 0
     - 0
     - 260.884
     - 250.580
     - 249.538
   * - Total
     - 9.705
     - 8.415
     - 8.350
     - 272.162
     - 261.740
     - 260.784
   * - Own cells (total less macros)
     - 9.705
     - 8.415
     - 8.350
     - 11.278
     - 11.160
     - 11.246
   * - Leakage, within the classes above
     - 0.040
     - 0.039
     - 0.041
     - 8.524
     - 8.525
     - 8.530

Release 1.0's figures come from its release runs on commit ``edb6f83``
(``doc/release.rst``), release 1.1's from ``make signoff`` on commit
``e934752`` (``runs/top-20-signoff.rst``) and release 1.3's from ``make
signoff`` on commit ``50c8123`` (``runs/top-28-signoff.rst``). The tile of
1.3 has 1.2's layout; its workload run is the release bench's.

The grid SRAMs take most of the top's power: their views give about
103 mW, and the limits add ``macro_mw`` of 1.2 mW for each of the 64 grid
SRAMs and 0.9 mW for each staging SRAM, 78.6 mW in all. The views' share
rests on their typical Liberty's energy of each access and their leakage,
and on the number of accesses, which the function fixes: every visibility
reads and writes its 64 grid cells, and every subgrid is cleared and
drained once. Neither the layout nor the gating of the top's registers
changes an access or a view, and the limits' figure is locked, so no step
of release 1.1 moves this share. The SRAMs' clocks are gated on their chip
enables in the RTL already.

Cells of the tile
-----------------

Counted by ``make LEVEL=tile cell-classes`` on the recovered tile, by the
step that made each cell; taps and fill are left out. The 1.2 figures are
from the build of commit ``2ce835c`` (``runs/tile-15-spares.rst``). Spare
cells are a class of their own and stay out of the total, which is the
figure compared with the specification's cell count.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0
     - 1.1
     - 1.2
     - Made by
   * - Scan flops
     - 4,104
     - 4,104
     - 4,104
     - synthesis, swapped for scan twins after the floorplan
   * - Logic
     - 19,245
     - 18,432
     - 18,442
     - synthesis, resized by the repairs
   * - Restructured logic
     - 548
     - 314
     - 210
     - timing repair
   * - Clock gates
     - 583
     - 154
     - 154
     - synthesis on the enables, and 40 in the RTL
   * - Clock tree buffers
     - 96
     - 71
     - 43
     - clock tree synthesis
   * - Port buffers
     - 670
     - 678
     - 679
     - a buffer at every signal port
   * - Repeaters
     - 1,247
     - 834
     - 828
     - slew, load and setup repair, and the tree of ``scan_en``
   * - Hold buffers
     - 1,365
     - 672
     - 890
     - hold repair
   * - Scan buffers and ties
     - 5
     - 5
     - 5
     - the ``scan_out`` buffers and one tie
   * - Total
     - 27,863
     - 25,264
     - 25,355
     -
   * - Spare cells
     -
     -
     - 252
     - the spare groups (:doc:`tile`), apart from the total

Of the tile's 4,104 registers, 3,893 (94.9%) are behind clock gates in both
releases: 6.7 registers a gate in 1.0 and 25.3 in 1.1. The 211 others have
no enable that synthesis gates. At the top, 4,236 of the 5,980
registers (70.8%) are behind 738 gates, 5.7 a gate, in both releases, and
130 more gates serve the SRAM clock pins. Of the 1,744 registers on the
tree, 1,182 are the register block's event counters, which add every cycle.
The top's cells are given in ``doc/top.rst``.

Clock gating
------------

Synthesis turns the enables of registers into clock gates. The registers of
one enable number about forty in the tile, and the gate's drive alone would
split them into gates of six. In the workload no gate of the tile is open in
more than 47% of cycles: 68 gates with 1,455 registers open in under 5%,
and 83 gates with 2,352 registers in 20 to 47%, so every group is worth its
gate, and the tile groups up to 32 registers behind one. The top's
registers of one enable lie far apart on the die, and there larger groups
cost more tree and hold buffers than they save, so the top keeps the groups
of the gate's drive (``runs/top-19-recovery.rst``).

Tile 15: spare cells in the base
================================

Release 1.2 puts 18 spare groups of 14 cells into the tile
(``doc/tile.rst``, Spare cells). This record covers the tile's builds on
the way, each a whole ``make LEVEL=tile final final-views eco eco-views``
at 4 threads on the cached synthesis, whose netlist is that of 1.1.

First fit
---------

The first version placed each half-group by trying the nearest rows and
shifting along each by single sites, past every fixed cell in a list. It
placed all 18 tile groups, and the tile passed ``gridder_tile_eco`` in a
partial run, but at the top it stopped at the first global placement:

.. code-block:: text

   Error: global.tcl, 24 spares: no room for a group near 72383 65651

A k-means centre can fall between two SRAM columns or on a macro, where no
row within 81 rows and 21 um held room. The fit now takes the free stretch
of each row level, less the fixed cells, the macros with a micron round them
and the hard blockages, and picks the place nearest the centre along x and y.
A first run of that version stopped on a Tcl error (a nested ``dict
lappend``), which the second fixed. Both levels were then built again from
the global placement.

Result
------

The tile was built on commit ``2ce835c``'s flow. ``make LEVEL=tile spares``
on the recovered tile:

.. code-block:: text

   spares: 18 groups, 252 cells, 0 used, farthest logic cell 29.8 um from a group
   nearest_group_mean_um 9.7

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Placed cells, spares apart
     - 25,264
     - 25,355
   * - Spare cells
     - 0
     - 252
   * - Hold buffers
     - 672
     - 890
   * - Chain length
     - 1,026
     - 1,035
   * - Flow's setup at SS after recovery
     -
     - +15.3 ps
   * - Flow's hold at FF after recovery
     -
     - +9.0 ps
   * - RVT and SLVT shares after recovery
     - 74.6% and 8.8%
     - 75.3% and 10.0%

The placement around the held groups differs from 1.1's, so hold repair
took 218 buffers more. The spares themselves have no timing paths but the
shift path through their flops. Sign-off figures are in
``runs/top-24-signoff.rst``.

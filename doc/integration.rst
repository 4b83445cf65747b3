Integration notes
=================

The gridder is delivered as one hard macro, ``gridder``, with its eight
``gridder_tile`` instances merged into its GDS. The design handed over is the
one after leakage recovery, on both levels. This document gives what chip
integration needs beyond :doc:`interface`. Each figure names the run that
measured it, in ``runs/``.

Hand-off
--------

``make handoff`` gathers the views into ``build/handoff/``, with a
``MANIFEST`` that gives the size and SHA-256 of every file. The views come
from the recovered databases (``build/tile/eco/``, ``build/top/eco/``). The
views before recovery stay buildable (``make LEVEL=tile final-views``,
``make LEVEL=top final-handoff``), since the top's flow and the recovery read
them.

In release 1.3 the top's LEF and every view of the tile equal 1.2's by
checksum, and the tile's func SDC differs from 1.2's in comments alone
(``doc/handoff.manifest``, ``doc/handoff-1.2.manifest``). ``STATUS`` bit 3
is ``SATURATED`` from release 1.2.1 on.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Source
   * - ``gridder.gds``
     - The recovered top, streamed with the platform's layer map, with the
       recovered tile's layout in all eight instances, the mirrored ones
       included. The SRAMs stay empty cells.
   * - ``gridder.lef``, ``gridder_tile.lef``
     - Abstracts of the recovered databases. The top's carries the notch as
       an obstruction on every layer.
   * - ``gridder_{slow,fast,typical}.lib``, ``gridder_tile_{slow,fast,typical}.lib``
     - Timing models of the recovered databases at SS, FF and TT, each
       corner written in a session of its own, from the functional
       constraints without their driving cells. The top's models read the
       tile's recovered model of the same corner.
   * - ``gridder.v``, ``gridder_tile.v``
     - Netlists of the recovered databases without fill and taps.
       ``gridder.v`` holds the module ``gridder_tile`` too.
   * - ``gridder.spef``, ``gridder_tile.spef``
     - Parasitics by OpenROAD's extractor with the platform's rules, which
       hold one model. Sign-off uses the same file at SS, TT and FF.
   * - ``gridder_{func,shift}.sdc``, ``gridder_tile_{func,shift}.sdc``
     - ``constraints/``, by level and mode
   * - ``gridder.vt_counts.txt``, ``gridder_tile.vt_counts.txt``
     - Cells of each threshold flavour, their shares and the cells' leakage
       at SS, from ``flow/common/vt_counts.tcl`` on the recovered database,
       which fails above 32% SLVT or below 35% RVT
   * - ``gridder.png``
     - Picture of the recovered top

The timing models of both levels count the SRAMs through their only view,
which is typical, derated by 10% at the other corners. Figures that rest on
those views or on a block's abstract in place of its layout are estimates.

Outline and pins
----------------

The die is 556.58 x 258.66 um with an L-shaped usable area. The notch at the
southeast corner, 222.64 x 116.37 um (40% of the width by 45% of the
height), belongs to the FFT engine's transpose buffer. No cell, pin or wire
of the gridder lies in it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``vis_*``, ``scan_en``, ``scan_in``, ``scan_out``
   * - north, west half
     - ``reg_*``, ``clk_core``, ``rst_core_n``, ``clk_reg``, ``rst_reg_n``
   * - top edge of the notch
     - ``drain_*``, facing the FFT engine

Signal pins are on M4 and M5. The gridder routes signals on M1 to M7, and
over its tiles on M7 only. M8 and M9 carry its power grid.

Supply
------

VDD and VSS enter on M9. The chip's bumps are 16 um squares, one of each rail
in every square of 39.76 x 43.29 um, with the VDD bumps a quarter and the VSS
bumps three quarters of a step in from the die's southwest corner, and none
over the notch. Each bump feeds the M9 strap of its rail that passes under
it. The top's sign-off configuration uses exactly these points
(``[power] sources`` in ``signoff/gridder.toml``), so a chip whose bumps lie
further apart, or further from the east edge, must compute the top's drop
again.

The static drop limit of 2% a rail is shared as 1.5% for the top and 0.5%
for each tile, since a tile's drop adds to the top's at its supply pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Sign-off
     - Own analysis
   * - tile
     - 0.5%
     - 0.322% (``runs/tile-11-signoff.rst``)
     - none
   * - top
     - 1.5%
     - VDD 1.03%, VSS 0.98% at 272.9 mW, recovered top of run 14
       (``runs/top-17-signoff.rst``)
     - VDD 1.12%, VSS 0.99% at an estimated 357 mW, run 12
       (``runs/top-12-rate-and-grid.rst``)

Both power figures count 1.2 mW for each grid SRAM and 0.9 mW for each
staging SRAM on top of the SRAM views' own power. They are estimates, since
the SRAMs have only a typical view.

Clocks
------

``clk_core`` (0.889 ns) and ``clk_reg`` (10 ns) enter on the north edge.
They are asynchronous to each other and need no phase relation. Each has its
own tree inside the macro, and the chip must not balance them. The port
budgets below count from the mean clock arrival at the macro's registers of
that clock, so the chip's tree must deliver the clock to the pin with the
latency that the timing models give (``max_clock_tree_path`` in the
``.lib`` files). On the recovered top of run 17 the register arrivals of
``clk_core`` span 226.6 to 455.7 ps at SS and 139.1 to 279.4 ps at FF
(``build/top/reports/12_finish.metrics``).

Inputs are modelled as driven by ``BUFx2_ASAP7_75t_R`` and outputs as
loading 3 fF. The budgets are the specification's.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the macro, each way
   * - ``vis_*``
     - ``clk_core``
     - 445 ps
   * - ``drain_*``
     - ``clk_core``
     - 355 ps
   * - ``reg_*``
     - ``clk_reg``
     - 4.5 ns
   * - ``scan_*``
     - both, in shift
     - 4.5 ns

Resets
------

Both resets are asynchronous at the pins and synchronized inside, at
assertion and at release, so a reset may come from any source. Each must be
held low for at least 30 ns with both clocks running, as :doc:`interface`
states. Their path to the first synchronizer stage is bounded to one
``clk_core`` period, and they have no budget against a clock.

Scan
----

Nine chains run from ``scan_in[k]`` to ``scan_out[k]``. Chain ``k`` for
``k`` from 0 to 7 passes through tile ``k``'s four chains and the top's
flops near that slot, and chain 8 holds the ``clk_reg`` flops. Every chain
inverts at each ASAP7 scan flop, whose only output is QN, so the pattern
generator must use the netlist. Synchronizer flops are on no chain. In the
shift mode ``scan_en`` is 1 and both clocks run at 10 ns. ``scan_en`` must be
held at 0 in functional operation. ``make scan-test`` (``SCAN_STAGE=eco`` for
the recovered netlists) shifts a pattern through every chain of both levels.

Threshold mix
-------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - RVT
     - LVT
     - SLVT
     - Cell leakage at SS
   * - tile
     - 25,607
     - 19,283 (75.3%)
     - 3,770 (14.7%)
     - 2,554 (10.0%)
     - 244.3 uW
   * - top
     - 32,494
     - 29,575 (91.0%)
     - 1,973 (6.1%)
     - 946 (2.9%)
     - 177.2 uW

The counts are of the recovered databases of release 1.3, from ``make
handoff`` on commit ``34e7daf`` (``gridder_tile.vt_counts.txt`` and
``gridder.vt_counts.txt``; the tile's equal 1.2's), and take in the spare
cells. The top's count leaves out its eight tiles, so the whole macro holds
237,350 cells, 77.5% of them RVT and 9.0% SLVT. The leakage excludes the SRAMs.

Spare cells
-----------

From release 1.2 both levels hold spare cells for changes of function in
metal alone: 18 groups of 14 in the tile and 23 at the top, named
``spare_gNN_CELL_K``, with one tie cell ``spare_gNN_tie`` in each group
(``doc/tile.rst`` and ``doc/top.rst``, Spare cells). They appear in the
netlists, the parasitics and the streams like any other cell. Their gates
drive nothing and their inputs are tied low. Their flops are on the scan
chains, so the chain lengths of both levels include them, and they hold no
function until a change uses them. In release 1.3 every spare is free.

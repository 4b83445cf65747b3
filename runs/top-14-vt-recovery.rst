Top run 14: leakage recovery on the routed top
==============================================

The top of run 13, with its hold repair, met the Vt mix as closed (90.8%
RVT, 3.0% SLVT). ``make LEVEL=top eco eco-views`` runs the same script as
tile run 13 (``flow/common/eco_vt.tcl``) on ``build/top/final/gridder.odb``,
with the final SPEF in each of the four scenes. The top is timed there with
the tile's views after its own recovery (``build/tile/eco/views``), and its
stream merges the tile's ECO stream into the eight instances. The recovery
took 2 minutes on 4 threads, the stream 5 and the views 7.

Of the 42,220 cells, 2,654 are candidates. The rest are RVT already, or on
a clock net: the tree, the SRAM clock gates and their buffers are left
alone. The limits are 15 ps of setup and 10 ps of hold, as in the tile.

.. code-block:: text

   round at 300.0 ps:   218 swapped,   218 kept, worst setup 16.8 ps, hold 12.5 ps
   round at 150.0 ps:  1034 swapped,  1034 kept, worst setup 16.8 ps, hold 14.7 ps
   round at  80.0 ps:   900 swapped,   900 kept, worst setup 17.0 ps, hold 13.8 ps
   round at  50.0 ps:   294 swapped,   294 kept, worst setup 17.0 ps, hold 13.8 ps
   round at  35.0 ps:   108 swapped,   107 kept, worst setup 16.9 ps, hold 13.8 ps
   round at  25.0 ps:    82 swapped,    59 kept, worst setup 16.3 ps, hold 13.8 ps
   round at  20.0 ps:    95 swapped,    21 kept, worst setup 16.1 ps, hold 13.8 ps

Hold at FF rose in the rounds, since the swapped cells are slower at every
corner. The tile's new views alone took the top from +13.7 to +16.8 ps of
setup in the flow's timing, and left hold at FF at +12.5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - RVT cells
     - 38,349 (90.8%)
     - 40,295 (95.4%)
   * - LVT cells
     - 2,608 (6.2%)
     - 1,349 (3.2%)
   * - SLVT cells
     - 1,263 (3.0%)
     - 576 (1.4%)
   * - Leakage of the top's cells at SS, flow (uW)
     - 280.0
     - 182.5
   * - Leakage of the top's cells at FF, flow (uW)
     - 21.0
     - 11.9
   * - Setup func SS, flow / sign-off (ps)
     - +16.8 / +15.1
     - +16.1 / +11.5
   * - Hold func FF, flow / sign-off (ps)
     - +12.5 / +7.2
     - +13.8 / +13.0
   * - Flat timing, setup SS / hold FF (ps)
     - +15.7 / +12.2
     - +14.0 / +12.4

The flow's leakage leaves out the macros (8,507 uW in the views, the same
before and after). The flow's "before" is timed with the tile's ECO views,
the sign-off's "before" comes from the timing reports of a run of
``signoff/gridder.toml`` on the same layout with the tile's final views, and the flat figures before are
those of ``make LEVEL=top flat-timing`` on that layout. The flat figures
after come from the same target with both ECO netlists and SPEFs
(``FLAT_BUILD=build/top/eco/flat``). Setup through the tiles' pins fell
there from +100.7 to +16.0 ps, since each level spent its own slack on the
paths that cross the boundary. The flat worst setup path is a top path
from ``drain_tready``, 1 ps under the recovery's margin and still met.

Both sign-off timings have the same worst setup path, from ``drain_tready``
into the output FIFO's count, which sign-off reads about 4 ps worse than the
flow. The worst hold path at FF is tile 3's write data into bank 3, which
the tile's slower cells moved from +7.2 to +13.0 ps.

Sign-off
--------

``signoff run signoff/gridder_eco.toml -j 4`` names the ECO's DEF and
stream, the tile's ECO views and stream, and freezes the top's final DEF in
placement, pins, outline, clock tree and logic, and M1 to M9 with their
vias.

The run took 89 minutes, most of it DRC. Every check of the layout passed,
with 2,061 cells resized and none added, removed or moved, and no net
rerouted. It failed on four checks that the recovery does not touch:

.. code-block:: text

   PASS  frozen       22 of 22 items passed, 600 s
   PASS  slack        42 of 42 items passed, 1071 s
   ERROR power        0 of 1 items passed, 1354 s
         error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
   ERROR ir           0 of 1 items passed, 1354 s
   PASS  drc          3 of 3 items passed, 5229 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail gridder_tile: build/signoff/tile-eco/report.json says FAIL
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL gridder_eco (not signed off): 27 passed; failed: power, ir,
         levels, record; not applicable: antenna, rebuilt, faults

``power`` and ``ir`` stop on the locked ``macro_mw`` as the top's own runs
do, but the rows of ``signoff/pending`` name ``gridder`` and do not cover
this configuration. ``levels`` fails because the tile's ECO run failed on
``record`` alone, and ``record`` has no row for ``gridder_eco`` yet.

Not checked here: power and static drop of the ECO top, for the reason
above; runs with ``--record`` at either level; scan shift through the ECO
netlists, which sign-off does not trace.

Recorded run
------------

The whole run with ``--record`` on commit ``7457a97`` (88 minutes) passed
27 checks, DRC and frozen among them, with setup +11.5 ps and hold +13.0 ps.
``power`` and ``ir`` stand open on the locked ``macro_mw``. ``levels``
failed because the tile's report was missing when this run began. Both runs
had started together, and the tile's run had emptied its folder. Run alone
afterwards, ``--only levels`` passed. The whole run was not repeated.

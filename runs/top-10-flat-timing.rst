Top run 10: flat timing across both levels
==========================================

Sign-off times the top against the tile's Liberty views, so the paths inside
the tiles, and the real clock arrival at the tile's registers, are left out
there. ``make LEVEL=top flat-timing`` times the routed top with the routed
tile netlist in all eight instances instead. It reads the corner's ASAP7
libraries and the SRAMs' typical views, both final netlists, links
``gridder``, reads ``gridder.spef`` and then ``gridder_tile.spef`` with
``-path`` for each of ``u_tile0`` to ``u_tile7``, and applies the ``func``
constraints with the clock tree marked built and every clock propagated.
Each corner runs in a session of its own of the place-and-route shell
(``PNR_SHELL``, see ``tools/``) on 4 threads, in about a minute. It
writes ``build/flat/CORNER/report.txt`` and ``figures.txt`` and exits
nonzero once it has printed its figures if any slack is negative. Setup is
taken at SS and hold at SS and FF.

The tile was extracted once (``build/tile/final/gridder_tile.spef``), and
the top has one extraction as well, so both corners use the same
parasitics. The reader warns in each session of 24 tile nets with
several entries in the SPEF, which it sums (STA-3280); they were not looked
into.

Figures (ps)
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat SS
     - Flat FF
     - Top sign-off
     - Tile sign-off
   * - Worst setup, func
     - +24.1
     -
     - +94.1 (SS)
     - +30.2 (SS)
   * - Worst setup through a tile pin
     - +104.2
     -
     -
     -
   * - Worst hold, func
     - +27.5
     - +8.2
     - +27.0 (SS), +8.9 (FF)
     - +31.2 (SS), +13.1 (FF)
   * - Worst hold through a tile pin
     - +56.1
     - +14.1
     -
     -
   * - Worst hold at an SRAM input
     - +89.0
     - +17.6
     -
     -

The sign-off figures are those of ``build/signoff/top-timing/report.json``
(verdict PARTIAL) and ``build/signoff/tile-full/report.json`` (PASS). Every
figure meets, and the total negative slack is 0 at both corners.

The worst setup path of the flat run lies inside the tiles, from
``u_sequencer.product_im[17]`` to ``g_lane[3].u_lane.im_high[31]`` in
``u_tile5``, ``u_tile7`` and ``u_tile2`` alike, at +24.1 ps. That is 6.1 ps
below the tile's own sign-off. The clock at the tile's registers now comes
through the top's tree, which the tile's run did not see; the difference was
not traced further. The worst setup through a tile pin is +104.2 ps. The hold figures at both corners agree
with the top's sign-off to within 0.7 ps, and the worst of them are in the
top's own logic (``u_reg_core`` at SS, ``u_dispatcher`` to
``u_staging_writer`` at FF).

Worst paths across the tile boundary
------------------------------------

.. code-block:: text

   SS setup  u_tile5/u_sequencer.write_copy -> u_bank5.g_lane[0].g_copy[0].u_sram.u_write_gate.u_icg/ENA   +104.2
   SS setup  -> u_bank0.g_lane[0].g_copy[1].u_sram.g_words64.u_macro/wdata_in[3]                           +106.8
   SS hold   -> u_tile5/u_weights.g_unit[0].u_horner.product_low[10]$_DFFE_PP_/SI                          +56.1
   SS hold   -> u_bank1.g_lane[3].g_copy[1].u_sram.g_words64.u_macro/wdata_in[60]                          +92.8
   FF hold   -> u_tile5/u_weights.g_unit[0].u_horner.product_low[10]$_DFFE_PP_/SI                          +14.1
   FF hold   u_tile3/g_lane[0].u_lane.write_data[17] -> u_bank3.g_lane[0].g_copy[0]...u_macro/wdata_in[17] +17.6

The worst SRAM hold at SS is at ``u_staging1`` (``wd_in[28]``, +89.0 ps),
from the staging writer. At FF it is the tile's write data into the grid
banks, 17.6 ps, which is the smallest margin that crosses the boundary
outside the scan data input of ``u_tile5``.

Failure path
------------

The SS session was run once more with ``FLAT_EXTRA_UNCERTAINTY=200``, which
adds 200 ps to the setup uncertainty of both clocks. It printed setup
-175.9 ps (-95.8 ps through a tile pin), reported
``flat timing at slow: FAIL (setup_ps setup_boundary_ps)`` and exited 1, so
make stopped with an error. Its reports are under ``build/flat/uncertainty``.

Not covered
-----------

The same script was also started in ``openroad`` (26Q2). Its link needs a
technology LEF, and once the abstracts were read and the design linked with
``-hier``, the tile's SPEF matched none of its nets in the instances (over
1,000 STA-1650 and STA-1648 warnings), so that run was stopped and no figure
of it is used. The script reads no abstracts.

The ``shift`` mode was not timed flat, nor the TT corner, and setup was not
taken at FF. The corners share one extraction each. The SRAMs have typical
views only, which the constraints derate by 10%. Signal integrity, clock
gating on the tile's inputs from the top and any check besides setup and
hold (slew, capacitance, pulse width) were left out.

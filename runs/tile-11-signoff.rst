Tile run 11: sign-off of the routed tile
========================================

The layout of run 10 went through a whole sign-off run of
``signoff/gridder_tile.toml`` (41 minutes on 4 cores). The configuration
names the synthesized netlist ``build/tile/1_synth.v``, the final DEF and the
GDS under ``build/tile/final``, the tile's own port budgets and the top's two
memory models, which the top's bench needs to build. The tile is tested where
it stands, as ``dut.u_tile0`` to ``dut.u_tile7`` of the top's bench, and its
power comes from the workload run at ``u_tile0``.

Every check of the design passed. The only failure was ``record``, since
``runs/signoff.csv`` had no row for the tile yet:

.. code-block:: text

   ERROR record  0 of 1 items passed
         error run: runs/signoff.csv has no row for gridder_tile: run once with --record, and commit it
   SIGNOFF FAIL gridder_tile (not signed off): 26 passed; failed: record;
         not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

A second whole run with ``--record`` (35 minutes) wrote that row and passed:

.. code-block:: text

   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gridder_tile: 26 passed; not applicable: frozen, macros, antenna,
         rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Group
     - Checks
     - Result
   * - function
     - design, bench, coverage, mutants, gatesim
     - pass: 12 bench runs, 100% of lines and branches, 28 of 30 and 20 of
       20 control mutants caught, gate simulation of both netlists from four
       starts
   * - logic
     - size, equiv, rtl, structure, crossings
     - pass; 676 of 12,638 compare points of ``rtl`` rest on random cycles
       (the lanes' multipliers)
   * - timing
     - corners, parasitics, slack, clocks, electrical, sdc, constrained,
       exceptions
     - pass
   * - layout
     - placement, grid, routing, power, ir
     - pass; antenna and macros do not apply
   * - decks
     - drc, lvs
     - pass; DRC on 36 of 72 windows, and on 36 more with ``--seed 2``

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - Setup slack SS / TT / FF (ps)
     - +30.2 / +142.6 / +169.2
     - +4,559.8 / +4,852.9 / +5,007.2
   * - Hold slack SS / TT / FF (ps)
     - +31.2 / +20.4 / +13.1
     - +31.2 / +20.4 / +13.1

Clock latency at SS is 176.9 ps (127.3 at TT, 99.9 at FF), skew 16.2 ps,
and the 875 port registers lie within 8.6 ps of the mean arrival (limit
44.5 ps). Clock slew at TT is 32.6 ps at the register pins. Power at the
workload is 9.91 mW and the static drop 0.279% on VDD and 0.322% on VSS. The
die is 59.994 x 119.880 um with 27,863 placed cells (4,260.6 um2, 63.1%) and
126 mm of signal wire, with no router violation, open or short.

Not checked here: flat timing with the top, which is not yet routed; the
DRC windows that neither draw of 36 took; and scan shift through the chains,
which sign-off does not trace. The timing views describe the
functional mode only, so ``scan_in`` carries a hold arc and no setup arc.

Tile run 13: leakage recovery on the routed tile
================================================

The tile of run 10 met the Vt mix as closed (48.8% RVT, 15.3% SLVT), so the
recovery is there for leakage alone. ``make LEVEL=tile eco eco-views`` runs
``flow/common/eco_vt.tcl`` on ``build/tile/final/gridder_tile.odb``, with
the final SPEF read for each of the four scenes (``func`` and ``shift`` at
SS and at FF), and writes the database, DEF, netlist, SPEF, GDS and the
views under ``build/tile/eco``. It took 8 minutes on 4 threads.

The candidates are the 13,599 logic cells in SLVT or LVT that have no pin on
a clock net, plus the registers. The tree's buffers, inverters and clock
gates are left alone. The rounds step down in setup slack, from 300 to 20 ps,
and in each round every candidate with more than the step moves up one
threshold, most slack first. A swap is undone at once when a path through
the cell or through one of its drivers falls below the limit plus 1 ps. The
limits are 15 ps of setup (``ECO_SETUP_MARGIN``) and 10 ps of hold, and
every scene and the electrical limits are checked again after each round.

A first version took back the whole round when a miss lay on no swapped
cell, and the rounds at 25 and 20 ps kept nothing. Such misses came from the
input load of a swapped cell on its driver's other paths, a tenth of a ps at
a time, on paths already at the limit. The check of each swap now covers the
drivers and keeps 1 ps in hand, and no round missed after that.

.. code-block:: text

   round at 300.0 ps:    99 swapped,    99 kept, worst setup 24.1 ps, hold 12.5 ps
   round at 150.0 ps:   444 swapped,   444 kept, worst setup 24.1 ps, hold 12.5 ps
   round at  80.0 ps:  3234 swapped,  3234 kept, worst setup 24.1 ps, hold 12.5 ps
   round at  50.0 ps:  3408 swapped,  3401 kept, worst setup 16.1 ps, hold 12.4 ps
   round at  35.0 ps:  1717 swapped,  1491 kept, worst setup 15.2 ps, hold 12.4 ps
   round at  25.0 ps:  1382 swapped,   718 kept, worst setup 15.2 ps, hold 12.4 ps
   round at  20.0 ps:  1439 swapped,   280 kept, worst setup 15.2 ps, hold 12.4 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - RVT cells
     - 13,585 (48.8%)
     - 21,085 (75.7%)
   * - LVT cells
     - 10,028 (36.0%)
     - 4,695 (16.9%)
   * - SLVT cells
     - 4,250 (15.3%)
     - 2,083 (7.5%)
   * - Leakage at SS, flow (uW)
     - 384.9
     - 254.8
   * - Leakage at FF, flow (uW)
     - 34.5
     - 22.6
   * - Leakage at TT, sign-off (uW)
     - 63.8
     - 40.1
   * - Power at the workload, sign-off (mW)
     - 9.91
     - 9.71
   * - Setup func SS, flow / sign-off (ps)
     - +24.1 / +30.2
     - +15.2 / +18.7
   * - Setup func TT / FF, sign-off (ps)
     - +142.6 / +169.2
     - +116.7 / +155.7
   * - Hold func SS / TT / FF, sign-off (ps)
     - +31.2 / +20.4 / +13.1
     - +30.8 / +22.5 / +12.4

The 27,863 cells are those that the flow counts (no fill or taps). Of them
8,422 changed master, and none moved. At SS the combinational cells went
from 241 to 127 uW of leakage and the registers from 85 to 69 uW. The clock
network keeps its 59 uW, about a quarter of what is left. The shift mode
keeps over 4.5 ns of setup slack.

The script fails the stage on a negative slack in any scene, on new slew,
capacitance or fanout faults, and on a mix outside ``ECO_SLVT_MAX_PCT`` and
``ECO_RVT_MIN_PCT``. With ``ECO_RVT_MIN_PCT=80`` and two rounds, written to
a scratch folder, it stopped as it should:

.. code-block:: text

   Error: eco_vt.tcl, 267 leakage recovery: RVT 50.3% of cells, below 80%

Sign-off
--------

``signoff run signoff/gridder_tile_eco.toml -j 4`` (45 minutes) names the
ECO's DEF and GDS, the same limits, modes, memories and port budgets as
``signoff/gridder_tile.toml``, and a ``[frozen]`` table against the final
DEF of run 10. Every check of the design passed, with the frozen layout
unchanged on M1 to M6 and their vias. The run failed only on ``record``,
since ``runs/signoff.csv`` has no row for this configuration yet:

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 166 s
   PASS  slack        30 of 30 items passed, 598 s
   PASS  drc          3 of 3 items passed, 2248 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for gridder_tile_eco: run once with --record, and commit it
   SIGNOFF FAIL gridder_tile_eco (not signed off): 27 passed; failed: record;
         not applicable: macros, antenna, rebuilt, levels, goals, faults

The frozen figures were 8,422 cells resized and none added, removed or
moved, with no net rerouted. Clock skew stayed at 16.2 ps, the port
registers' spread at SS went from 8.6 to 9.0 ps, and the static drop is
0.279% on VDD and 0.321% on VSS. DRC ran on 36 of the 72 windows.

Not checked here: a run with ``--record``; the DRC windows that this draw
did not take; scan shift through the chains of the ECO netlist, which
sign-off does not trace; and flat timing of the ECO tile inside the top.
The registers' clock pin loads changed by about 0.014 fF for each step,
which the checks above cover but the tree was not rebalanced for.

Recorded run
------------

The whole run was made again with ``--record`` on commit ``7457a97`` (47
minutes, ``-j 4``):

.. code-block:: text

   SIGNOFF PASS gridder_tile_eco: 27 passed; not applicable: macros, antenna, rebuilt,
         levels, goals, faults, record

The recovered tile is signed off.

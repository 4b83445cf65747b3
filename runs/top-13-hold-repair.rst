Top run 13: whole sign-off of run 12, and hold repair on the routed top
=======================================================================

The first whole ``signoff run signoff/gridder.toml`` on the layout of run 12
(``-j 6 --record``) failed one timing item, hold at FF in both modes:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 956 s
         fail hold/func/FF: -0.001928 ns (at least 0), u_tile3/bank_wr_data[17] to
           u_bank3.g_lane[0].g_copy[0].u_sram.g_words64.u_macro/wdata_in[17];
           2 of 20770 endpoints miss, by 0.003105 ns in all

The flow had read +4.9 ps on the same path, and flat timing +4.4 ps, so
sign-off reads hold into the banks about 7 ps worse than the flow at FF. The
path leaves tile 3's clock pin at 144.5 ps, comes out of the tile 140 ps
later and meets the bank's write clock, which arrives at 264.5 ps, with the
bank's 50 ps hold. The repair at the tree and at global route aims at
+10 ps, and detailed routing then took about 5 ps of it.

Fix
---

A stage ``hold`` (``flow/top/hold.tcl``) between ``route`` and ``finish``
repairs hold once more on the routed database, on extracted parasitics and
to ``ROUTED_HOLD_MARGIN`` (10 ps), with no cell moves. It then legalizes the
new buffers, destroys the wires of every net on an added, moved or resized
cell, and routes them again incrementally. Margins of 10 and 15 ps were
tried on a copy of the build:

.. list-table::
   :header-rows: 1

   * - Margin
     - Buffers added
     - Cells moved or resized
     - Nets rerouted
     - Flow hold at FF
     - Flow setup at SS
   * - 15 ps
     - 3,579
     - 163
     - 6,799
     - +14.3 ps
     - +13.7 ps
   * - 10 ps
     - 2,029
     - 100
     - 3,782
     - +12.5 ps
     - +13.7 ps

The 15 ps margin bought 1.8 ps for 1,550 more buffers, so the stage keeps
10 ps. The router ended with 0 violations and no antenna violation. On that
copy sign-off's timing checks gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 582 s
   PASS  slack        42 of 42 items passed, 583 s
   figures: period_ns=0.889 setup_slack_ns=0.015113 hold_slack_ns=0.007186

The worst hold at FF is still tile 3 into its bank (+7.2 ps), and the worst
setup ``drain_tready`` into the output FIFO's count (+15.1 ps). The top has
42,220 cells, 6,083 um2 of them, 90.8% RVT and 3.0% SLVT.

Not checked
-----------

The hold stage's buffers were not placed by timing beyond the repair's own
choice, and the 7 ps between the flow's and sign-off's hold at the bank
inputs was not traced to its cause.

Whole run on the repaired layout
--------------------------------

The whole run on the layout with the hold stage (``-j 6 --record``, 77
minutes) passed every check but three:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 3853 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail gridder_tile: build/signoff/tile-drc-seed2/report.json says PARTIAL
   SIGNOFF FAIL gridder (not signed off): 26 passed; failed: levels; open: power, ir
   figures: ... setup_slack_ns=0.015113 hold_slack_ns=0.007186 ... cell_area_um2=6083.4

The tile's own whole run had been made again on the same commit, since its
configuration tests it with the top's testbench and the staging writer had
changed, and gave SIGNOFF PASS (setup +30.2 ps, hold +13.1 ps, 9.91 mW, the
figures of run 11). ``levels`` took instead an earlier DRC-only run of the
same tile layout. The tile's ``[[macro]]`` entry now names the report of
its whole run, and ``--only levels`` then passed. ``power`` and ``ir`` stand
on the pending rows of the locked ``macro_mw``. The DRC ran on 292 windows
with no marker, so the denser SRAM straps of run 12 are clean.

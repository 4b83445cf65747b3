Top 28: make signoff of release 1.3 on a fresh clone
====================================================

``make signoff SIGNOFF_JOBS=10`` ran twice on a fresh clone, with the build
folder a new, empty folder under ``/var/cache`` and the locked limits beside
the clone.

The first run, on ``34e7daf`` from 09:26 UTC, built both levels from the
empty folder, and the build repeated ``doc/handoff.manifest`` file for file
and the kept files of 1.2. It stopped being useful at ``gridder_tile``: the
tile's design still named the locked bench, which checks ``STATUS`` bit 3 as
0, and is tested through the top's RTL, which now sets it. Its ``bench``,
``gatesim`` and ``mutants`` failed on the ``saturation`` run (``STATUS still
0x0000ff0f after 200 reads, waiting for a quiet block``). The run was
stopped, and ``50c8123`` points the tile's design at the release bench, as
the top's already was.

The second run, on ``50c8123`` from 09:55 to 11:00 UTC (1 h 5 min), took the
layouts from that folder, since no layout input had changed. Beside it ran a
seeded DRC draw of the recovered top at ``-j 4`` and, for ten minutes, a
gate-level bench run of the top. The summary below is the script's own.

.. code-block:: text

   pass  build-tile (0 s)
   pass  build-top (1 s)
   pass  handoff (3 s)
   pass  bench-sources (0 s)
   pass  manifest (0 s)
   pass  kept (0 s)
   pass  gridder_tile (561 s)
   pass  gridder_tile_eco (611 s)
   pass  gridder (1350 s)
   pass  gridder_eco (1332 s)
   pass  flat-timing (12 s)
   pass  static-drop (7 s)
   pass  scan-tile (1 s)
   pass  scan-top (3 s)
   pass  reset (0 s)
   pass  vt-tile (3 s)
   pass  vt-top (9 s)
   pass  spares-tile (0 s)
   pass  spares-top (2 s)
   signoff: all 19 steps passed

   SIGNOFF PASS gridder_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gridder_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gridder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS gridder_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The worst paths of the recovered top:

.. code-block:: text

   setup/func/SS 0.049245 ns, vis_tdest[0] to u_staging_writer.ready_q$_SDFF_PP0_/D
   hold/func/FF  0.010254 ns, u_bank4.tile_copy_q$_DFF_P_/QN to u_bank4.zero_lanes_q[2]$_DFF_P_/SI
   mutants 93.333 %, 28 of 30 caught; control 95 %, 19 of 20
   lines 99.749 %, branches 99.713 %

Own checks of the recovered layouts:

.. code-block:: text

   flat timing at slow: setup_ps 15.3, hold_ps 22.1
   flat timing at fast: hold_ps 9.0
   ir: pass VDD worst drop 1.12% within 1.50%
   ir: pass VSS worst drop 0.99% within 1.50%
   SCAN PASS: 4 chains, longest 1035 (tile)
   SCAN PASS: 9 chains, longest 5034 (top)
   RESET PASS: control outputs known from 30.0 ns for 400 clk_reg cycles
   vt: gridder_tile R 75.3%, L 14.7%, SL 10.0%, leakage at SS 244.31 uW
   vt: gridder R 91.0%, L 6.1%, SL 2.9%, leakage at SS 177.20 uW
   spares: 23 groups, 322 cells, 0 used, farthest logic cell 114.6 um from a group

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (``runs/top-24-signoff.rst``)
     - 1.3
   * - Top setup at SS, before and after recovery
     - +54.5 ps, +49.7 ps
     - +50.0 ps, +49.2 ps
   * - Top hold at FF, before and after recovery
     - +10.4 ps, +10.5 ps
     - +10.3 ps, +10.3 ps
   * - Tile setup and hold after recovery
     - +19.4 ps, +8.9 ps
     - +19.4 ps, +8.9 ps
   * - Top power, before and after recovery
     - 263.6 mW, 261.8 mW
     - 262.6 mW, 260.8 mW
   * - Tile power after recovery
     - 8.390 mW
     - 8.350 mW
   * - Sign-off drop of the recovered top
     - 1.051%
     - 1.068%
   * - Synthesized cells by sign-off's count, top
     - 26,284
     - 26,330
   * - Wire length of the top
     - 695,711 um
     - 699,220 um
   * - Timed endpoints of the top
     - 48,815
     - 48,880
   * - Flat timing, setup at SS and hold at FF
     - +15.3 ps, +9.0 ps
     - +15.3 ps, +9.0 ps
   * - Longest top chain
     - 5,033
     - 5,034

The tile's layout is 1.2's, so its timing is too. Its power fell by 0.5%
on the same layout, so the change comes from the workload run, which is the
top's release bench through the top's RTL; it was not traced further. The
power of the eight tiles counts in the top's figure, and the rest of the
top's 1 mW less was not traced either. The longest chain holds one flop
more. Flat timing equals 1.2's.

Not run in this record: the DRC windows beyond the deck's sample and the
seeded draws (``runs/drc-3-draws.rst``).

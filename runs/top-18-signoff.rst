Top run 18: make signoff from a fresh clone, whole
==================================================

``make signoff`` ran once on a fresh clone of commit ``03eb974``, whose
design inputs are those of ``cececdc`` (the commits after it change records
and documents only). ``build/`` was a link to the cache under
``/var/cache``, so the layouts and the recovery of both levels came back
from it, and the build steps took seconds. The four configurations ran one
at a time with ``--record``, at ``SIGNOFF_JOBS=12`` in place of the 6 of
run 17, then the project's own checks. The run took 2 h 5 min, from
21:28 to 23:34 UTC on 2026-12-24.

.. code-block:: text

   pass  build-tile (1 s)
   pass  build-top (10 s)
   pass  handoff (13 s)
   pass  gridder_tile (1317 s)
   pass  gridder_tile_eco (1106 s)
   pass  gridder (2469 s)
   pass  gridder_eco (2514 s)
   pass  flat-timing (28 s)
   pass  static-drop (16 s)
   pass  scan-tile (2 s)
   pass  scan-top (6 s)
   pass  reset (0 s)
   pass  vt-tile (5 s)
   pass  vt-top (14 s)
   signoff: all 14 steps passed

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS gridder_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gridder_tile_eco: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gridder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS gridder_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold
     - Power
     - Drop, worse rail
     - Cells synthesized
   * - ``gridder_tile``
     - +30.2 ps
     - +13.1 ps
     - 9.91 mW
     - 0.322%
     - 24,621
   * - ``gridder_tile_eco``
     - +18.7 ps
     - +12.4 ps
     - 9.71 mW
     - 0.321%
     - 24,621
   * - ``gridder``
     - +48.8 ps
     - +10.7 ps
     - 273.8 mW
     - 1.044%
     - 26,235
   * - ``gridder_eco``
     - +46.7 ps
     - +12.2 ps
     - 272.2 mW
     - 1.043%
     - 26,235

Every figure equalled its row in ``runs/signoff.csv`` from runs 17 and
the recovered top's run on ``cececdc``, so the file did not change. The
throughput on the sign-off bench was 562.43 M visibilities/s at every level
(goal 562). ``lock`` was N/A in the clone, which has no locked limits
beside it. DRC ran on the deck's sample of windows, 36 of the tile's 72 and
292 of the top's 1,456. LVS on ASAP7 traces the GDS's metal and vias to the
cells' pins and extracts no device.

The checks of ``gridder_eco``, from its log:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  size         2 of 2 items passed, 81 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  design       14 of 14 items passed, 129 s
   PASS  bench        16 of 16 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 158 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 305 s
   PASS  placement    4 of 4 items passed, 434 s
   PASS  rtl          6 of 6 items passed, 458 s
   PASS  frozen       22 of 22 items passed, 523 s
   PASS  gatesim      24 of 24 items passed, 605 s
   PASS  mutants      2 of 2 items passed, 851 s
   PASS  grid         7 of 7 items passed, 864 s
   PASS  power        4 of 4 items passed, 957 s
   PASS  crossings    11 of 11 items passed, 1000 s
   PASS  lvs          7 of 7 items passed, 1208 s
   PASS  parasitics   3 of 3 items passed, 1249 s
   PASS  electrical   13 of 13 items passed, 1249 s
   PASS  slack        42 of 42 items passed, 1250 s
   PASS  corners      11 of 11 items passed, 1250 s
   PASS  macros       15 of 15 items passed, 1340 s
   PASS  ir           2 of 2 items passed, 1495 s
   PASS  constrained  19 of 19 items passed, 1633 s
   PASS  clocks       16 of 16 items passed, 1633 s
   PASS  exceptions   3 of 3 items passed, 1633 s
   PASS  sdc          21 of 21 items passed, 1633 s
   PASS  routing      6 of 6 items passed, 2134 s
   PASS  drc          3 of 3 items passed, 2490 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared

Own checks
----------

.. code-block:: text

   hold_ps 32.1
   hold_boundary_ps 60.2
   hold_sram_ps 139.9
   setup_ps 15.2
   setup_boundary_ps 49.1
   flat timing at slow: PASS
   hold_ps 12.2
   hold_boundary_ps 17.3
   hold_sram_ps 41.2
   flat timing at fast: PASS
   ir: pass VDD worst drop 1.12% within 1.50%
   ir: pass VSS worst drop 0.99% within 1.50%
   SCAN PASS: 4 chains, longest 1026
   scan tile PASS
   SCAN PASS: 9 chains, longest 4990
   scan top PASS
   RESET PASS: control outputs known from 30.0 ns for 400 clk_reg cycles
   reset PASS
   vt: gridder_tile R 75.7%, L 16.9%, SL 7.5%, leakage at SS 254.76 uW
   vt: gridder R 92.7%, L 5.2%, SL 2.0%, leakage at SS 144.60 uW

The scan lines are of the recovered netlists, the tile first.

Flat timing warns in each session of 24 nets with several entries in the
parasitics, which the reader sums, as in run 10. Read after this run: they
are three nets of each of the eight tiles, and each is a top-level net that
joins two ports of the same tile. The top links the tile's four scan chains
into one, so ``scan_out[k]`` of a tile drives its own ``scan_in[k+1]``
(``_06641_`` to ``_06643_`` for ``u_tile0`` in ``build/top/eco/gridder.v``).
The tile's parasitics hold one entry for each of the two ports, and both
fall on the one flat net, so summing them counts the wire inside the tile on
both sides, which is right. These nets carry scan data only, which the
functional mode that flat timing applies holds off with ``scan_en`` at 0.

The whole of ``make signoff`` has now passed on one commit, so the closure
is met: every configuration gives SIGNOFF PASS and every own check passes.

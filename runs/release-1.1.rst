Release runs of 1.1
===================

``signoff run --release`` ran in the working tree of commit ``492f045``,
after the passing ``make signoff`` of ``runs/top-21-signoff.rst``, with the
locked limits beside it. The two configurations ran side by side, the
recovered tile at ``-j 4`` into ``build/signoff/release-tile-eco`` from
12:59 to 13:40 UTC and the recovered top at ``-j 8`` into
``build/signoff/release-top-eco`` from 12:59 to 13:53 UTC on 2026-12-25,
beside one tile DRC draw at ``-j 3``. The tree stayed at that commit, with
no file edited, until both had ended. The top's ``levels`` check read the
tile's report of ``make signoff`` (``build/signoff/tile-eco``). Both read
the layouts of the manifest: the tile's GDS whose SHA-256 begins
``f18ee0e5`` and the top's ``097b969b``.

Each check line of the two runs, as written:

.. code-block:: text

   gridder_tile_eco
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 31 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  structure    6 of 6 items passed, 85 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  frozen       16 of 16 items passed, 174 s
   PASS  lvs          7 of 7 items passed, 300 s
   PASS  routing      6 of 6 items passed, 341 s
   PASS  grid         7 of 7 items passed, 363 s
   PASS  crossings    4 of 4 items passed, 684 s
   PASS  parasitics   3 of 3 items passed, 735 s
   PASS  electrical   13 of 13 items passed, 735 s
   PASS  slack        30 of 30 items passed, 737 s
   PASS  corners      11 of 11 items passed, 738 s
   PASS  equiv        5 of 5 items passed, 867 s
   PASS  bench        15 of 15 items passed, 966 s
   PASS  rtl          6 of 6 items passed, 1395 s
   PASS  power        3 of 3 items passed, 1541 s
   PASS  exceptions   3 of 3 items passed, 1634 s
   PASS  constrained  19 of 19 items passed, 1634 s
   PASS  clocks       10 of 10 items passed, 1634 s
   PASS  sdc          20 of 20 items passed, 1635 s
   PASS  coverage     3 of 3 items passed, 1699 s
   PASS  ir           2 of 2 items passed, 1724 s
   PASS  gatesim      24 of 24 items passed, 2256 s
   PASS  drc          3 of 3 items passed, 2294 s
   PASS  mutants      2 of 2 items passed, 2461 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS gridder_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

   gridder_eco
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 83 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  bench        16 of 16 items passed, 167 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 290 s
   PASS  coverage     3 of 3 items passed, 311 s
   PASS  placement    4 of 4 items passed, 595 s
   PASS  rtl          6 of 6 items passed, 683 s
   PASS  frozen       22 of 22 items passed, 734 s
   PASS  gatesim      24 of 24 items passed, 904 s
   PASS  parasitics   3 of 3 items passed, 1090 s
   PASS  electrical   13 of 13 items passed, 1091 s
   PASS  slack        42 of 42 items passed, 1101 s
   PASS  corners      11 of 11 items passed, 1101 s
   PASS  grid         7 of 7 items passed, 1216 s
   PASS  mutants      2 of 2 items passed, 1264 s
   PASS  crossings    11 of 11 items passed, 1325 s
   PASS  power        4 of 4 items passed, 1392 s
   PASS  lvs          7 of 7 items passed, 1592 s
   PASS  clocks       16 of 16 items passed, 1671 s
   PASS  exceptions   3 of 3 items passed, 1671 s
   PASS  constrained  19 of 19 items passed, 1672 s
   PASS  sdc          21 of 21 items passed, 1672 s
   PASS  macros       15 of 15 items passed, 1869 s
   PASS  ir           2 of 2 items passed, 2116 s
   PASS  routing      6 of 6 items passed, 2260 s
   PASS  drc          3 of 3 items passed, 3207 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS gridder_eco: 31 passed; not applicable: antenna, rebuilt, faults

The figures equal those of ``make signoff`` (setup +20.5 and +56.9 ps, hold
+10.2 and +11.7 ps, 8.415 and 261.7 mW), and ``record`` found each main
figure within its bar of ``runs/signoff.csv`` (25 figures of the tile, 26 of
the top). Earlier release runs on the same design inputs, made before the
passing ``make signoff`` in the working tree of ``5ea3e12``, gave the same
verdicts.

Release runs of 1.2
===================

``signoff run --release`` ran on both recovered configurations after the
passing ``make signoff`` on ``5a6e0b7`` (``runs/top-24-signoff.rst``), in the
project's working tree, with the locked limits beside it:

- ``gridder_tile_eco`` on ``492318d`` at ``-j 4``, from 19:20 to 19:54 UTC,
  into ``build/signoff/release-tile-eco``, while ``make signoff`` ran the
  top's configurations in its clone;
- ``gridder_eco`` on ``edb74d3`` at ``-j 10``, from 20:38 to 21:28 UTC,
  into ``build/signoff/release-top-eco``, beside a sign-off run of the
  metal change of 1.2.1.

Both commits hold the design inputs of ``5a6e0b7``; the later ones add
``runs/signoff.csv`` as ``make signoff`` recorded it. While the runs went,
files that neither configuration reads were edited in the tree (the
records under ``runs/``, and the patches and design file of 1.2.1 under
``eco/`` and ``designs/gridder_saturated.json``). Both read the layouts of
the manifest, from the cache.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 37 s
   PASS  size         2 of 2 items passed, 79 s
   PASS  structure    6 of 6 items passed, 94 s
   PASS  design       14 of 14 items passed, 130 s
   PASS  grid         7 of 7 items passed, 151 s
   PASS  frozen       16 of 16 items passed, 192 s
   PASS  crossings    4 of 4 items passed, 194 s
   PASS  equiv        5 of 5 items passed, 249 s
   PASS  lvs          7 of 7 items passed, 297 s
   PASS  electrical   13 of 13 items passed, 333 s
   PASS  parasitics   3 of 3 items passed, 334 s
   PASS  corners      11 of 11 items passed, 336 s
   PASS  slack        30 of 30 items passed, 336 s
   PASS  routing      6 of 6 items passed, 479 s
   PASS  rtl          6 of 6 items passed, 963 s
   PASS  power        3 of 3 items passed, 1060 s
   PASS  coverage     3 of 3 items passed, 1166 s
   PASS  exceptions   3 of 3 items passed, 1174 s
   PASS  clocks       10 of 10 items passed, 1174 s
   PASS  constrained  19 of 19 items passed, 1174 s
   PASS  sdc          20 of 20 items passed, 1175 s
   PASS  bench        15 of 15 items passed, 1236 s
   PASS  ir           2 of 2 items passed, 1301 s
   PASS  drc          3 of 3 items passed, 1688 s
   PASS  gatesim      24 of 24 items passed, 1783 s
   PASS  mutants      2 of 2 items passed, 1969 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS gridder_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  bench        16 of 16 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 206 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 220 s
   PASS  placement    4 of 4 items passed, 501 s
   PASS  frozen       22 of 22 items passed, 710 s
   PASS  rtl          6 of 6 items passed, 748 s
   PASS  gatesim      24 of 24 items passed, 769 s
   PASS  parasitics   3 of 3 items passed, 1032 s
   PASS  electrical   13 of 13 items passed, 1035 s
   PASS  power        4 of 4 items passed, 1038 s
   PASS  slack        42 of 42 items passed, 1039 s
   PASS  mutants      2 of 2 items passed, 1048 s
   PASS  corners      11 of 11 items passed, 1051 s
   PASS  crossings    11 of 11 items passed, 1057 s
   PASS  grid         7 of 7 items passed, 1154 s
   PASS  lvs          7 of 7 items passed, 1360 s
   PASS  macros       15 of 15 items passed, 1716 s
   PASS  exceptions   3 of 3 items passed, 1736 s
   PASS  constrained  19 of 19 items passed, 1737 s
   PASS  clocks       16 of 16 items passed, 1737 s
   PASS  sdc          21 of 21 items passed, 1738 s
   PASS  ir           2 of 2 items passed, 1925 s
   PASS  routing      6 of 6 items passed, 2253 s
   PASS  drc          3 of 3 items passed, 2955 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS gridder_eco: 31 passed; not applicable: antenna, rebuilt, faults

In both, ``lock`` passed and ``record`` found every main figure within 2% of
``runs/signoff.csv`` (25 and 26 figures), and the top's ``levels`` check
passed on the tile's report of ``make signoff``. The recovered top read
the GDS of the manifest (SHA-256 beginning ``4dc546ad``).

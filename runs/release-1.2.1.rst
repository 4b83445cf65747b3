Release run of 1.2.1
====================

``signoff run signoff/gridder_saturated.toml --release -j 5 --out
build/signoff/release-saturated`` ran in a clean clone of ``d955c65``
beside the project's tree, with the locked limits beside it and the build
folder linked to the cache, from 00:26 to 01:54 UTC. It
started once ``make signoff`` on ``0498164`` (``runs/top-26-signoff.rst``)
had passed both tile configurations, so that the ``levels`` check read the
recovered tile's fresh report, and ran beside that ``make signoff``'s three
top configurations and the tile's DRC draws; the release run thus came
before ``make signoff`` had passed, not after it. ``d955c65`` holds the
design inputs of ``0498164``; the commits between them add the mutants of
the bit, documents and the script of the change's DRC windows, which no
check of this configuration reads. It read the layout of the 1.2.1
manifest from the cache (``gridder.gds`` ``b68b37fb``).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 83 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  design       14 of 14 items passed, 216 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 291 s
   PASS  crossings    11 of 11 items passed, 380 s
   PASS  bench        16 of 16 items passed, 490 s
   PASS  frozen       8 of 8 items passed, 645 s
   PASS  rtl          6 of 6 items passed, 824 s
   PASS  coverage     3 of 3 items passed, 932 s
   PASS  placement    4 of 4 items passed, 969 s
   PASS  grid         7 of 7 items passed, 1195 s
   PASS  lvs          7 of 7 items passed, 1448 s
   PASS  power        4 of 4 items passed, 1496 s
   PASS  gatesim      24 of 24 items passed, 1556 s
   PASS  electrical   13 of 13 items passed, 1556 s
   PASS  parasitics   3 of 3 items passed, 1558 s
   PASS  corners      11 of 11 items passed, 1559 s
   PASS  slack        42 of 42 items passed, 1561 s
   PASS  exceptions   3 of 3 items passed, 1950 s
   PASS  clocks       16 of 16 items passed, 1951 s
   PASS  constrained  19 of 19 items passed, 1951 s
   PASS  sdc          21 of 21 items passed, 1952 s
   PASS  macros       15 of 15 items passed, 2114 s
   PASS  ir           2 of 2 items passed, 2176 s
   PASS  routing      6 of 6 items passed, 2971 s
   PASS  mutants      2 of 2 items passed, 3501 s
   PASS  drc          3 of 3 items passed, 5299 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS gridder_saturated: 31 passed; not applicable: antenna, rebuilt, faults

``lock`` passed on the locked limits, ``levels`` on the recovered tile's
report, and ``record`` found every main figure within 2% of the rows that
the first passing run recorded in ``runs/signoff.csv``.

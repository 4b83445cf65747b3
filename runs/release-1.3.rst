Release runs of 1.3
===================

``signoff run --release`` ran on both recovered configurations after the
passing ``make signoff`` on ``50c8123`` (``runs/top-28-signoff.rst``), on a
fresh clone of ``255e3b1``, which adds ``runs/signoff.csv`` as that run
recorded it. The clone's build folder was a new, empty folder under
``/var/cache``: ``make`` built the tile and the top from the committed
files (11:05 to 11:21 UTC) and ``make bench-sources`` wrote the release
bench, with the locked limits beside the clone. Beside it ran seeded DRC
draws of the recovered top at ``-j 4`` in the project's tree.

- ``gridder_tile_eco`` at ``-j 10``, from 11:21 to 11:32 UTC, into
  ``build/signoff/tile-eco``, where ``gridder_eco`` reads its report;
- ``gridder_eco`` at ``-j 10``, from 11:32 to 11:53 UTC, into
  ``build/signoff/release-top-eco``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS gridder_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       22 of 22 items passed, 228 s
   PASS  slack        42 of 42 items passed, 437 s
   PASS  drc          3 of 3 items passed, 1258 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS gridder_eco: 31 passed; not applicable: antenna, rebuilt, faults

``record`` found every main figure within 2% of ``runs/signoff.csv``, and
the top's run gave the same setup (+49.2 ps), hold (+10.3 ps) and power
(260.78 mW) as ``make signoff``. The configurations before recovery,
``gridder_tile`` and ``gridder``, passed in ``make signoff`` and were not run
with ``--release``, as in earlier releases.

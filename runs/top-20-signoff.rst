Top run 20: make signoff of release 1.1
=======================================

``make signoff`` ran on a fresh clone of commit ``e934752``, whose design
inputs are those of release 1.1. ``build/`` was a link to the cache of
the same layouts, built in the main tree from the same commit's files, so
the build steps took seconds. The four configurations ran one at a time
with ``--record`` at ``SIGNOFF_JOBS=11``, then the own checks, from 07:55
UTC on 2026-12-25. Other runs shared the machine for part of it (a rebuild,
the tile's release run and DRC draws), which stretched the times. The run
failed on one own check, the top's scan shift.

.. code-block:: text

   pass  build-tile (2 s)
   pass  build-top (9 s)
   pass  handoff (12 s)
   pass  manifest (0 s)
   pass  gridder_tile (945 s)
   pass  gridder_tile_eco (826 s)
   pass  gridder (2340 s)
   pass  gridder_eco (2177 s)
   pass  flat-timing (23 s)
   pass  static-drop (15 s)
   pass  scan-tile (1 s)
   FAIL  scan-top (1 s)
   pass  reset (1 s)
   pass  vt-tile (4 s)
   pass  vt-top (14 s)
   signoff: FAILED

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
     - Cells placed
   * - ``gridder_tile``
     - +32.5 ps
     - +7.2 ps
     - 8.654 mW
     - 0.259%
     - 25,264
   * - ``gridder_tile_eco``
     - +20.5 ps
     - +10.2 ps
     - 8.415 mW
     - 0.253%
     - 25,264
   * - ``gridder``
     - +57.8 ps
     - +10.6 ps
     - 263.7 mW
     - 1.101%
     - 31,718
   * - ``gridder_eco``
     - +56.9 ps
     - +11.7 ps
     - 261.7 mW
     - 1.100%
     - 31,718

The tile's clock slew at TT is 43.1 ps against the bar of 60 ps, and its
port registers lie within 9.0 ps of the mean arrival (bar 44.45 ps). The
throughput on the sign-off bench was 562.43 M visibilities/s. ``lock`` was
N/A in the clone, which has no locked limits beside it. DRC ran on the
deck's sample of windows.

Rebuild
-------

A second fresh clone of ``e934752`` with an empty ``build/`` was built with
``make LEVEL=tile final final-views eco eco-views`` and ``make handoff``,
in two calls from 07:53 to 08:31 UTC, since the first call of ``make
handoff`` alone stopped for want of the tile's routed views (fixed in
``9711e12``). ``tests/check_manifest.sh`` then gave:

.. code-block:: text

   manifest: all 20 files of the hand-off equal doc/handoff.manifest

So the GDS, the netlists, the SPEF, the Liberty, the LEF, the SDC, the Vt
counts and the picture repeat byte for byte. The ``manifest`` step of
``make signoff`` itself read the cached hand-off. An earlier rebuild of
``85c0481`` from an empty build differed in every top file: the top's
synthesis had taken the tile's clock-gate group size from the environment
(fixed in ``6e08a95``), and a rebuild of ``6e08a95`` repeated all 20
files before the outlines were frozen.

The failed step
---------------

.. code-block:: text

   == scan-top: env SCAN_STAGE=eco tests/scan/run.sh top
   chain 7: 0 scan stops after _04821_

The path from the output FIFO's last flop on chain 7 to ``scan_out[7]``
runs through a ``CKINVDCx20`` that timing repair placed as a repeater, and
the tracer in ``tests/scan/chains.py`` followed only ``INV`` cells. It now
follows ``CKINV`` cells as inverters (``b22e030``), and on the same
recovered layout the shift passed:

.. code-block:: text

   SCAN PASS: 9 chains, longest 4990

``make signoff`` was not run whole again after the fix, so the release has
no whole passing run of it.

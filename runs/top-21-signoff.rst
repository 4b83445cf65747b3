Top run 21: make signoff of release 1.1, passing whole
======================================================

``make signoff`` ran on a fresh clone of commit ``adaadd3``, whose design
inputs are those of ``e934752`` (release 1.1) with the scan tracer's fix of
``b22e030``. ``build/`` was a link to the cache of the same layouts, so the
build steps took seconds and every layout, view and hand-off file is the one
that ``runs/top-20-signoff.rst`` read. The locked limits stood beside the
clone, so ``lock`` ran and passed in each configuration, one check more
than in run 20. The four configurations ran one at a time with
``--record`` at ``SIGNOFF_JOBS=12``, then the own checks, from 10:40 to
12:18 UTC on 2026-12-25 (1 h 38 min). A tile DRC draw at ``-j 3`` shared the
machine throughout.

.. code-block:: text

   pass  build-tile (2 s)
   pass  build-top (8 s)
   pass  handoff (12 s)
   pass  manifest (0 s)
   pass  gridder_tile (778 s)
   pass  gridder_tile_eco (745 s)
   pass  gridder (2122 s)
   pass  gridder_eco (2163 s)
   pass  flat-timing (25 s)
   pass  static-drop (15 s)
   pass  scan-tile (1 s)
   pass  scan-top (5 s)
   pass  reset (1 s)
   pass  vt-tile (4 s)
   pass  vt-top (14 s)
   signoff: all 15 steps passed

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS gridder_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gridder_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gridder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS gridder_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``--record`` left ``runs/signoff.csv`` unchanged in the clone: every
recorded figure repeated run 20's.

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
     - 261.7 mW (macros 250.6, own cells 11.16)
     - 1.100%
     - 31,718

The tile's clock slew at TT is 43.1 ps (bar 60 ps) and its port registers
lie within 9.0 ps of the mean arrival. The throughput on the sign-off bench
was 562.4 M visibilities/s. DRC ran on the deck's default sample of windows.

Own checks
----------

.. code-block:: text

   manifest: all 20 files of the hand-off equal doc/handoff.manifest
   flat timing at slow: setup_ps 15.4, setup_boundary_ps 61.4, hold_ps 26.0: PASS
   flat timing at fast: hold_ps 10.6, hold_boundary_ps 14.0, hold_sram_ps 57.9: PASS
   ir: pass VDD worst drop 1.12% within 1.50%
   ir: pass VSS worst drop 0.99% within 1.50%
   SCAN PASS: 4 chains, longest 1026          (tile)
   SCAN PASS: 9 chains, longest 4990          (top)
   RESET PASS: control outputs known from 30.0 ns for 400 clk_reg cycles
   vt: gridder_tile R 74.6%, L 16.6%, SL 8.8%, leakage at SS 240.34 uW
   vt: gridder R 93.3%, L 4.4%, SL 2.3%, leakage at SS 154.30 uW

The flat-timing lines are joined from the step's output. The top's scan
shift, which failed in run 20 on the tracer, passed with the tracer of
``b22e030``. This is the whole passing run of ``make signoff`` that release
1.1 needed.

Top 24: make signoff of release 1.2
===================================

``make signoff`` ran whole on a fresh clone of ``5a6e0b7`` beside the
project, with ``build/`` linked to the cache that held the layouts of the
1.2 builds (``runs/tile-15-spares.rst``, ``runs/top-22-spares.rst``), at
``SIGNOFF_JOBS=10``, from 18:20 to 20:38 UTC on 2026-12-25. The locked
limits stood beside the clone, so ``lock`` ran. The build steps remade the
views, streams and reports, whose scripts had changed in content since the
layouts were built, and the hand-off came out equal to
``doc/handoff.manifest`` (all 20 files). Other runs shared the machine: the
release run of the tile, the metal change of 1.2.1, a proof of it and a
first sign-off run on it.

.. code-block:: text

   pass  build-tile (85 s)
   pass  build-top (1137 s)
   pass  handoff (75 s)
   pass  manifest (0 s)
   pass  gridder_tile (1019 s)
   pass  gridder_tile_eco (1049 s)
   pass  gridder (2247 s)
   pass  gridder_eco (2579 s)
   pass  flat-timing (22 s)
   pass  static-drop (13 s)
   pass  scan-tile (2 s)
   pass  scan-top (6 s)
   pass  reset (0 s)
   pass  vt-tile (6 s)
   pass  vt-top (15 s)
   pass  spares-tile (1 s)
   pass  spares-top (7 s)
   signoff: all 17 steps passed

.. code-block:: text

   SIGNOFF PASS gridder_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gridder_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gridder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS gridder_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable under ``--record``, which wrote the new
figures into the clone's ``runs/signoff.csv``; they are committed as
``492318d`` and ``edb74d3``. The own checks gave:

.. code-block:: text

   setup_ps 15.3   (flat timing at SS)     hold_ps 9.0   (flat timing at FF)
   ir: pass VDD worst drop 1.12% within 1.50%
   ir: pass VSS worst drop 0.99% within 1.50%
   SCAN PASS: 4 chains, longest 1035
   SCAN PASS: 9 chains, longest 5033
   RESET PASS: control outputs known from 30.0 ns for 400 clk_reg cycles
   spares: 18 groups, 252 cells, 0 used, farthest logic cell 29.8 um from a group
   spares: 23 groups, 322 cells, 0 used, farthest logic cell 109.1 um from a group

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup
     - Hold
     - Power
     - Drop
   * - ``gridder_tile``
     - +29.5 ps
     - +7.0 ps
     - 8.620 mW
     - 0.350%
   * - ``gridder_tile_eco``
     - +19.4 ps
     - +8.9 ps
     - 8.390 mW
     - 0.350%
   * - ``gridder``
     - +54.5 ps
     - +10.4 ps
     - 263.6 mW
     - 1.052%
   * - ``gridder_eco``
     - +49.7 ps
     - +10.5 ps
     - 261.8 mW
     - 1.051%

Not run in this record: seeded DRC draws on the 1.2 layouts (sign-off's
DRC checked the deck's sample of windows), and the release runs, which are
in ``runs/release-1.2.rst``.

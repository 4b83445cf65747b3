Top 26: make signoff of release 1.2.1 on a fresh clone
======================================================

``make signoff SIGNOFF_JOBS=10`` ran on a fresh clone of ``0498164``, with
the build folder linked to the cache and the locked limits beside the
clone, from 23:17 to 03:00 UTC (3 h 42 min). Beside it ran the tile's seeded DRC
draws at ``-j 3``, the mutants of ``STATUS.SATURATED`` for 14 minutes, the
release run of ``gridder_saturated`` from 00:26 to 01:54 UTC
(``runs/release-1.2.1.rst``) and, from 02:00, a seeded DRC draw of the
1.2.1 top at ``-j 4``.

The build steps rebuilt the streams, views and extractions of both levels,
since ``flow/common/handoff.sh`` had changed and every output of a level
counts the common scripts; the rebuild repeated both manifests file for
file. In this commit ``make signoff`` ran the equivalence checker's proof of
the metal change in the background as a listed miss, which ended undecided
after 2,579 s of search; the summary below is the script's own.

.. code-block:: text

   pass  build-tile (69 s)
   pass  build-top (886 s)
   pass  handoff (101 s)
   pass  build-saturated (395 s)
   pass  manifest (0 s)
   pass  manifest-1.2.1 (0 s)
   pass  views-kept (0 s)
   pass  gridder_tile (1279 s)
   pass  gridder_tile_eco (1180 s)
   pass  gridder (2898 s)
   pass  gridder_eco (2919 s)
   pass  gridder_saturated (3393 s)
   pass  flat-timing (37 s)
   pass  static-drop (22 s)
   pass  scan-tile (1 s)
   pass  scan-top (10 s)
   pass  reset (0 s)
   pass  vt-tile (8 s)
   pass  vt-top (25 s)
   pass  spares-tile (2 s)
   pass  spares-top (10 s)
   pass  flat-timing-saturated (35 s)
   pass  static-drop-saturated (23 s)
   pass  scan-saturated (12 s)
   pass  reset-saturated (0 s)
   pass  vt-saturated (23 s)
   pass  spares-saturated (11 s)
   miss  equiv-saturated: the checker's proof did not pass (Verdict: INCONCLUSIVE); listed, see build/signoff/equiv-saturated.log
   signoff: all 27 steps passed; 1 listed misses

   SIGNOFF PASS gridder_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gridder_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gridder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS gridder_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS gridder_saturated: 30 passed; not applicable: antenna, rebuilt, faults, record

Own checks of the changed top
-----------------------------

The own checks of the changed top, with the recovered tile in its
instances:

.. code-block:: text

   flat timing at slow: setup_ps 15.3, hold_ps 22.1
   flat timing at fast: hold_ps 9.0
   ir: pass VDD worst drop 1.12% within 1.50%
   ir: pass VSS worst drop 0.99% within 1.50%
   SCAN PASS: 9 chains, longest 5033
   RESET PASS: control outputs known from 30.0 ns for 400 clk_reg cycles (patched RTL)
   vt: gridder R 91.2%, L 5.9%, SL 2.9%, leakage at SS 182.70 uW
   spares: 23 groups, 322 cells, 52 used

Each equals the 1.2 top's own figure of the same run: the change's logic is
on no path that sets flat timing, its few cells move the drop by less than
the figure's last digit, the chains are unchanged in length, and the spares
were RVT cells already counted in the Vt mix.

After this run
--------------

With the base's synthesis stages as hints, the checker's proof passed
(``runs/top-25-saturated-eco.rst``), and ``75791b7`` made it a step of
``make signoff`` again. On the clone, after this run, ``make LEVEL=top saturated-equiv`` at
``75791b7`` is the step that replaces the listed miss; it was run in the
project's tree (EQUIVALENT in 53 s), not in the clone, and ``make signoff``
has not run in full since.

Release 1.3
===========

Release 1.3 mends ``STATUS``, which read all idle for a few cycles after a
tile posted a finished subgrid, while the subgrid had still to leave on the
drain port. A post now holds ``DRAIN_IDLE`` at 0 for ``POST_COVER`` cycles
(5), so a subgrid counts as queued from its post (:doc:`interface`,
:doc:`top`). ``STATUS.SATURATED`` of 1.2.1 stands in ``rtl/`` with it, and
the top is laid out again from its RTL. The tile, both outlines, the pins,
the port budgets and every limit are 1.2's; the top's LEF and every view of
the tile equal 1.2's by checksum, and the tile's func SDC differs in
comments alone. ``runs/top-27-status-cover.rst`` gives the build and
``runs/top-28-signoff.rst`` the sign-off.

Changes
-------

- The register block's ``post_cover_q`` (three flops) is loaded with
  ``POST_COVER`` by any post and counts down; ``DRAIN_IDLE`` reads 0 while
  it is not zero. ``gridder`` sets ``POST_COVER`` from ``WEST_TAPS``,
  ``EAST_TAPS`` and ``CROSS_STAGES``.
- ``sat_any_q`` and ``saturated_q`` of 1.2.1 are part of ``rtl/``. The
  metal change, its configuration and its mutants left the build for
  ``eco/saturated``.
- The release bench is the locked bench with ``tests/bench/gridder_tb.patch``
  (:doc:`verification`, Release bench). Both levels' designs read it.
- ``make signoff`` runs four configurations and compares the top's LEF and
  the tile's views with 1.2's manifest (``tests/check_kept.sh``).
- The tile's functional constraints state the SRAM clocks' lead of 90 ps in
  their comments; no value changed.

Sign-off of release 1.3
-----------------------

``make signoff`` passed all 19 steps on a fresh clone of ``50c8123`` in
1 h 5 min at ``SIGNOFF_JOBS=10``, on layouts that a first run of the same
layout inputs (``34e7daf``) had built from an empty folder and matched to
``doc/handoff.manifest``; that first run stopped at the tile's bench, which
still read the locked bench (``runs/top-28-signoff.rst``). All four
configurations gave SIGNOFF PASS with ``--record``, the hand-off equalled
its manifest, the kept files equalled 1.2's, and every own check passed.
``signoff run --release`` then gave SIGNOFF PASS for ``gridder_tile_eco``
(29 checks) and ``gridder_eco`` (31 checks) on a fresh clone of ``255e3b1``,
built from an empty folder (``runs/release-1.3.rst``).

Before and after
----------------

Figures of 1.2 are from ``make signoff`` on ``5a6e0b7``, and of 1.3 from
``make signoff`` on ``50c8123``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Top setup at SS, before and after recovery
     - +54.5 ps, +49.7 ps
     - +50.0 ps, +49.2 ps
   * - Top hold at FF, before and after recovery
     - +10.4 ps, +10.5 ps
     - +10.3 ps, +10.3 ps
   * - Top power after recovery, own cells
     - 261.8 mW, 11.31 mW
     - 260.8 mW, 11.25 mW
   * - Sign-off drop after recovery
     - 1.051%
     - 1.068%
   * - Top cells placed, synthesized
     - 31,812, 26,003
     - 32,172, 26,404
   * - Top hold buffers
     - 2,407
     - 2,431
   * - Top RVT and SLVT
     - 91.2%, 2.9%
     - 91.0%, 2.9%
   * - Flat timing, setup at SS and hold at FF
     - +15.3 ps, +9.0 ps
     - +15.3 ps, +9.0 ps
   * - Tile power after recovery
     - 8.390 mW
     - 8.350 mW
   * - Mutants caught, top
     - 93.3%, 95% in control
     - 93.3%, 95% in control

Hand-off
--------

``doc/handoff.manifest`` is the manifest of release 1.3, which ``make
signoff`` repeated from a fresh clone built from an empty folder:

.. code-block:: text

      191974376  52fdcb4b833e35f0b93380f0c1e8736b814e3722660c602379cd5edd55e577bd  gridder.gds
          73772  d546af396721e7aeb98708c3e0f65c6fe3e48a250576e887a30f69f8fd1e5854  gridder.lef
        1106047  cb249059905628bc409630e07e8ad73057ae5704ba81d6613723575bc1f40cae  gridder.png
      114519836  b91a1b83a08e5c6ac1118adbb707d767a0a9572abd529f790a21500b32e3fe76  gridder.spef
        7711682  c085e9dda55a2e44ca2483416524166671fb81169819bdd92f1c98e9ea28ebab  gridder.v
             98  5576fb3a43a3436dcf8d83ad15c983518b25b5066ae4b9378732fdd248c44660  gridder.vt_counts.txt
         772323  aa7cdcaa12a3761bdd2f87e60216b511af095e9f250589074bf11b7a8f3a8155  gridder_fast.lib
           5698  98fed0206418e6c0e5d5434510bc361db191920be8722f25c48ecca6e04b3cb4  gridder_func.sdc
           4570  aaa52e0e52c0c78639537ee1a08eb39045db5ee062623f623c7f61eb6ce798f2  gridder_shift.sdc
         751967  f36ccf0df50ee084f2566ba5b267363878118fdce7b5a5c9824daec3e12a1dfd  gridder_slow.lib
         113017  a450cedc5e6d0186fbfef765a7d9bdc518ed9ea4ae1ea25c3eb5e79dbd349a7f  gridder_tile.lef
       40586152  3e88f5bc2e158f809a0ded27c28a072b5288c5b40b1cf8641e99e77286567dc3  gridder_tile.spef
        3125654  9e96c901a6187085d370b66c92275f5acc12f33bc261f73d715f665db53a9a19  gridder_tile.v
            101  fecf7f333f912bfd05593286a6b6b0fff036b73f2edac3debe5dfd69c606d5bc  gridder_tile.vt_counts.txt
        1935628  13f8f611efbea6a92a8d66914bca6ba225c67424013087a5e2a6f14846fc0cfd  gridder_tile_fast.lib
           3061  ddaf44d61b1a62cc21d867fd7ba7f0e18debe523585edb2f387c936224e451d5  gridder_tile_func.sdc
            944  875afb87cb2efad871547449f17cbd0ca11fcdc0775c2144c8d9152315709450  gridder_tile_shift.sdc
        1855939  1abb79c382b5fcf3fd6e22dd21346112044119491385740afac3ce3a3fc9e8b0  gridder_tile_slow.lib
        1855803  25fcbda9aa6b1e1444f7641e379a863e289954f2c405f53f71fcecd8d231d30d  gridder_tile_typical.lib
         774231  652498dee0b89e1020518bbba914e42746fc4ed7ac6e54e29dcd7c97ce921400  gridder_typical.lib

Release 1.2.1
=============

Release 1.2.1 adds ``STATUS`` bit 3, ``SATURATED`` (:doc:`interface`), as a
change of function in metal alone on the recovered top of 1.2. The tile,
both outlines, the pins, the port budgets and every limit are 1.2's. No cell
is added, removed, moved or resized: spare cells of 1.2's base take the
function, joined by new wires on the signal layers. The RTL and the bench of
the base stay frozen; the change is ``eco/saturated/rtl.patch`` (the register
block) and ``eco/saturated/tb.patch`` (the reference model and the bench),
which make applies to a copy. The change script is
``flow/top/eco/saturated.tcl``, the configuration
``signoff/gridder_saturated.toml``, and ``runs/top-23-saturated-eco.rst`` and
``runs/top-25-saturated-eco.rst`` give its four attempts. The design inputs
are those of commit ``0498164``. From release 1.3 these files stand in
``eco/saturated``, outside the build, and run at commit ``7fbab34``.

The change
----------

- Each slot's four saturation count inputs (``stat_sat``) are registered in
  a spare flop of their own near them, cleared by the core reset as the
  counters are (``sat_any_q``); ``SATURATED`` is set by any of the eight,
  held, and cleared by ``CLEAR_COUNTS`` or a core reset, the clear winning
  in the cycle of a saturation. It reaches the ``STATUS`` read through the
  register that 1.2 held at 0.
- 52 spares in 9 of the top's 23 groups: 9 flops, 38 two-input and and-or
  gates, 2 inverters and 3 ``BUFx2`` as repeaters; 101 nets touched by the
  script and routed again, 177 by sign-off's count. The spares used and
  left in each group are listed in ``runs/top-25-saturated-eco.rst``; the
  other 14 groups are untouched.
- The frozen table starts from the 1.2 recovered top's layout and keeps the
  base layers, the pins, the outline, the clock tree and the power grid's
  layers (M8, M9, V7, V8); sign-off found 0 changes in each, and 0 cells
  added, removed, moved or resized.

Sign-off of release 1.2.1
-------------------------

``make signoff`` passed all 27 steps on a fresh clone of ``0498164`` in
3 h 42 min at ``SIGNOFF_JOBS=10``, with the layouts in the cache and the
locked limits beside the clone (``runs/top-26-signoff.rst``). All five
configurations gave SIGNOFF PASS with ``--record``, both hand-offs equalled
their manifests, the kept views equalled 1.2's, and every own check of the
recovered and of the changed top passed. At that commit the equivalence
checker's proof of the change ran beside the steps as a listed miss and
ended undecided; it has since passed with the base's synthesis stages as
hints (``runs/top-25-saturated-eco.rst``), and ``make signoff`` runs it as a
step from ``75791b7``:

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

.. code-block:: text

   SIGNOFF PASS gridder_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gridder_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gridder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS gridder_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS gridder_saturated: 30 passed; not applicable: antenna, rebuilt, faults, record

The five runs' recorded figures equalled the rows of ``runs/signoff.csv``,
which therefore did not change; ``gridder_saturated``'s rows are those of its
first passing run (``runs/top-25-saturated-eco.rst``).

``signoff run --release`` on ``gridder_saturated`` passed in a clean
clone of ``d955c65``, which holds the same design inputs
(``runs/release-1.2.1.rst``); it ran beside the top configurations of that
``make signoff``, before the latter had passed:

.. code-block:: text

   SIGNOFF PASS gridder_saturated: 31 passed; not applicable: antenna, rebuilt, faults

``lock``, ``levels`` (on the tile's report of that ``make signoff``) and
``record`` (26 figures within 2%) passed. The release runs of
``gridder_tile_eco`` and ``gridder_eco`` are 1.2's (``runs/release-1.2.rst``):
their inputs are unchanged, and they were not run again.

Before and after
----------------

Figures of 1.2 are from ``make signoff`` on ``5a6e0b7``, and of 1.2.1 from
``make signoff`` on ``0498164``; flat timing, the own drop analysis, the scan
shift and the Vt mix come from their own checks. The tile is 1.2's in both.

.. list-table::
   :header-rows: 1

   * - Figure of the recovered top
     - 1.2
     - 1.2.1
   * - Cells placed, spares apart / spares / spares in use
     - 31,812 / 322 / 0
     - 31,812 / 322 / 52
   * - Setup at SS / at FF
     - +49.7 / +219.7 ps
     - +45.9 / +218.1 ps
   * - Hold at SS / at FF
     - +29.1 / +10.5 ps
     - +29.1 / +10.5 ps
   * - Flat timing with the recovered tile, setup at SS / hold at FF
     - +15.3 / +9.0 ps
     - +15.3 / +9.0 ps
   * - Static drop, sign-off, VDD / VSS
     - 1.051% (worse rail)
     - 1.047% / 1.050%
   * - Own drop analysis, VDD / VSS
     - 1.12% / 0.99%
     - 1.12% / 0.99%
   * - Power at the workload
     - 261.8 mW
     - 261.2 mW
   * - Scan chains through the top, longest
     - 9, 5,033 flops
     - 9, 5,033 flops
   * - Reset check
     - pass
     - pass, on the patched RTL
   * - SLVT / RVT
     - 2.9% / 91.2%
     - 2.9% / 91.2%
   * - Wire length
     - 695,711 um
     - 697,306 um
   * - Timed endpoints
     - 48,815
     - 48,835

The change's own paths are not the worst: setup at SS is set by a path of
the base, ``access_word[7]`` into ``counter[2][1][19]``, at +45.9 ps, where
1.2's worst was ``u_dispatcher.grant[15]`` into a clock gate's enable at
+49.7 ps; how much the rerouted neighbours slowed the counter path was not
measured. Hold at FF is set by ``drop_q[21]`` into ``drop_q[22]``'s scan
input, as in 1.2. The worst slew
is the base's ``sram_clock_staging_b22_1/A``, 0.276 ns at SS. The power on
the same workload run reads 0.56 mW less than 1.2's; the cause was not
traced.

Hand-off
--------

At commit ``7fbab34``, ``make LEVEL=top saturated-handoff`` builds the
hand-off of 1.2.1 into ``build/handoff-1.2.1``.
``eco/saturated/handoff-1.2.1.manifest`` is its manifest, which ``make
signoff`` repeated there. ``tests/check_kept.sh`` compared it with the 1.2
hand-off: ``gridder.lef``, the top's two
SDC files and every view of the tile (LEF, netlist, SPEF, the three Liberty
files, both SDC files and the Vt counts) are 1.2's by size and SHA-256. The
top's GDS, netlist, SPEF and Liberty are new.

.. code-block:: text

      191947398  b68b37fb447e4de1d03e48e5c9a2cab955ebb0a724104cf8aaeebbda74dedfcb  gridder.gds
          73772  d546af396721e7aeb98708c3e0f65c6fe3e48a250576e887a30f69f8fd1e5854  gridder.lef
        1121043  b534dafbce68cee6cb10841cf5569cb2c8d19aa10be68bb480ed71984b94899a  gridder.png
      114736429  864b9f300e2967211f01bd5e7625d009bca0a97ff20d8047cb3983f78585a7a8  gridder.spef
        7680693  61bc63d7c49221f2391fbedb7c7a152881b61836d290038aac0ad3fc1aa020e7  gridder.v
             98  7eb5b403f4e8a409449f82f21393f43a5f48048c78163d3938196385c97050da  gridder.vt_counts.txt
         771628  9bfe369702896905cea1101b90fd9d2e195c8f9c3ef109520f1712e962d52974  gridder_fast.lib
           5698  98fed0206418e6c0e5d5434510bc361db191920be8722f25c48ecca6e04b3cb4  gridder_func.sdc
           4570  aaa52e0e52c0c78639537ee1a08eb39045db5ee062623f623c7f61eb6ce798f2  gridder_shift.sdc
         761126  797388bb140299beedd94a5a0728a018f2d5c8d71da69eaf3d1582aec2d652e9  gridder_slow.lib
         113017  a450cedc5e6d0186fbfef765a7d9bdc518ed9ea4ae1ea25c3eb5e79dbd349a7f  gridder_tile.lef
       40586152  3e88f5bc2e158f809a0ded27c28a072b5288c5b40b1cf8641e99e77286567dc3  gridder_tile.spef
        3125654  9e96c901a6187085d370b66c92275f5acc12f33bc261f73d715f665db53a9a19  gridder_tile.v
            101  fecf7f333f912bfd05593286a6b6b0fff036b73f2edac3debe5dfd69c606d5bc  gridder_tile.vt_counts.txt
        1935628  13f8f611efbea6a92a8d66914bca6ba225c67424013087a5e2a6f14846fc0cfd  gridder_tile_fast.lib
           3061  7d5a959e4bd6b4961e93dbc0211296a1c1f38195965590c7ad22d633e038593a  gridder_tile_func.sdc
            944  875afb87cb2efad871547449f17cbd0ca11fcdc0775c2144c8d9152315709450  gridder_tile_shift.sdc
        1855939  1abb79c382b5fcf3fd6e22dd21346112044119491385740afac3ce3a3fc9e8b0  gridder_tile_slow.lib
        1855803  25fcbda9aa6b1e1444f7641e379a863e289954f2c405f53f71fcecd8d231d30d  gridder_tile_typical.lib
         777036  b565f7b1d36f3e074fa9105c5b19088cbd1ec4bb3d90738a9a1732bdf3fa96b2  gridder_typical.lib

Releases 1.2 and 1.2.1 are built from commit ``7fbab34``, where ``make
signoff`` rebuilds both hand-offs equal to their manifests, now
``doc/handoff-1.2.manifest`` and ``eco/saturated/handoff-1.2.1.manifest``.


Release 1.2
===========

Release 1.2 puts spare cells into the base of both levels, so that a later
change of function can be made in metal alone. The RTL, the testbench, the
outlines, the pins, the port budgets and every limit are those of 1.1. Both
LEFs and the SDC files equal 1.1's byte for byte. The design inputs are
those of commit ``5a6e0b7``, and ``runs/tile-15-spares.rst`` and
``runs/top-22-spares.rst`` give the builds.

Changes
-------

- 18 groups of 14 spare cells in the tile and 23 at the top, 1.0% of each
  level's placed cells, placed by k-means over the placed logic, denser at
  the control logic, and held in place (``doc/tile.rst`` and
  ``doc/top.rst``, Spare cells).
- The spare flops are clocked from the ungated ``clk_core`` (one top group
  from ``clk_reg``) and lie on the chains, which hold 36 flops more in the
  tile and 46 more at the top.
- ``make LEVEL=tile spares`` and ``make LEVEL=top spares`` fail on a spare
  that is missing, in another cell or no longer held, and report the spares
  that a change has used. ``make signoff`` runs both.
- Spare cells are a class of their own in the cell tables (:doc:`power`,
  :doc:`top`) and stay out of the comparison with the specification's cell
  counts.

Sign-off of release 1.2
-----------------------

``make signoff`` passed all 17 steps on a fresh clone of ``5a6e0b7`` in
2 h 18 min at ``SIGNOFF_JOBS=10``, with the layouts in the cache and the
locked limits beside the clone (``runs/top-24-signoff.rst``). All four
configurations gave SIGNOFF PASS with ``--record``, the hand-off equalled
``doc/handoff.manifest``, and every own check passed:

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

The figures that ``--record`` wrote are committed in ``runs/signoff.csv``.
``signoff run --release`` then ran in the project's working tree, whose
design inputs were those of ``5a6e0b7`` throughout (``runs/release-1.2.rst``):

.. code-block:: text

   SIGNOFF PASS gridder_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gridder_eco: 31 passed; not applicable: antenna, rebuilt, faults

In both, ``lock`` passed and ``record`` found every main figure within 2% of
``runs/signoff.csv`` (25 and 26 figures), and the top's ``levels`` check
passed on the tile's report. The design is signed off: each configuration
gave SIGNOFF PASS, each of the project's own checks passed, and both
release runs passed.

Before and after
----------------

Figures of 1.2 are from ``make signoff`` on ``5a6e0b7``; flat timing, the
own drop analysis and the Vt mix come from its own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Tile cells placed, spares apart / spares
     - 25,264 / 0
     - 25,355 / 252
   * - Tile utilization
     - 59.9%
     - 60.3%
   * - Tile, power at the workload, routed / recovered
     - 8.654 / 8.415 mW
     - 8.620 / 8.390 mW
   * - Tile setup at SS, routed / recovered
     - +32.5 / +20.5 ps
     - +29.5 / +19.4 ps
   * - Tile hold at FF, routed / recovered
     - +7.2 / +10.2 ps
     - +7.0 / +8.9 ps
   * - Tile static drop, recovered, worse rail
     - 0.253%
     - 0.350%
   * - Tile SLVT / RVT, recovered
     - 8.8% / 74.6%
     - 10.0% / 75.3%
   * - Top cells placed, spares apart / spares
     - 31,718 / 0
     - 31,812 / 322
   * - Top utilization
     - 55.6%
     - 55.7%
   * - Top power, routed / recovered / own cells recovered
     - 263.7 / 261.7 / 11.16 mW
     - 263.6 / 261.8 / 11.31 mW
   * - Top setup at SS, routed / recovered
     - +57.8 / +56.9 ps
     - +54.5 / +49.7 ps
   * - Top hold at FF, routed / recovered
     - +10.6 / +11.7 ps
     - +10.4 / +10.5 ps
   * - Top static drop, sign-off / own analysis
     - 1.100% / 1.12% and 0.99%
     - 1.051% / 1.12% and 0.99%
   * - Top SLVT / RVT, recovered
     - 2.3% / 93.3%
     - 2.9% / 91.2%
   * - Flat timing, setup at SS / hold at FF
     - +15.4 / +10.6 ps
     - +15.3 / +9.0 ps

Placement round the held groups moved the logic, so hold repair took 218
buffers more in the tile and 251 more at the top, and the recovery left a
few more cells at lower thresholds. The top's own cells take 0.15 mW more,
which holds the clock pins of the 46 spare flops and the added hold
buffers; the split between them was not measured. Utilizations are
sign-off's, the 1.1 figures derived from its recorded cell area.

Hand-off
--------

``doc/handoff-1.2.manifest`` is the manifest of release 1.2, which ``make
signoff`` repeated from a fresh clone. ``gridder.lef``, ``gridder_tile.lef``
and the four SDC files equal 1.1's.

Release 1.1 stays buildable from commit ``492f045``: its design inputs are
those of ``e934752``, and a rebuild of ``e934752`` repeated every file of its
manifest below.


Release 1.1
===========

Release 1.1 recovers power and area that the layouts of release 1.0 held
without need. The RTL, the outlines, the pins, the port budgets, the
testbench and every limit are those of 1.0; both abstracts equal 1.0's in
size and in every pin, and the tile's LEF is 1.0's byte for byte. The
design inputs are those of commit ``e934752``. ``runs/tile-14-recovery.rst``
and ``runs/top-19-recovery.rst`` give each step with its figures, and
:doc:`power` the breakdown by class.

Changes
-------

- Synthesis groups up to 32 registers of one enable behind a clock gate in
  the tile (583 gates to 154), and runs at high effort at both levels.
- The tile's timing-driven placement keeps no buffers of its own, and the
  repairs after it add only what the placed and clock-tree timing needs.
- Hold repair at both levels may take the library's hold buffers, and the
  tile's hold margin is 5 ps in place of 15. The tile's chains take the
  flops of one clock net in turn.
- The tile's clock tree is built to 70 ps at SS with 4x and 8x buffers. The
  top keeps 1.0's tree, SRAM branches and gate groups, with the reasons in
  ``runs/top-19-recovery.rst``.
- The router's crosstalk buffering is off in the tile too; it had added no
  cell there.
- The tile's core is set by sites and rows, and the pins that the pin
  placer put in 1.0 are placed from 1.0's LEFs, so neither follows the
  netlist.
- A rebuild repeats the hand-off: the top's SRAM clock buffers are named by
  branch, build and index, the streams carry no write time, and the
  hand-off's SPEF files carry a fixed date (``SOURCE_DATE_EPOCH``, by default
  the epoch), so the SPEF's date is fixed rather than left out of the
  checksum. ``make signoff`` compares the hand-off with
  ``doc/handoff.manifest``.

Sign-off of release 1.1
-----------------------

``make signoff`` passed all 15 steps on a fresh clone of ``adaadd3``,
whose design inputs are those of ``e934752`` with the scan tracer's fix of
``b22e030``, with the layouts in the cache (``runs/top-21-signoff.rst``).
All four configurations gave SIGNOFF PASS with ``--record`` and the locked
limits, ``runs/signoff.csv`` stayed unchanged, and the hand-off equalled
``doc/handoff.manifest``:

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

An earlier run on ``e934752`` (``runs/top-20-signoff.rst``) gave the same
figures and failed only its top scan shift, in the project's chain tracer,
which did not yet follow clock inverters.

``signoff run --release`` then ran on both recovered configurations in the
working tree of ``492f045``, with the locked limits beside it and the tree
unchanged while they ran (``runs/release-1.1.rst``):

.. code-block:: text

   SIGNOFF PASS gridder_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gridder_eco: 31 passed; not applicable: antenna, rebuilt, faults

In both, ``lock`` passed and ``record`` found each main figure in
agreement with ``runs/signoff.csv`` (25 and 26 figures); the top's
``levels`` check passed on the tile's report. Release runs on the same
design inputs, made before the passing ``make signoff`` in the working tree
of ``5ea3e12``, gave the same verdicts.

The design is signed off: each configuration gave SIGNOFF PASS, each of
the project's own checks passed, and both release runs passed.

A second fresh clone of ``e934752`` was rebuilt from an empty ``build/``,
and every one of the 20 files of its hand-off equalled the manifest.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Tile cells, placed / synthesized
     - 27,863 / 24,621
     - 25,264 / 22,990
   * - Recovered tile, power at the workload
     - 9.705 mW
     - 8.415 mW
   * - Recovered tile, setup / hold
     - +18.7 / +12.4 ps
     - +20.5 / +10.2 ps
   * - Recovered tile, SLVT / RVT
     - 7.5% / 75.7%
     - 8.8% / 74.6%
   * - Top cells, placed / synthesized
     - 30,972 / 26,235
     - 31,718 / 26,003
   * - Recovered top, power / own cells
     - 272.2 / 11.28 mW
     - 261.7 / 11.16 mW
   * - Recovered top, setup / hold
     - +46.7 / +12.2 ps
     - +56.9 / +11.7 ps
   * - Recovered top, SLVT / RVT
     - 2.0% / 92.7%
     - 2.3% / 93.3%
   * - Flat timing, setup at SS / hold at FF
     - +15.2 / +12.2 ps
     - +15.4 / +10.6 ps
   * - Static drop, sign-off / own analysis
     - 1.043% / 1.12% and 0.99%
     - 1.100% / 1.12% and 0.99%
   * - DRC windows checked, tile / top
     - 36 / 292 (one draw)
     - 72 of 72 / 625 of 1,214 with layout

Goals of the release: the recovered tile's power (at most 8.74 mW) is met
at 8.415 mW. Its placed cells (at most 25,076) are missed at 25,264, and
the top's own cells (at most 10.15 mW) are missed at 11.16 mW; the README
gives what limits each.

Hand-off
--------

The manifest of release 1.1, which ``doc/handoff.manifest`` held until
release 1.2 and a rebuild of ``e934752`` repeats:

.. code-block:: text

      191851702  097b969bcddcaa5de5db2561ee4f2178d608503e1d756a9a07432187bb6555d7  gridder.gds
          73772  d546af396721e7aeb98708c3e0f65c6fe3e48a250576e887a30f69f8fd1e5854  gridder.lef
        1114073  79c4b7c849af2b8b8ae5140115bd369c21870a7b9a2c87f4b3b19dcb6db3952b  gridder.png
      114115996  ea881feb4de3a109f83bdafdfb7b2a1c5330bc713daed88e881474310ac67155  gridder.spef
        7596943  1a22625a8646e999e0fd708e5265f9c046b4811ce2163793b60a6f185e09395a  gridder.v
             98  7c57d38ae2f67dfccdc40a067c4e5e4899b97493cb091133bb64d6d6a6229f4f  gridder.vt_counts.txt
         778172  6105b4162855ea91a6ba6ff61c3b1f6e02c7295c04292151fdc8a928b48c5f20  gridder_fast.lib
           5698  98fed0206418e6c0e5d5434510bc361db191920be8722f25c48ecca6e04b3cb4  gridder_func.sdc
           4570  aaa52e0e52c0c78639537ee1a08eb39045db5ee062623f623c7f61eb6ce798f2  gridder_shift.sdc
         749487  4680edb7066f67641218ecbe2f35391c782d29b93ee1fa1824f78d6b6573b350  gridder_slow.lib
         113017  a450cedc5e6d0186fbfef765a7d9bdc518ed9ea4ae1ea25c3eb5e79dbd349a7f  gridder_tile.lef
       40408601  98f1a36cd026b185b78410b927d5f659e1da5d972ffd9e4ce7cc1a22021524b9  gridder_tile.spef
        3092922  0e072695ee218366905320434be2a9581f102e6ee31301173d65e95f60bcac2f  gridder_tile.v
            100  f8ac3e46e9e4679247a4f011e7690932b6aff9f3a7b640424e323ce46cc83099  gridder_tile.vt_counts.txt
        1872772  29a626567665c5b43f27f144fe05e46b5369d2cd845055e47be804ffce09dc64  gridder_tile_fast.lib
           3061  7d5a959e4bd6b4961e93dbc0211296a1c1f38195965590c7ad22d633e038593a  gridder_tile_func.sdc
            944  875afb87cb2efad871547449f17cbd0ca11fcdc0775c2144c8d9152315709450  gridder_tile_shift.sdc
        1794479  13d4e2c563ebbcdff6e6865297d07382ddcd25322b8c0b9be8637056cb53d411  gridder_tile_slow.lib
        1853421  d1e92b8bcb5bbd5cb7f32ed628a32281073fff3c15512709f590b6f5456db4fb  gridder_tile_typical.lib
         779883  b35f319d3b31895679c2e80ab697e4749819ee48a0a9d8a37000fd2f5e751943  gridder_typical.lib


Release 1.0
===========

Release 1.0 of the gridder hard macro is the recovered design, after the
leakage recovery of both levels. Its figures and views come from commit
``edb6f83``, on which both release runs ran. The design inputs (RTL,
constraints, flow scripts and settings) are those of commit ``cececdc``; the
commits after it change records and documents only. No tag marks the
release; the commit that adds this document is ``1ef6fff``.

Release 1.0 stays buildable from that commit. A run of ``make signoff`` on a
fresh clone of ``1ef6fff`` with an empty ``build/``, made after the release
and not recorded under ``runs/``, rebuilt both levels, passed all 14 steps
and repeated every recorded figure. Its hand-off did not repeat the manifest
below byte for byte: the top's SRAM clock buffers take
their names from a clock, the streams carry their write time and the SPEF
files their date, so ``gridder.v``, ``gridder.spef``, ``gridder_tile.spef``
and ``gridder.gds`` differ from one build to the next. Release 1.1 removes
those causes.

Verdicts
--------

``signoff run --release`` applies the release bars, under which no item may
be open. It ran in the working tree of ``edb6f83``, with the locked limits
beside it, one configuration at a time at ``-j 12``, on
2026-12-24 and 25: the recovered tile from 23:37 to 23:55 UTC, into
``build/signoff/tile-eco`` (the folder whose report the top's ``levels``
check reads), then the recovered top from 23:55 to 00:33 UTC, into
``build/signoff/release-top-eco``. Both read the layouts that ``make
signoff`` had used, from the cache. The tree was that commit throughout,
except that in the first minutes of the tile's run two record files
(``README.rst`` and ``runs/top-18-signoff.rst``), which no check reads, were
edited and then restored.

.. code-block:: text

   SIGNOFF PASS gridder_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gridder_eco: 31 passed; not applicable: antenna, rebuilt, faults

In both, ``lock`` passed against the locked limits and ``record`` found every
main figure within 2% of ``runs/signoff.csv`` (25 and 26 figures), and the
report lists no check as not run. The recovered top read the GDS whose
SHA-256 begins ``9877ba84``, the file of the manifest below.

``make signoff`` ran whole from a fresh clone of ``03eb974``, whose design
inputs are those of this release, in 2 h 5 min (``runs/top-18-signoff.rst``):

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

The design is signed off: each configuration gave SIGNOFF PASS and each of
the project's own checks passed, in the runs above.

Figures
-------

From the release runs on ``edb6f83``; flat timing, the Vt mix and the cell
leakage from ``make signoff`` on ``03eb974``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Tile after recovery
     - Top after recovery
   * - Setup slack at SS, 5% OCV
     - not negative at 889 ps
     - +18.7 ps
     - +46.7 ps
   * - Hold slack at FF and SS
     - not negative
     - +12.4 ps
     - +12.2 ps
   * - Flat timing, both levels together
     - not negative
     - -
     - setup +15.2 ps at SS, hold +12.2 ps at FF
   * - Power at TT, sign-off's workload
     - none set
     - 9.71 mW
     - 272.2 mW, estimate
   * - Static drop, VDD / VSS
     - 0.5% tile, 1.5% top
     - 0.321%, worse rail
     - 1.043%, worse rail; own analysis 1.12% / 0.99%
   * - Vt mix, SLVT / RVT
     - at most 32% / at least 35%
     - 7.5% / 75.7%
     - 2.0% / 92.7%
   * - Cell leakage at SS
     - none set
     - 254.76 uW
     - 144.60 uW
   * - Cells
     - ``cells`` of 54,000 and 32,000, of which synthesis may hold 1.5 times
     - 24,621 synthesized, 27,863 placed
     - 26,235 synthesized, 30,972 placed
   * - Outline
     - 7,192.1 um2 and 143,965 um2
     - 59.994 x 119.88 um
     - 556.58 x 258.66 um, notch 222.64 x 116.37 um
   * - Throughput on the sign-off bench
     - at least 562 M visibilities/s
     - 562.43 M visibilities/s (the top's bench)
     - 562.43 M visibilities/s
   * - Mutants caught, all and control
     - 85% and 70%
     - 93.3% and 100%
     - 93.3% and 95%
   * - Coverage, lines and branches
     - 90%
     - 100% and 100%
     - 99.7% and 99.7%

Hand-off
--------

``make handoff`` gathers the views of the recovered design into
``build/handoff/`` with a ``MANIFEST`` of sizes and SHA-256 sums.
:doc:`integration` says where each view comes from. The manifest of this
release:

.. code-block:: text

      192232306  9877ba846721e80e542f8c8503ce9b78647f6971f220628e75fb6f7aedd8b1fc  gridder.gds
          73772  d546af396721e7aeb98708c3e0f65c6fe3e48a250576e887a30f69f8fd1e5854  gridder.lef
        1114212  bf3863ec0bccd843495a7bc5a149f9f5a9efd86dff6998a628bf5bac1f20ca82  gridder.png
      113879329  a9e2d299727693165a4baac59849623554ffe48839762901a3cc8dda9d530be9  gridder.spef
        7774902  4e406dae92aab76da17f302647f9184ca7e58e1473ffeeec9ecf99d2e987af14  gridder.v
             98  eff60a17e265f064ff1a80b3f30455a7d5b265663df4bb6de3a1684d60efa0bc  gridder.vt_counts.txt
         773117  e6508dced4454e023aacd69aa62b53c033138abe69d39925288d1583bca05c4f  gridder_fast.lib
           5698  98fed0206418e6c0e5d5434510bc361db191920be8722f25c48ecca6e04b3cb4  gridder_func.sdc
           4570  aaa52e0e52c0c78639537ee1a08eb39045db5ee062623f623c7f61eb6ce798f2  gridder_shift.sdc
         766914  d3d5f4cb87becdb18b3acb4fd50e2a2c77a8e8412b172b9fd00f29162edd7af4  gridder_slow.lib
         113017  a450cedc5e6d0186fbfef765a7d9bdc518ed9ea4ae1ea25c3eb5e79dbd349a7f  gridder_tile.lef
       42251001  eb39ab8d25ffc209cac2e1aad2def3e1dc51ecb86c9ff7c8ad859055368a8cc7  gridder_tile.spef
        3319745  e3b6e1959215a952d555006d4f9ccce5b7b05fd6dea1aace3bf4b8d9a379149c  gridder_tile.v
            100  65feee3b6e309607b26e7bb088e1de1b86d60d14296374e49e15438f0a6c0e02  gridder_tile.vt_counts.txt
        1938728  a1a21b4577d138b7596ac7ac0acd5b3a3729e518dd6ab8ba91e19face6726a5e  gridder_tile_fast.lib
           3061  7d5a959e4bd6b4961e93dbc0211296a1c1f38195965590c7ad22d633e038593a  gridder_tile_func.sdc
            944  875afb87cb2efad871547449f17cbd0ca11fcdc0775c2144c8d9152315709450  gridder_tile_shift.sdc
        1786392  4688e48add76163c4b95398fb93c7ce26355b65bb613e0490eda223f116a5606  gridder_tile_slow.lib
        1849486  d19926b0aa5469c5dfb742d05c83b96bebbaf86af101aa982c9231ed381ef974  gridder_tile_typical.lib
         777157  468312852e2a33c0eac7dd7ce25dfa0741190d6d10d6b5cd32717d4f445d9861  gridder_typical.lib

Open
----

``signoff/pending`` is empty: no item of the sign-off command is open. These
weaknesses are known and stand in this release:

- Power and drop at both levels rest on the SRAMs' typical views and on
  ``power.macro_mw`` for their own power, so they are estimates. Timing
  through the SRAMs at SS and FF is their typical view derated by 10%.
- The tile was built with the router's buffering against crosstalk, which
  the top leaves out (``runs/top-16-cell-classes.rst``). It was not rebuilt
  without it, so the tile may hold buffers that no limit asks for.
- The recovery reads its constraints before its parasitics. Its figures
  agreed with sign-off's, and the order was left as it is.
- The flow's port-path setup of the top differs from sign-off's by about
  3.6 ps, from the register that each takes as the reference of the port
  budgets (``runs/top-15-hold-correlation.rst``).
- Flat timing counts the port budgets from the mean clock arrival over the
  tiles' flops too, about 50 ps earlier than the top alone
  (``runs/top-17-signoff.rst``). The top's recovery keeps 45.6 ps of setup
  to cover it.
- Synthesis warns of an index of the output FIFO that can leave its
  range. The index is not reachable out of range, and the warning stands.
- Mutants survive the sign-off bench: 8, 29 and 109 of the top's default
  draw and 3 and 18 of the tile's. :doc:`verification` says why the ports
  cannot show them; each was applied to a copy of the RTL and passed the
  twelve bench runs. Mutant 18 is equivalent by reading the RTL, which no
  tool proved.

Not run
-------

- DRC on every window: the deck checks a sample, 292 of the top's 1,456
  windows of 10 um and 36 of the tile's 72, drawn by the default seed.
- LVS at device level: the kit has no LVS deck, so sign-off traces the GDS's
  metal and vias to the cells' pins and extracts no device. The SRAMs and,
  at the top, the tiles are taken as their LEF pins.
- Antenna rules: the kit has none.
- Timing at SS and FF through an SRAM model of that corner, since none
  exists.
- Pattern generation for scan: the scan benches shift a pattern through
  every chain, and no stuck-at coverage was computed.
- Nothing has been made in silicon.

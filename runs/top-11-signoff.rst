Top run 11: sign-off by group
=============================

Each group of ``signoff run signoff/gridder.toml`` was run on its own on the
routed top of run 9, with ``--only GROUP --out build/signoff/top-GROUP``.
The configuration now names the flow's outputs (``build/top/1_synth.v``,
``build/top/final/gridder.def``, ``build/top/handoff/gridder.gds``) and the
tile's routed views and stream.

.. list-table::
   :header-rows: 1

   * - Group
     - Verdict
     - Checks
   * - early (on a placed DEF)
     - PARTIAL, all pass
     - lock, placement, constrained, exceptions, sdc
   * - function
     - FAIL on a pending row only
     - design, bench, coverage, mutants pass; gatesim passes every run
   * - logic
     - PARTIAL, all pass
     - size, structure, equiv, rtl, crossings; frozen N/A
   * - timing
     - PARTIAL, all pass
     - parasitics, electrical, slack, corners, clocks, constrained,
       exceptions, sdc
   * - layout
     - FAIL
     - placement, grid, macros, routing pass; power and ir stop; antenna N/A
   * - decks
     - FAIL
     - lvs passes but for a pending row; drc fails two rules

.. code-block:: text

   figures: period_ns=0.889 setup_slack_ns=0.094086 hold_slack_ns=0.008914 timed_endpoints=48677
   figures: bench_mvis_per_s=562.43 bench_cycles=9588

What each run changed
---------------------

The early run first failed ``sdc`` on ports that the locked budgets leave
open in ``func``: ``scan_in``, ``scan_out`` and the drivers of the clocks,
resets and ``scan_en``. Each has a ``[[timing.port]]`` entry now. An output
budget of 0 ns is refused ("max above 0"), so ``scan_out`` has 100 ps in
``func``.

The first timing run failed ``parasitics`` on the 64 shared tie nets, which
repeated their tie cells' names and which sign-off's own netlist reader took
for one identifier, and ``electrical`` on 27 ports with no buffer. Both were
mended in the flow (run 9).

The logic run listed 16 unread inputs (``reg_addr[1:0]`` and
``reg_wdata[31:18]``, which the interface ignores) and eight crossings from
``scan_in``, which ``func`` cuts by a false setup path, into the tiles'
scan inputs. The first now stand under ``[[allow]]`` and the second as a
static crossing in ``func``, each with its reason. The register port's
request and acknowledge synchronizers, its held fields and read data, and
both resets pass as listed.

The first LVS found the three mirrored tiles below their places: the DEF
reader reads the tile as an empty cell and puts a mirrored one at the DEF's
point unshifted. ``flow/top/gds.py`` now sets each tile instance on its
outline, and LVS traced every connection of the stream.

DRC, on 292 of the die's 1,456 windows, failed two rules that stock blocks
do not break:

.. code-block:: text

   fail rule/M6.W.2: 1521 of 'Max. vertical width of M6 : 640nm'
   fail rule/M7.W.3: 36 of 'M7 horizontal width may not be an even integer multiple of its minimum width'

The M6 markers are the via stacks of the grid from M5 to M8, whose M6 metal
spans the 2 um of an M8 strap. Capped at seven rows of cuts, the stack's
M6 is 0.534 um tall, but its M7 metal is then short enough for M7.W.3,
which bars M7 shapes under 641 nm tall that are an even multiple of the
minimum width across: three cuts at 0.08 um make 0.192 um. The whole run
on that layout (below) found 1,684 such markers and no M6.W.2. The cuts of
the stacks, and of the tiles' M6 to M7 vias, whose 0.192 um metal at the
tiles' edges gave the first 36 markers, now stand 0.09 um apart: 0.122 um
of M7 on the rows' straps and 0.482 um on the SRAMs'. The drop that the
flow estimates on the final database is 1.51% on VDD and 1.35% on VSS,
against 1.37% and 1.23% with the uncapped stacks.

Whole run
---------

``signoff run signoff/gridder.toml -j 4 --out build/signoff/top-whole``
ran on the layout with the capped stacks at 0.08 um in 76 minutes.

.. code-block:: text

   SIGNOFF FAIL gridder (not signed off): 25 passed; failed: levels; open: power, ir, drc, record; not applicable: frozen, antenna, rebuilt, faults
   figures: ... setup_slack_ns=0.040551 hold_slack_ns=0.01028 ... cell_area_um2=5874.2

``levels`` failed only on a stale pending row. Every other check passed or
stands on a pending row: ``drc`` on M7.W.3, ``power`` and ``ir`` on the
locked ``macro_mw``, and ``record`` because the run was not recorded.

Final layout
------------

The timing and layout groups, the decks, and the logic checks with
gate-level simulation were run again on the final layout, with the
stacks' cuts at 0.09 um, each with ``-j 4``.

.. code-block:: text

   timing,layout: SIGNOFF PARTIAL gridder (not signed off): 12 passed; open: power, ir; not applicable: antenna
   figures: ... setup_slack_ns=0.1031 hold_slack_ns=0.003405 ... cell_area_um2=5757.1
   decks: PASS lvs 7 of 7 items; FAIL drc 3 of 4 items
           fail pending/*: nothing fails under the pending row gridder:drc: remove the row

DRC found no marker of a rule that stock blocks do not break, on 292 of
the 1,456 windows (65 minutes); the one failing item is the pending row that
no longer covers a failure. The logic group's verdict on this layout is
in ``build/signoff/top-logic``.

What stays open
---------------

``power`` and ``ir`` stop before they compute: the locked limits give
``macro_mw`` to ``fakeregfile_128x64``, which the layout at ``LANES = 4``
does not have. Sign-off's static drop is therefore not measured. The flow's
own estimate, 1.51% on VDD, is 0.01 points over the top's 1.5% share at an
estimated power, with the feed points of ``[power] sources``: 16 um bumps
on M9, one of each rail in about every 40 um square. The pending rows
``gridder:gatesim``, ``gridder:lvs``, ``gridder:drc`` and
``gridder:levels`` no longer cover a failure and fail as stale. No run was
recorded (``--record``), so ``record`` stays open. The whole run was not
repeated on the final layout. The hold slack at sign-off is 3.4 ps. A
shift simulation of the chains and flat timing across both levels are not
part of this run.

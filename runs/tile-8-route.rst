Tile run 8: clock tree, routing and the finished block
======================================================

The placed tile of run 7 was taken through four new stages: the clock tree
with repair at both corners (``7_cts``), global route with repair on the
routes' parasitics and the antenna check (``8_groute``), detailed route
(``9_route``) and fill with the final figures at the slow, fast and typical
corners (``10_finish``). Every stage now times four scenes, ``func`` and
``shift`` at SS and at FF. ``make final`` copies the last stage to
``build/tile/final`` and streams its GDS, and ``make final-views`` writes the
abstract and one timing view per corner.

The tree is built with LVT buffers (x4, x8, x12) and a BUFx12 root, its wires
estimated on M5, with a skew bound of 30 ps and a slew aim of 50 ps at SS.
Before the tree, every port gets a buffer of its own (340 inputs and 330
outputs), because sign-off asks for one at each port that switches. After
the tree the constraints are read again with the tree marked built, so the
port budgets count from the mean arrival. A first trial of the tree, without
the port buffers and before any repair, missed setup by 12.8 ps and hold by
52.7 ps (SS) and 32.8 ps (FF):

.. code-block:: text

   clockgate$_184/GCLK ... u_sequencer.product_re[19]/CLK       215.9 (late)
   g_lane[0].u_lane.re_high[25]/CLK                              182.1 (early)
   setup -12.8 ps   hold -52.7 ps (SS)   -32.8 ps (FF)
   bank_rd_data[158] -> g_lane[2].u_lane.captured[30]   hold -32.8 ps (FF)

The setup miss is the lane product path of run 7 with 5% derate on the
unshared part of a 200 ps tree. The hold misses are mostly port inputs, whose
0 ps minimum delay now counts from the mean arrival while the capturing
register sits later in the tree. In that trial, repair at both corners
closed both with a hold margin of 10 ps, 1,094 hold buffers and 5,934
threshold swaps. The stage itself, with the port buffers, gave the figures
below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup func SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Latency SS (ps)
   * - ``6_detail`` (ideal clock)
     - 25,764
     - 60.3%
     - +20.3
     - -9.7
     -
     -
   * - ``7_cts``
     - 27,339
     - 62.4%
     - +24.8
     - +25.0
     - +10.0
     - 182 to 236
   * - ``8_groute``
     - 27,605
     - 62.8%
     - +20.1
     - +22.1
     - +10.0
     - 176 to 231
   * - ``9_route``, extracted
     - 27,605
     - 62.8%
     - +23.6
     - +15.3
     - +2.4
     - 162 to 213
   * - sign-off timing
     - 
     - 
     - +30.6
     - +16.1
     - +2.3
     - 187 (mean)

Latencies in the flow's rows are the earliest early and the latest late
arrival, derates included. Global route ended with no overflow (227 tracks
over at the first routes, 0 after the extra rounds), the detailed route with
no violation after six rounds (2,133 at the first), and the technology LEF
holds no antenna rule, so the antenna check found nothing. ``--only timing``
passed every check: slack, clocks (skew 21 ps, port registers within 14 ps
of the mean, clock slew 32 ps at TT), electrical, sdc, constrained and
exceptions. The flow's extraction and sign-off's agreed within 7 ps on setup
and 0.1 ps on FF hold.

Not decided here: the FF hold slack of 2.3 ps leaves nothing for the top's
flat timing (run 9), and power, drop, DRC and LVS were not yet run on this
layout. The FF libraries' XNOR2 and XOR2 RVT cells lack one arc group that
the SS ones have, so the flow's FF scene skips it (STA-1122); sign-off reads
one corner a session and is not affected.

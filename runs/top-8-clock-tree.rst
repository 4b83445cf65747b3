Top run 8: clock tree and the SRAM clock schedule
=================================================

The tree drives the eight tile clock pins, the top's flops and clock
gates, and the 130 SRAM clock pins, each behind its own gate. The tile pins
are reached early by the tile's insertion delay, which the tree builder
reads from the routed tile's view (``max_clock_tree_path``, 172 ps at the
slow corner in the middle of its table). The SRAM pins are due 50 ps ahead
of the tile port flops of their slot, which the tile pin reaches after that
insertion delay, because the SRAM view asks 50 ps of hold at every corner.

First tries
-----------

The SRAM gates were first taken off the clock net before the tree and each
hung afterwards on the tree driver whose arrival best met its target. Two
faults showed. The wrapper's ``ICGx1`` takes some 200 ps to drive an SRAM
clock pin of 25 fF, so no tree net was early enough, and the gates went to
drivers up to 200 um away. And every gate added wire to a branch of the
register tree, which made the registers behind it late: the tree's latency
rose from 446 ps to 699 ps and the SRAM pins missed their targets by -284
to +287 ps, which hold repair then met with 9,282 buffers.

.. code-block:: text

   DBG hang2 sram_err min -284.3 med 103.9 max 286.8 latency 114.5:699.3

A branch hung on the port's own net slowed the whole tree by some 600 ps,
because the port's driver is its model's ``BUFx2``.

The schedule
------------

``flow/top/cts.tcl`` now sizes the SRAM gates to ``ICGx4_ASAP7_75t_L`` and
takes them off the clock net before the tree. After the tree, the gates of
each bank column get a branch of their own: a small head buffer beside a
tree driver on the way from the root buffer to the tile's clock pin, then a
chain of ``BUFx12`` spaced from there to the column as repeaters. The
chain is lengthened while the pins come early and shortened, or hung one
level higher, while they come late, until the pins meet the target within
8 ps; two rounds correct what later branches add to earlier ones. The
staging SRAMs are due 50 ps ahead of the mean arrival at the top's flops,
from the nearest flop on an ungated branch.

.. code-block:: text

   clock: sram_clock_slot4_copy1 hangs 1 + 1 buffers 3 levels above its reference, 8.7 ps from its target
   clock: sram_clock_slot6_copy1 hangs 1 + 3 buffers 2 levels above its reference, -8.8 ps from its target

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Gates hung on drivers
     - Branches by slot, one tail
     - Branches by column
   * - SRAM pin against target
     - -284 to +287 ps
     - -12 to +14 ps
     - -12 to +14 ps
   * - Register latency
     - 699 ps
     - 476 ps
     - 429 ps
   * - Hold buffers behind the tree
     - 9,282
     - 1,110
     - 826
   * - Worst clock pin slew, routed
     -
     - 104 ps
     - 72 ps

The error after the tree's repair is the last column, from
``build/top/reports/8_cts.sram_clocks.rpt``. One tail buffer for a slot's
16 gates, over both columns, left 85 to 90 ps of slew at the gates, and a
leaf that reached round tile 0 for a gate in the west block left 104 ps.
Each column has its own branch now, and the tree builder's clusters are
bounded to 40 um (``CTS_CLUSTER_DIAMETER``).

At the final routed database the tile pins arrive from 224.6 ps and the
latest register at 464.0 ps at the slow corner (133.9 and 282.5 ps at the
fast), so most of that spread is the tile pins' planned lead. The tree
builder made 384 buffers and reports 267.4 to 456.1 ps over its sinks
before the SRAM branches, and the SRAM pins stand -10.3 to +14.4 ps from
their targets after repair, with 467 hold buffers behind the tree.
``clk_reg`` has 18 buffers, 211.0 to 212.4 ps.

Not checked
-----------

Flat timing across both levels, which would show whether the SRAMs really
lead the tile port flops by 50 ps inside the tile, was not run. The lead
rests on the tile view's insertion delay.

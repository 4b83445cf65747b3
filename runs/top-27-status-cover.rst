Top 27: the post cover of DRAIN_IDLE, laid out as release 1.3
=============================================================

``STATUS`` read 0x0000FF07 for a few cycles after a tile posted a finished
subgrid, while that subgrid had still to leave on the drain port. The tile's
idle reaches the register block through the slot's west stages and one
register. The post reaches the drain queue through the east stages and the
queue's pending register, and ``drain_idle`` comes back through the two-stage
status pipe and one more register. For tile 5, with two east stages and no
west stage, ``TILE_IDLE[5]`` read 1 about two cycles after the post and
``DRAIN_IDLE`` read 0 only about six cycles after it, so for four cycles
neither bit covered the subgrid. Every slot with more east stages than west
ones had such a window. Staging and the tiles have none: the last grant of a
buffer takes the tile's credit, and ``tile_quiet`` falls in the cycle in
which the buffer's release raises ``staging_empty``, both one register from
the register block.

The fix holds ``DRAIN_IDLE`` at 0 for ``POST_COVER`` cycles after any post
arrives in the register block, which counts a subgrid as queued from its post.
``gridder`` sets ``POST_COVER`` from the stage parameters, the largest east
minus west difference (2) plus the pending register, the two status stages
and the input register, less the cover's own register: 5. It takes three
flops. 1.2.1's ``STATUS.SATURATED`` went into ``rtl/`` with it, so the top
was laid out again from its RTL on 1.2's frozen floorplan, outline and pins,
and the metal change of 1.2.1 left the build (``eco/saturated``).

The tile is unchanged. Its build from an empty folder gave 1.2's LEF,
netlist, SPEF, Liberty and Vt counts byte for byte; its func SDC differs in
comments. The top was built with ``make LEVEL=top final-handoff
routed-timing eco eco-views eco-routed-timing`` at 4 threads, in about
13 minutes from synthesis to the recovered views, on commit ``34e7daf``.

.. code-block:: text

   FLOW-040 26404 cells, 5992 of them registers, area 52552.7; the clock of 889 ps is met with 3 ps to spare
   cell classes of build/top/eco/gridder.odb: spares=322 flops=5992 logic=18623 clock_gates=869
     clock_buffers=427 port_buffers=288 repeaters=2650 restructured=812 hold_buffers=2431 ... total=32494
   equivalence, 12_finish against rtl/: Verdict: EQUIVALENT (exit 0)
   signoff --only slack,electrical, gridder_eco: setup_slack_ns=0.049245 hold_slack_ns=0.010254

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Synthesized cells
     - 26,003
     - 26,404
   * - Flops
     - 5,980
     - 5,992
   * - Placed cells, spares apart
     - 31,812
     - 32,172
   * - Hold buffers
     - 2,407
     - 2,431
   * - Clock tree buffers
     - 438
     - 427
   * - Flow's setup at SS after routing
     - +56.1 ps
     - +53.9 ps
   * - Flow's setup at SS after recovery
     - +48.8 ps
     - +53.9 ps
   * - Flow's hold at FF after recovery
     - +10.5 ps
     - +10.3 ps
   * - Sign-off setup and hold of the recovered top (slack check alone)
     - +49.7 ps, +10.5 ps
     - +49.2 ps, +10.3 ps
   * - RVT and SLVT shares after recovery
     - 91.2% and 2.9%
     - 91.0% and 2.9%

Synthesis gave 401 cells more than 1.2's for twelve flops and their logic.
The flops are 8 of ``sat_any_q``, ``saturated_q`` and the three of the cover.
The rest is restructuring by synthesis and the repairs, which start from a
different netlist. The cause was not traced cell by cell.

The bench sweep of ``STATUS`` (``doc/verification.rst``, Release bench)
failed on 1.2.1's RTL with 15 bad reads, 12 of them all idle, failed with the
cover one cycle short (2 reads, tile 5), and passed on the 1.3 RTL. Sign-off
of every level is in ``runs/top-28-signoff.rst``.

Not run here: the proof of the recovered top's netlist, since the recovery
swaps cells between flavours of one footprint and sign-off's frozen check
keeps its logic.

Tile 14: power and area recovery
================================

The recovered tile of release 1.0 held 27,863 placed cells for 24,621
synthesized and gave 9.705 mW at the sign-off workload (9.91 mW before the
leakage recovery). This record follows each class of cells to its cause.
Every run below was a whole tile build (``make LEVEL=tile final``) in a
work tree of its own at 4 threads, on commit ``fbb3d37`` with the changes
named. Cells come from ``make LEVEL=tile cell-classes``. Power comes from
``signoff run signoff/gridder_tile.toml --only power`` on the routed tile,
before the leakage recovery, so it compares with 1.0's 9.91 mW.

Causes
------

Crosstalk buffering. With the router's buffering against crosstalk turned
off from global placement, as at the top, the tile's netlist at global
placement was byte for byte that of 1.0, and the routed tile again held
27,863 cells. The tile never had such buffers. The hook stays, so that
both levels are built alike.

Clock gates. The activity of the workload (sign-off's power check on 1.0)
gives every gate's open share as its gated clock's toggles over the
clock's. No gate was open in more than 47% of cycles: 165 gates with 1,455
registers opened in under 5%, and 403 gates with 2,352 registers in 20 to
47%. Every group is worth its gate. The waste was the group size: synthesis
split the registers of each enable into gates of six, the drive of the
smallest gate, so 100 enables took 583 gates. Gates of up to 32 registers
(``CLOCK_GATE_MAX_BITS``) leave 154 gates for the same 3,893 gated
registers.

Repeaters. Timing-driven global placement added 1,124 buffers and kept sizes of
its own, made on ideal clocks. With ``-keep_resize_below_overflow 0`` it
keeps none, setup at global placement reads -115 ps, and the repairs of
the placed and clock-tree stages buffer only what the tree's timing needs.

Hold buffers. Of 1,365 hold buffers, 555 sat on scan paths from one flop's
output to the next flop's scan input and 614 behind input port buffers.
The margin of 15 ps dated from before the flow's extraction matched
sign-off's. At 5 ps it leaves 900. The platform keeps the library's hold
buffers (``HB1xp67`` to ``HB4xp67``) from use, so each port path took two
or three of the smallest plain buffers; hold repair now may take them, and
a port path takes one. A scan path needs a buffer where its two flops hang
on different branches: the worst one left reads

.. code-block:: text

    91.1   clock network delay (launch, FF)
   105.7   clock network delay (capture)
   -12.2   clock reconvergence pessimism
    25.7   clock to QN            8.6   library hold time
     7.0   slack (MET)

so the chains now take the flops of one clock net one after another within
each band (``flow/common/scan.tcl``).

Clock tree. The tree was built to 50 ps at SS with 12x buffers and gave
32.6 ps at TT against sign-off's bar of 60 ps. Built to 70 ps with 4x and
8x buffers, the tile's tree takes 42 buffers for 105, and its class falls
from 0.92 to 0.66 mW (t4 against t5).

Synthesis at high effort gives 22,990 cells for 23,643.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change, cumulative
     - Synthesized
     - Placed
     - Gates
     - Hold
     - Repeaters
     - Tree
     - Setup / hold FF (flow)
     - Power
   * - 1.0
     - as released
     - 24,621
     - 27,863
     - 583
     - 1,365
     - 1,247
     - 96
     - +24.1 / +13.2
     - 9.91
   * - t1
     - crosstalk buffering off
     - 24,621
     - 27,863
     - 583
     - 1,365
     - 1,247
     - 96
     - +24.1 / +13.2
     -
   * - t2
     - hold margin 5 ps
     - 24,621
     - 27,398
     - 583
     - 900
     - 1,247
     - 96
     - +24.6 / +6.1
     -
   * - t4
     - gates of up to 32, placement keeps no buffers
     - 23,643
     - 26,168
     - 154
     - 1,043
     - 551
     - 105
     - +22.6 / +7.1
     - 8.89
   * - t5
     - hold buffer cells, tree of 4x and 8x at 70 ps
     - 23,643
     - 26,224
     - 154
     - 1,082
     - 653
     - 42
     - +17.9 / +5.8
     - 8.61
   * - t6
     - chains follow clock nets
     - 23,643
     - 25,971
     - 154
     - 911
     - 734
     - 49
     - +21.8 / +7.0
     -
   * - t7
     - synthesis at high effort
     - 22,990
     - 25,392
     - 154
     - 858
     - 827
     - 46
     - +24.1 / +7.0
     - 8.58
   * - t8
     - t7, hold margin 2 ps at global route
     - 22,990
     - 25,394
     -
     -
     -
     -
     - +24.3 / +7.3
     -
   * - t9
     - t7, hold repaired after detailed route on sign-off's extraction
     - 22,990
     - 25,412
     -
     -
     -
     -
     - +22.0 / +8.5
     -

Power is in mW, on each run's own outline. t5's tree saved 0.26 mW against t4, mostly in the tree's
own buffers, at the cost of more scan-path hold buffers, which t6 then
took back. t7 holds the released settings; its power classes are clock
1.415, sequential 3.144 and combinational 4.024 mW.

The frozen outline
------------------

Runs t1 to t9 still sized the core from the synthesized cells at 58%
utilization, as 1.0's floorplan did, so the outline shrank with the cells
(t7: 58.752 x 117.72 um, and the top with it to 550.75 x 254.34 um), and
the pin placer, whose choice follows the netlist, moved 108 of the south
edge's pins. The outline and the pins are frozen, so the released tile
keeps 1.0's core of 1,071 sites by 436 rows (59.994 x 119.88 um) and 1.0's
south-edge pins, which ``flow/common/pins_from_lef.py`` wrote from 1.0's
LEF into ``flow/tile/south_pins.tcl``. The tile's abstract then equals
1.0's in size and in all 688 pins. On the frozen outline the settings of t7
give 25,264 placed cells: 4,104 flops, 18,432 logic, 154 clock gates, 71
tree buffers, 678 port buffers, 834 repeaters, 314 restructured, 672 hold
buffers and 5 others. Setup reads +27.1 ps and hold at FF +6.9 ps in the
flow.

The cell goal
-------------

The goal of at most 25,076 placed cells is missed by 188 at 25,264 (316 at
25,392 on t7's smaller outline). Three
attempts on the hold buffers, the largest class that layout adds, did not
close it: the chains that follow clock nets (t6, 253 fewer cells), a hold
margin of 2 ps at global route (t8, no change), and hold repair after
detailed routing on sign-off's extraction (t9, 20 more cells, since the
routed wires need the same buffers). What limits it is hold on the scan
paths at FF: 8 ps of uncertainty and 8.6 ps of library hold against 25 ps
from clock to output leave some 8 ps for skew between neighbours on
different branches, against 5% derates on a 100 ps tree. The 672 port
buffers were left alone: they keep every register off the top's wires.

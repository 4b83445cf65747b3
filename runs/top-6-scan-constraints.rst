Top run 6: reset copy, shift constraints, ties and scan
=======================================================

The placement run of run 5 left four faults in the top's flow: synthesis
stopped on the core reset's copy in ``clk_reg``, the shift mode read about
-4 ns on every clock-gate enable, 4,098 tie cells stood in the channels, and
the top had no scan chains. The run here took the RTL to detailed placement
with ``make LEVEL=top place`` on the routed tile's views.

Reset copy
----------

``u_reset_core_reg`` clears both stages at once when ``rst_core_n`` falls,
which needs ``DFFASRHQNx1``, and the platform's ``NO_SCAN_TWIN`` bars it
because the cell has no scan twin. The top's configuration now sets its own
``NO_SCAN_TWIN`` without it. Synthesis gave 26,431 cells and 5,980
registers in 6 s, two of them ``DFFASRHQNx1``. The scan swap leaves out
``SCAN_EXCLUDE``: the copy (``u_reset_core_reg.*``), every synchronizer stage
(``*sync.stage_*``) and the macros, which the swap takes for flops.

.. code-block:: text

   scan: 5968 flops swapped, 10 left plain, 738 clock gates put on scan_en

The ten plain flops are the two stages of the three reset synchronizers and
of the request and acknowledge synchronizers. None of the twelve stands in
a chain.

Shift constraints
-----------------

``scan_en`` has an input delay on both clocks in ``shift``, since it
enables flops and clock gates of both. The bound
``set_max_delay 889 -from [get_clocks clk_reg] -to [get_clocks clk_core]``
took its ``clk_reg`` delay of 4.5 ns into every ``clk_core`` gate enable.
The clock-to-clock bounds are gone from both modes. Each crossing of the
register port is bounded on its own, from its launching flops to its first
capturing flops, with a hold cut and a written reason: the request into its
synchronizer, the held direction, address and data into ``access_*``, the
acknowledge into its synchronizer and the read data into ``u_reg_port.rdata``.
``scan_en`` is then timed against each clock at 10 ns like every other
shift port. No other path crosses between the clocks: with the clock-level
bounds removed, a crossing without its own bound would be timed as a
synchronous path and show at once.

Ties
----

Synthesis ties the 4,096 write-mask pins to one constant, and repair gives
each pin a tie cell of its own. The floorplan now gives each bank one tie
cell on its own net, kept whole by ``dont_touch``, which placement puts
beside the bank's pins. The 760 constant scan enables of inferred clock
gates and the nine constant scan outputs leave their tie when the scan swap
and the stitching connect them. Repair warns that the 64 shared ties hold
many pins (RSZ-9918); a tie cell has no load limit in the library.

Chains
------

``flow/top/chains.tcl`` stitches nine chains after the first global
placement. Chain ``k`` below 8 goes on from tile ``k``'s last scan output
(``scan_out[3]``, which the RTL leaves open) through the ``clk_core`` flops
of slot ``k``: each flop goes to the nearest slot, counted with its bank
columns so that no chain crosses a tile, each slot taking at most a fifth
over the mean. Chain 8 holds the 64 ``clk_reg`` flops from ``scan_in[8]``.
Each chain is a nearest-neighbour walk and leaves through its own buffer.
The chain file is ``build/top/6_global.chains``.

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Top flops
     - 886
     - 465
     - 886
     - 886
     - 886
     - 838
     - 541
     - 516
     - 64

With the tile's 4,108 flops, chains 0 to 7 hold 4,573 to 4,994 flops. The
detail stage's ``repair_design -case_ports`` buffers ``scan_en``: 874
repeaters in up to 35 levels to 6,836 pins, fanout at most 22.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Before (run 5)
     - After
   * - Synthesis
     - stops on ``DFFASRHQNx1``
     - 26,431 cells
   * - Setup slack, shift, 7_detail
     - -4,048.8 ps
     - +460.0 ps
   * - Setup slack, func, 7_detail
     - +44.7 ps
     - +90.5 ps
   * - Tie cells
     - 4,098 high, 774 low
     - 78
   * - Cells at 7_detail
     - 42,974
     - 37,174
   * - Scan chains
     - none
     - 9, 5,968 flops

The figures of the second column are those of the last floorplan (run 7).
Hold is not a figure of placement. The chains have not been shifted in
simulation, and equivalence of the stitched netlist was not run.

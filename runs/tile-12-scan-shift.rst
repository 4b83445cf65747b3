Tile run 12: scan shift and reset simulation
============================================

Sign-off does not trace the scan chains, so the routed chains were flushed in
simulation. ``tests/scan/chains.py`` follows each chain through the netlist
from ``scan_in[k]`` to ``scan_out[k]``, through buffers and inverters, and
counts its flops and inversions. Every flop is an ``SDFHx*`` cell whose only
output is ``QN``, so each flop inverts. ``tests/scan/scan_tb.sv`` then holds
``scan_en`` at 1, the functional inputs at 0 and both resets high, runs both
clocks at 10 ns in phase as in the ``shift`` mode, and shifts a 32-bit LFSR
sequence into every chain for twice the longest chain plus 16 cycles. Each
output bit is compared with the bit that entered exactly one chain length
earlier, inverted where the chain's parity is odd, and any unknown value
counts as a mismatch. Cells are the platform's ASAP7 behavioural models, with
run-time copies renamed for LVT and SLVT in ``build/scan/cells``, run with
specify blocks off, and the memories are the models of ``tb/macros``.

The netlists were ``build/tile/final/gridder_tile.v`` (tile run 10) and
``build/top/final/gridder.v`` with the routed tile netlist inside. The traced
lengths agree with the stitching lists ``build/tile/5_global.chains`` and
``build/top/6_global.chains`` (the top's own flops plus 4,104 for the tile).
Inside the top, chain ``k`` below 8 passes through all four chains of tile
``k`` in series.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Flops
     - Inversion parity
   * - tile
     - 0 to 3
     - 1,026 each
     - even
   * - top
     - 0, 2, 3, 4
     - 4,990 each (886 top, 4,104 tile)
     - even
   * - top
     - 1
     - 4,572 (468 top)
     - even
   * - top
     - 5
     - 4,933 (829 top)
     - odd
   * - top
     - 6
     - 4,653 (549 top)
     - odd
   * - top
     - 7
     - 4,618 (514 top)
     - even
   * - top
     - 8 (``clk_reg`` flops)
     - 64
     - even

Both levels passed. The tile ran in 2 s and the top in 11 s with the
simulator on 4 threads:

.. code-block:: text

   SCAN PASS: 4 chains, longest 1026
   SCAN PASS: 9 chains, longest 4990

With every expected length one flop longer (``LENGTH_OFFSET=1``) both levels
failed, as they must, and ``LENGTH_OFFSET=-1`` failed on the tile as well:

.. code-block:: text

   chain 3 cycle 1035: scan_out 0, expected 1
   ERROR: tests/scan/scan_tb.sv:75: SCAN FAIL: 20 mismatches
   chain 8 cycle 92: scan_out 1, expected 0
   ERROR: tests/scan/scan_tb.sv:75: SCAN FAIL: 20 mismatches

A first top run clocked ``clk_reg`` at 10 ns and ``clk_core`` at 1 ns and saw
only unknown values on chain 8, whose flops are in ``clk_reg``. The bench now
drives both clocks from one 10 ns waveform, as the ``shift`` mode specifies.

Reset from an unknown state
---------------------------

``tests/reset/reset_tb.sv`` simulates the top RTL in four states with no
initialization, ``clk_core`` at 0.889 ns and ``clk_reg`` at 10 ns from time 0,
both resets low for 30 ns and then released together, and an idle host
(``drain_tready`` high, all other inputs 0). At every falling edge of either
clock it checks that ``vis_tready``, ``drain_tvalid``, ``drain_tdest``,
``drain_tlast``, ``reg_ack``, ``reg_rdata`` and ``scan_out`` have no unknown
or floating bit, from the end of the reset for 400 ``clk_reg`` cycles (4 us,
about 4,500 ``clk_core`` cycles). The clock gate is the behavioural model that
the bench uses. The test passed, and a run of 1,000 ``clk_reg`` cycles passed
as well:

.. code-block:: text

   last unknown control output at 14.240 ns
   drain_tdata at the end: unknown bits
   RESET PASS: control outputs known from 30.0 ns for 400 clk_reg cycles

The last unknown values were ``reg_ack`` and ``reg_rdata``, which become known
at the second ``clk_reg`` edge (15 ns), as the interface specifies. Checked
from 5 ns instead (``+check_from_ns=5``), inside the synchronizer latency, the
test failed on 12 samples:

.. code-block:: text

   5.340 ns: vis_tready 0 drain_tvalid 0 drain_tdest 000 drain_tlast 0 reg_ack x reg_rdata xxxxxxxx scan_out 000000000
   ERROR: tests/reset/reset_tb.sv:54: RESET FAIL: 12 samples with an unknown control output after 5.0 ns

Not checked
-----------

The scan runs used zero-delay models, so shift timing and hold on the chains
rest on sign-off's ``shift`` mode alone. Capture (``scan_en`` at 0 between
shifts), the clock gates' test enable apart from what shifting needs, and the
order of the flops along each chain against the stitching lists were not
checked, nor was the netlist from any start but the models' unknown state.
The reset test ran the RTL only, with one reset length and both resets
together, and ``drain_tdata`` is still unknown at its end, which the
specification allows for a data field.

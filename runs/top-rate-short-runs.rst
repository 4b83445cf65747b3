Top rate run: runs of 4 to 16 beats
===================================

With subgrids of 128 visibilities sent in runs of ``R`` beats in rotation over
the eight tiles, the source valid in every cycle it may be and the drain
always ready, the RTL gave 555.38, 502.34 and 479.86 M visibilities/s at
``R`` of 4, 8 and 16, where the formula in the Throughput section of the
interface gives 562.43. A stand-alone testbench, not kept in the repository,
drove the RTL of ``rtl/`` and ``tb/macros/`` in Verilator with the bench's
behavioural clock gate and six subgrids per tile, and took the rate as the
bench does, from the end of round 0 to the end of round 5. It gives those three figures exactly. It
also traced the staging writer's buffers and closes, the dispatcher's grants,
and each tile's credits, FIFO entries and issue slots.

Cause
-----

While the other buffer is being dispatched, ``vis_tready`` falls as soon as a
14th run has started, since the ready rule allows at most 13 runs. The source
keeps offering its beat, but no beat is accepted, so ``idle_count`` reaches 16
long before the other buffer is released. In the cycle after the release
``close_idle`` then closes the filling buffer at once, with about ``13 R``
beats in 14 runs. Every close in the window was of that kind (87 at ``R = 4``, 44 at
8 and 23 at 16). Fourteen runs of the rotation, the first often the rest of a
run split by the previous close, leave two or three tiles with about half the
beats of the others. The dispatcher empties one buffer at a time, and a buffer
lasts the ``32 R`` cycles that the tiles with two runs need, so the tiles with
one run go idle once their share and their lookahead (four FIFO entries and
the visibility being gridded, about 67 cycles) are spent. At ``R = 2`` the short
share is two beats, which the lookahead hides, and at ``R = 32`` every buffer
closes full. No tile ever waited for a drained copy.

The trace at ``R = 16`` shows a buffer of 14 runs, tiles 6 and 7 running dry
in it with all four credits back and an empty FIFO, and the next buffer closed
at the release by the idle timer. Each tile column gives the credit count, the
FIFO entries, and ``+`` for a cycle in which the tile issues. Event lines
are printed in the cycle in which the signal rises, and a change of state
shows in the next cycle's line.

.. code-block:: text

   961 activate buffer 1, 14 runs, 211 beats, beats per tile 32 32 32 32 32 19 16 16
   1287 rdy 0 idle 16 in 0 fill 0 beats 208 runs 14 closed 10 | disp on  buf 1 grant        |  04+ 03+ 13+ 03+ 03+ 12+ 40- 40+
   1289 rdy 0 idle 16 in 0 fill 0 beats 208 runs 14 closed 10 | disp on  buf 1 grant        |  03+ 04+ 03+ 03+ 03+ 22+ 40- 40-
   1470 release buffer 1, dispatched in 509 cycles, filling buffer 0 holds 208 beats 14 runs ready 0
   1470 rdy 0 idle 16 in 0 fill 0 beats 208 runs 14 closed 10 | disp on  buf 1 grant        |  03+ 04+ 04+ 03+ 03+ 40- 40- 40-
   1471 close buffer 0 idle
   1471 rdy 0 idle 16 in 0 fill 0 beats 208 runs 14 closed 00 | disp off buf 0 grant        |  03+ 04+ 04+ 03+ 03+ 40- 40- 40-
   1472 activate buffer 0, 14 runs, 208 beats, beats per tile 32 32 19 16 16 29 32 32
   1472 rdy 1 idle 16 in 0 fill 1 beats   0 runs  0 closed 01 | disp off buf 0 grant        |  04+ 04+ 04+ 04+ 03+ 40- 40- 40-

The interface closes a buffer when the input has been idle for 16 cycles while
the buffer holds data and the dispatcher has no closed buffer left. The input
was not idle, and the other buffer was closed in every counted cycle. The RTL
tests the other buffer only in the cycle of the close, and it counts the
cycles in which it refuses a beat itself. The RTL is wrong here.

Corrections
-----------

In ``rtl/top/gridder_staging_writer.sv`` the idle timer should restart in
every cycle in which a beat is offered while the other buffer is closed.

.. code-block:: systemverilog

   end else if (in_valid || (vis_tvalid && !other_free)) begin
     idle_count <= '0;

The Idle row of the specification's staging table would add that a beat
offered while the other buffer is closed starts the count again. Restarting
the timer in every cycle in which the other buffer is closed works too, but
it holds back a partial buffer for 16 more cycles when the source really stops
during a dispatch, which lowered the ``gaps`` figure from 562.29 to 560.24.

With that change alone ``R = 16`` gives 554.84 and ``R = 14`` gives 560.24, so
the rules as written still miss the formula there. The writer still stops at
``13 R + 3`` beats, as the 13-run margin of ``vis_tready`` in the
specification requires, and after the release it needs ``3 R - 3`` more beats,
``3 R - 1`` cycles, before the buffer closes full or at a seventeenth run. A
tile's first new visibility is ready about 27 cycles after that close, while
its lookahead lasts about 67 cycles from the release, so every tile loses
about ``3 R - 41`` cycles in each buffer of ``32 R``. That is 7 cycles at 16
(554.84 predicted and measured, 112 idle cycles per tile in the window), one
at 14 (561.18 predicted, 560.24 measured) and none at 13 or fewer.

.. code-block:: text

   1478 release buffer 1, dispatched in 471 cycles, filling buffer 0 holds 211 beats 14 runs ready 0
   1525 close buffer 0 full runs 16
   1545 rdy 1 idle  0 in 1 fill 1 beats  19 runs  2 closed 01 | disp on  buf 0 grant r00/t0 |  22- 22+ 22+ 22+ 21+ 22+ 21+ 21+
   1552 rdy 1 idle  0 in 1 fill 1 beats  26 runs  2 closed 01 | disp on  buf 0 grant r07/t7 |  12+ 13- 13- 12- 12- 12- 12- 22+

The formula can take this as a factor ``32 R / (32 R + max(0, 3 R - 41))`` on
the tiles' term for ``R`` up to 16. The proposed correction is in the RTL
instead. The run margin counts the runs that the beat in the input register
and the beat accepted at the port in this cycle will open, and allows 15 in
all, so the writer stops one run before the close and not three.

.. code-block:: systemverilog

   assign port_new_run = vis_tvalid && vis_tready
                      && (in_valid ? (in_last || (vis_tdest != in_dest)) : !(open_valid && (open_tile == vis_tdest)));
   assign runs_known = runs[fill_buffer] + 5'(in_valid && !extend) + 5'(port_new_run);
   assign room = (beat_count[fill_buffer] <= 9'd253) && (runs_known <= 5'd15);

This puts ``vis_tvalid`` and ``vis_tdest``, with their 445 ps input delay,
through a 3-bit compare and a 5-bit sum into ``ready_q``. The
specification's ready rule and the interface's sentence that ``vis_tready``
falls up to three beats before a close would change with it. Today it falls up
to ``3 R`` beats before.

Above 16 beats the formula is wrong by the rules themselves. A full buffer
then holds ``256 / R`` runs, which is not a whole number of rotations, so the
tiles' shares within one buffer differ and the short ones wait for the next
buffer. With both changes full rate needs ``R`` of at most 16 or exactly 32,
and the interface's condition should say so. The rate between 17 and 31 was measured
but not derived.

.. list-table::
   :header-rows: 1

   * - R
     - Formula (M/s)
     - RTL (M/s)
     - Idle timer (M/s)
     - Both changes (M/s)
     - Tile idle cycles, RTL
   * - 2
     - 562.43
     - 562.43
     - 562.43
     - 562.43
     - 0
   * - 4
     - 562.43
     - 555.38
     - 562.43
     - 562.43
     - 107 to 110
   * - 8
     - 562.43
     - 502.34
     - 562.37
     - 562.43
     - 1,052 to 1,137
   * - 14
     - 562.43
     - 475.11
     - 560.24
     - 562.43
     -
   * - 16
     - 562.43
     - 479.86
     - 554.84
     - 562.43
     - 1,512 to 1,673
   * - 20
     - 562.43
     - 452.42
     - 463.23
     - 472.73
     -
   * - 28
     - 562.43
     - 382.42
     - 382.42
     - 382.42
     -
   * - 32
     - 562.43
     - 562.43
     - 562.43
     - 562.43
     - 0
   * - 64
     - 281.21
     - 293.54
     - 293.54
     - 293.54
     -

The idle cycles are those in which a tile issued nothing while the source
still had beats to send, over windows of 10,240 to 12,002 cycles. With both
changes they are 0 at 4, 8 and 16. Subgrids of 128 are not a
multiple of 20 or 28, so there the last run of each subgrid is shorter.

Bench check
-----------

On a copy of the bench, ``test=long_runs`` was given three more phases of
three subgrids per tile in runs of 4, 8 and 16, each held to 0.99 to 1.001 of
the formula like the short runs. The RTL fails all three (555.65, 501.68 and
489.73). With the idle timer change only runs of 16 fail (554.84), and with
both changes the run passes at 562.43 in each phase. All twelve runs of
``tb/run_bench.sh`` pass on copies of the RTL with the first change and with
both, with the same figures as the verification document gives.

Neither change was synthesized or timed, nor proved equivalent, mutated or
run with other seeds. Short runs with a stalled drain were not tried.

Both changes were applied to the RTL in commit ``3c128f7``, with the three
phases in ``test=long_runs``, and were synthesized, placed, routed and timed
in run 12 (``runs/top-12-rate-and-grid.rst``), where ``vis_tvalid`` to
``ready_q`` meets with +43.7 ps at SS.

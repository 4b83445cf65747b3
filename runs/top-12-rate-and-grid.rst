Top run 12: staging writer correction and denser SRAM straps
============================================================

Two changes were taken through the whole top flow, from synthesis, on the
routed tile's views.

The staging writer's correction of ``runs/top-rate-short-runs.rst`` went
into the RTL (commit ``3c128f7``). The idle timer restarts in every cycle in
which a beat is offered while the other buffer is closed, and the ready rule
counts the runs that the beats in the input register and at the port will
open. ``test=long_runs`` gained phases at runs of 4, 8 and 16 beats. All
twelve bench runs pass, each of the new phases at 562.43 M/s, where the old
RTL gives 555.65, 501.68 and 489.73 and fails them. The new path runs from
``vis_tvalid``, after its 445 ps input delay, through a 3-bit compare and a
5-bit sum into ``ready_q``.

The run with the new RTL alone (the grid of run 11) came out at +34.0 ps of
setup and +5.3 ps of hold at FF, with ``vis_tvalid`` to ``ready_q`` at
+45.7 ps. The flow's own drop analysis of run 11's final database, which
now fails above the top's share of 1.5%, gave:

.. code-block:: text

   ir: FAIL VDD worst drop 1.51% over 1.50%
   ir: pass VSS worst drop 1.35% within 1.50%

Cause of the drop
-----------------

The worst points were the copy-1 banks of slot 4, at the die's east edge
(x = 550.7 um), which is 24 um from the last column of VDD bumps, and the
copy-0 banks beside them were at about 1.0%. The stacks from the SRAMs' M5
straps to M8 are capped at seven rows of cuts since run 11, so the number
of stacks sets the resistance down to the banks' M4 pins. On the grid alone
(stage ``4_power``, macros only), the same analysis gave:

.. list-table::
   :header-rows: 1

   * - SRAM straps on M5
     - VDD
     - VSS
   * - 0.504 um at 3.36 um, stacks capped (run 11)
     - 1.51%
     - 1.35%
   * - 0.504 um at 3.36 um, stacks not capped
     - 1.38%
     - 1.23%
   * - 0.504 um at 2.52 um, capped
     - 1.27%
     - 1.13%
   * - 0.504 um at 1.68 um, capped
     - 1.12%
     - 0.99%

The uncapped stacks are not legal (M6.W.2). The straps now stand at 1.68 um.
Each stack is the one that passed DRC in run 11, and the M6 tracks under the
M8 straps are closed by the stacks at any pitch, so the wires between the
bank columns keep their tracks. The tile's power in the analysis is now the
9.91 mW that its sign-off measured, taken as 10 mW, in place of an estimate
of 15 mW. That lowers the total from 398 to 357 mW and leaves the worst
drop unchanged, since the banks set it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Hold FF
     - Cells
     - Cell area
     - Overflow or violations
   * - 9_groute, run 11
     - +86.2 ps
     - +16.1 ps
     - +10.2 ps
     - 38,997
     - 5,757 um2
     - 2 tracks on 7 edges
   * - 11_finish, run 11
     - +91.1 ps
     - +7.8 ps
     - +3.7 ps
     - 38,997
     - 5,757 um2
     - 0 violations
   * - 9_groute
     - +10.1 ps
     - +22.3 ps
     - +10.0 ps
     - 40,191
     - 5,931 um2
     - 4 tracks on 4 edges
   * - 11_finish
     - +13.7 ps
     - +22.9 ps
     - +4.9 ps
     - 40,191
     - 5,931 um2
     - 0 violations

The figures are the flow's, both modes at both corners in one session, on
extracted parasitics from the routed stage on. The worst setup path now runs
from ``drain_tready``, after its 355 ps input delay, to
``u_output_fifo.array_count[2]`` (+13.7 ps), then the status counters of
``u_reg_core`` (+27.4 ps), and ``vis_tvalid`` to ``ready_q`` stands at
+43.7 ps. The worst hold at FF is from ``u_tile3`` into a bank of slot 3
(+4.9 ps). The cells are 90.4% RVT, 6.5% LVT and 3.1% SLVT. The fill took
1,093,407 cells.

.. code-block:: text

   ir: VDD fed at 162 points under its bumps
   ir: pass VDD worst drop 1.12% within 1.50%
   ir: pass VSS worst drop 0.99% within 1.50%

Not checked
-----------

The setup slack fell from +91.1 to +13.7 ps, on a path that neither change
touched. The output FIFO's count path was not traced further. Sign-off's
power and ir checks still stop on the locked ``macro_mw``, so the drop above
is the project's own figure at an estimated power. Sign-off's figures of
this layout are in run 13.

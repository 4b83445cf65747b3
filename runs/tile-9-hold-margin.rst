Tile run 9: hold margin for the top's flat timing
=================================================

Run 8 met hold at FF by 2.3 ps at sign-off. The tile's registers are timed
again in the top's flat timing, where hold inside a block has read a few ps
worse than in the block alone, so the routed tile needs more in hand. The
worst paths were ``disp_data`` inputs into the input FIFO:

.. code-block:: text

   disp_data[28] (in)                     97.6   (input delay at the mean arrival)
   input2859/Y (BUFx2_ASAP7_75t_R)       117.9
   u_fifo.entry[2][28]/D                 125.4
   u_fifo.entry[2][28]/CLK               114.5 + 8.0 uncertainty + 0.6 hold
   slack (func, FF)                        2.4

Repair had left these at the 10 ps margin on global-route estimates, and
routing moved the tree's arrivals by 3 to 8 ps. The margin of the repair
after the tree and after global route was raised from 10 to 15 ps
(``HOLD_SLACK_MARGIN``), so that routing leaves about 10 ps. Cutting the loss
in routing instead would have needed a hold repair on the routed database,
with an incremental route, for the same result.

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin 10 ps
     - Margin 15 ps
   * - Hold buffers after the tree
     - 1,094 (the trial of run 8)
     - 1,457
   * - Cells, routed
     - 27,605
     - 27,998
   * - Utilization, routed
     - 62.84%
     - 63.14%
   * - Setup func SS, routed (ps)
     - +23.6
     - +26.5
   * - Hold func FF, routed (ps)
     - +2.4
     - +11.8
   * - Hold func FF, sign-off (ps)
     - +2.3
     - +13.1 (with run 10's grid)

The flow's figures are from its own extraction. The sign-off figure at
15 ps comes from the layout of run 10, which differs only in one power
strap and the placement that follows from it. Setup did not suffer, since
the extra buffers sit on short paths. Flat timing with the top was not run,
as the top is not yet routed.

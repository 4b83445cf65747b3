Tile run 10: static drop at the east edge
=========================================

The first sign-off of power and drop on the routed tile (the layout of run
9) failed the tile's share of the drop limit on VDD:

.. code-block:: text

   FAIL  ir   1 of 2 items passed
         fail drop/VDD: 0.52757 % (at most 0.5), 3.69 mV at _29048_ (58.266, 46.71)
         note: static, with ideal supplies: VDD over its 22 pin shapes on M6
   figures: power_mw=9.757

Power comes from the top's workload run with the tile at ``u_tile0``. The
drop binned by x showed the cause. The mean drop was about 0.3 mV across the
tile and rose to 0.9 mV in the last 5 um before the east edge, with the
worst cells there. The M5 straps repeat every 5.4 um, alternating VSS and
VDD, from 1.35 um inside the core. On the 57.8 um core that pattern ends
with VSS 2.5 um and VDD 5.2 um short of the east edge, so the bank-side
registers and port buffers drew their VDD current along 5 um of M1 and M2
rails. The grid stage now adds one strap of the net whose last strap stands
more than half a pitch from the east edge, 1.35 um inside it. Here that is
VDD at x = 57.564 um. The M6 straps, which are the tile's supply pins, are
unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Drop VDD
     - 0.528% (3.69 mV)
     - 0.279% (1.96 mV)
   * - Drop VSS
     - within the limit
     - 0.322% (2.25 mV)
   * - Power at the workload (mW)
     - 9.76
     - 9.91
   * - Setup func SS, sign-off (ps)
     - 
     - +30.2
   * - Hold func FF, sign-off (ps)
     - 
     - +13.1
   * - Global route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0

The worst drops now sit at clock leaf buffers inside the core (VDD at
(40.7, 49.4), VSS at (54.5, 86.9)), not at the edge. The change reran the
flow from the grid stage, so placement and the tree differ slightly from run
9. Drop is static and with ideal supplies at the M6 pins; the top's share
(1.5%) covers the grid above them. The west edge keeps a 4 um gap to the
first VDD strap, where the drop stays under 0.7 mV, and the last 2 um before
the east edge now drop 0.29 mV on average (0.98 mV before).

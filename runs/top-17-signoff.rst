Top run 17: make signoff from a fresh clone
===========================================

``make signoff`` ran once on a fresh clone of commit ``8e904b1``, with
``build/`` a link to the cache under ``/var/cache``, so the layouts of runs
17 and the recovery came back from the cache and the build steps took
seconds. The four configurations ran one at a time at ``-j 6`` with
``--record``, then the own checks. The run took 3 h 7 min.

.. code-block:: text

   pass  build-tile (2 s)
   pass  build-top (5 s)
   pass  handoff (8 s)
   pass  gridder_tile (1832 s)
   pass  gridder_tile_eco (1515 s)
   pass  gridder (3535 s)
   pass  gridder_eco (4002 s)
   FAIL  flat-timing (31 s)
   pass  static-drop (17 s)
   pass  scan-tile (2 s)
   pass  scan-top (10 s)
   pass  reset (0 s)
   pass  vt-tile (6 s)
   pass  vt-top (19 s)
   signoff: FAILED

All four configurations gave SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Checks
     - Setup at SS
     - Hold at FF
     - Power
     - Drop VDD / VSS
   * - ``gridder_tile``
     - 26 passed
     - +30.2 ps
     - +13.1 ps
     - 9.91 mW
     - 0.279% / 0.322%
   * - ``gridder_tile_eco``
     - 27 passed
     - +18.7 ps
     - +12.4 ps
     - 9.71 mW
     - 0.279% / 0.321%
   * - ``gridder``
     - 28 passed
     - +48.8 ps
     - +10.7 ps
     - 273.8 mW
     - 1.044% / 1.016%
   * - ``gridder_eco``
     - 29 passed
     - +16.0 ps
     - +12.2 ps
     - 272.2 mW
     - 1.043% / 1.015%

``lock`` was N/A in the clone, which has no locked limits beside it, and
``signoff lock`` passed in the working tree. DRC ran on 292 of the top's
1,456 windows, the deck's own sample. LVS on ASAP7 traces the GDS's metal
and vias to the cells' pins and extracts no device. The flow's figures on
sign-off's extraction (``reports/*.rc.*``) equalled sign-off's: +16.0 and
+12.2 ps on the recovered top.

The project's static drop analysis of the recovered top gave 1.12% on VDD
and 0.99% on VSS at its own estimate of the power, against sign-off's
1.043% and 1.015%.

The miss
--------

Flat timing of the recovered top with the recovered tile in its eight
instances failed at SS:

.. code-block:: text

   setup_ps -8.2
   flat timing at slow: FAIL (setup_ps)

   Startpoint: u_bank3.zero_lanes_q[3]$_DFF_P_ (clk_core)
   Endpoint: scan_out[3] (output port clocked by clk_core)
     452.1   clock network delay (propagated)
     ... load_slew4920, rebuffer4088, rebuffer4089, rebuffer6180, output4834
    1170.0   data arrival time
     385.2   clock network delay of the reference, u_tile6/... product_high[11]
    -100.0   output external delay
      -8.2   slack (VIOLATED)

The path is the last flop of chain 3 to its output, timed in ``func`` with a
100 ps output budget. The budget counts from the mean clock arrival at the
registers. Flat timing sees the tiles' 32,000 flops too, so the mean falls on
a tile flop at 385.2 ps, where sign-off of the top, which sees the tiles as
macros, takes a top flop at about 436 ps. Output budgets are therefore about
50 ps tighter in flat timing. The recovery, which judges swaps on the top's
own figures, swapped the path's repeaters to RVT and left it with about
+43 ps there. Flat timing of the same top before recovery passed, at +24.1 ps
setup and +10.7 ps hold.

The hold at FF, +12.2 ps, passed in flat timing too.

Fix
---

The recovery keeps ``ECO_SETUP_MARGIN`` of setup on the top's own timing, or
the top's worst slack before recovery where that is less. The margin went
from 15 to 60 ps, so the limit became the top's own +45.6 ps, which covers
the 50 ps by which flat timing counts port budgets earlier, less the port
paths' own spare slack. Commit ``cececdc``:

.. list-table::
   :header-rows: 1

   * - Recovered top
     - RVT
     - SLVT
     - Cell leakage at SS
     - Flow setup at SS
     - Flat setup at SS
     - Flat hold at FF
   * - ``8e904b1``, margin 15 ps
     - 93.5%
     - 1.8%
     - 139.5 uW
     - +16.0 ps
     - -8.2 ps
     - +12.2 ps
   * - ``cececdc``, margin 60 ps (limit 45.6 ps)
     - 92.7%
     - 2.0%
     - 144.6 uW
     - +45.6 ps
     - +15.2 ps
     - +12.2 ps

The recovered top's whole sign-off was then run again on a fresh clone of
``cececdc`` with ``--record`` (below). The other three configurations were
not run again, since their inputs did not change.

.. code-block:: text

   SIGNOFF PASS gridder_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

On ``cececdc`` the recovered top gave setup +46.7 ps at SS, hold +12.2 ps at
FF, 272.2 mW and a drop of 1.043% on VDD and 1.015% on VSS. The own checks of
that layout were run by hand, not through ``make signoff``: flat timing
+15.2 ps and +12.2 ps, the scan shift through the 9 top chains and the tile's
4 chains, and the static drop (1.12% VDD, 0.99% VSS) passed. The Vt mix
passed in ``make handoff``.

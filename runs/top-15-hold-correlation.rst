Top run 15: hold at FF on sign-off's extraction
===============================================

Sign-off read hold into the banks about 5 ps worse at FF than the flow. On
the routed top of commit ``bafc477`` (run 13's layout), the worst hold path
went from tile 3 into its bank:

.. list-table::
   :header-rows: 1

   * - Reading of ``u_tile3/bank_wr_data[36]`` into ``u_bank3 ... wdata_in[36]``
     - Launch clock at the tile pin
     - Capture clock at the SRAM
     - Hold slack
   * - flow, the router's extraction, both corners in one session
     - 137.9 ps
     - 252.4 ps
     - +12.8 ps
   * - sign-off, FF alone
     - 144.6 ps
     - 264.0 ps
     - +7.2 ps

Cause
-----

Four readings of the same database in one session of the flow, at both
corners, separated the causes:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Hold at FF
   * - router's extraction, read once for all corners
     - +12.8 ps
   * - router's extraction, written and read with ``read_spef -corner`` for each scene
     - +12.8 ps
   * - router's extraction with ``-cc_model 10 -context_depth 5 -coupling_threshold 0.1``
     - +12.8 ps
   * - sign-off's own ``parasitics/FF.spef``, read for each scene
     - +7.2 ps

The reading of the file was not the cause here: once for all corners and
once for each gave the same figure, and with sign-off's file the flow's
session gave sign-off's figure exactly. The cause is the extractor. The
router's extraction puts about 8% less capacitance on the long nets of the
top's clock tree (``clknet_1_0_0_clk_core`` 37.5 against 40.6 fF, the
couplings counted to ground) and about 1.6% less resistance on the median
net. The SRAM clocks hang deeper in the tree than the tiles' clock pins, so
their arrival grows more, by 11.6 against 6.7 ps.

Fix
---

``flow/common/extract.tcl`` extracts a routed stage with OpenROAD's own
extractor, from the stage's DEF, with the platform's rules and its
resistances of the cuts. Its SPEF equalled sign-off's byte for byte after the
header. The top now reads it (``X.rc.spef`` beside each stage ``X``):

- the hold stage repairs on ``10_route.rc.spef``, read for every scene;
- ``make LEVEL=top routed-timing`` reports ``10_route``, ``11_hold`` and
  ``12_finish`` on it (``reports/X.rc.SCENE.{setup,hold}.rpt``);
- the final database's parasitics, which the recovery and flat timing
  read, are ``12_finish.rc.spef``, and the recovered top's views and report
  read ``eco/gridder.rc.spef``.

The hold margin stays a flow setting. With the figures now equal to
sign-off's, ``ROUTED_HOLD_MARGIN`` went from 10 to 5 ps, since the 10 ps
had only covered the unexplained gap.

The tile was read the same way: the flow gave +13.2 ps at FF and sign-off
+13.1 ps (``runs/tile-11-signoff.rst``), so the tile keeps the router's
extraction.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Flow hold at FF
     - Sign-off hold at FF
     - Flow setup at SS
     - Sign-off setup at SS
   * - 13
     - ``bafc477``, hold stage on the router's extraction, 10 ps
     - +12.5 ps
     - +7.2 ps (whole run)
     - +13.7 ps
     - +15.1 ps
   * - 16
     - SRAM clock lead of 90 ps (``runs/top-16-cell-classes.rst``), hold
       stage on sign-off's extraction, 5 ps
     - +10.0 ps
     - +10.025 ps (``--only slack,electrical``)
     - +34.6 ps
     - +31.0 ps

Hold now agrees within 0.1 ps. The worst setup path is the port path from
``drain_tready`` (``runs/top-16-cell-classes.rst``). Its figures differ by
3.6 ps because its input delay counts from the mean clock arrival, which
sign-off's session takes at the register ``u_drain_unit.state[0]``
(436.6 ps), and the flow's session, with both corners loaded, at 433.1 ps.
Reading the constraints after the parasitics moved the flow's figure to
+35.5 ps, no closer, so the order was kept. Paths between registers agree.

Not done
--------

The recovery (``flow/common/eco_vt.tcl``) reads the constraints before the
parasitics too, as the hold stage does. The router's extraction still
serves the repairs before the hold stage, whose wires are estimated anyway.

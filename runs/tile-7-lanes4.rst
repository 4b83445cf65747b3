Tile run 7: the flow at LANES = 4
=================================

The specification moved to ``LANES = 4`` (``runs/tile-1-lanes.rst``) while
the tile RTL still defaulted to 2, so the flow was first run with
``VERILOG_TOP_PARAMS=LANES=4`` in a build folder outside the checkout, to see
that nothing in it is tied to two lanes. The RTL then took 4 as its default,
which the flow builds, and the same figures came out of ``build/tile``.

.. list-table::
   :header-rows: 1

   * - Figure
     - LANES = 2 (run 2)
     - LANES = 4
   * - Synthesized cells
     - 14,662
     - 24,621
   * - Placed cells
     - 15,438
     - 25,764
   * - Die (um)
     - 47.790 x 95.580
     - 59.994 x 119.880
   * - Floorplan utilization
     - 57.99%
     - 58.06%
   * - Placed utilization
     - 60.3%
     - 60.3%
   * - Setup slack func, placed (ps)
     - +39.6
     - +20.3
   * - Hold slack, ideal clock (ps)
     - -9.9
     - -9.7
   * - SLVT after placement
     - 15.0%
     - 14.0%
   * - Chains
     - 4 x 730 to 731
     - 4 x 1,026
   * - East-edge pins
     - 290
     - 570

The worst setup path at four lanes runs from ``u_sequencer.product_re[19]``
to ``g_lane[0].u_lane.re_high[25]``, the cell product, which the shared row
product now drives into four lanes. The floorplan check passed with all 686
signal pins on their edges, the bank ports in lane order and ``scan_en``
reaching 4,687 enable pins through 188 repeaters in 10 levels. The netlists
of synthesis, global placement and detailed placement are equivalent to the
RTL with ``scan_en`` held at 0, and the early sign-off of run 6, repeated on
this global placement, gave SIGNOFF PARTIAL with sdc, constrained,
exceptions and taps passing. The abstract and the timing views in
``build/tile`` are of this placement.

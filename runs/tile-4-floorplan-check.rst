Tile run 4: the floorplan and scan check
========================================

``make check-floorplan`` holds the placed tile and the flow's settings to the
targets of the specification: 58% utilization of the cells that the
floorplan was sized for, a 2:1 outline with the long edge vertical, the core
margin and corner keep-outs, pin edges and layers, bank ports in lane order,
no shape above M6 and supply pins on M6, four even chains that hold every
scan flop, and ``scan_en`` behind a tree of repeaters.

On the first detailed placement it failed on three of the four chains. The
chain walk followed only direct connections from ``QN`` to the next ``SI``,
and repair had put buffers and inverter pairs between them (for example
``weight_u[2]/QN`` reaches ``weight_u[3]/SI`` through ``INVx4``, ``INVx2``
and ``BUFx2``). The walk now passes buffers and inverters and fails a flop
that sees its predecessor inverted.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``6_detail``, first walk
     - FAIL: chains 1 to 3 stop after 353, 48 and 138 flops
   * - ``6_detail``, walk through repeaters
     - pass: 4 chains of 730, 731, 730 and 731 flops
   * - ``4_scan`` (``CHECK_STAGE=build/tile/4_scan``), before stitching
     - FAIL: 6 faults, cells unplaced and no chain reaches its ``scan_out``
   * - ``6_detail`` with ``CORE_UTILIZATION=60 CORE_ASPECT_RATIO=1.5`` on the
       command line and ``-o build/tile/6_detail.odb``
     - FAIL: both settings against the targets 58 and 2

The check has targets for the tile only. The top's are to be added with its
floorplan.

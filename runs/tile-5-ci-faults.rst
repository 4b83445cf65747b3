Tile run 5: faults that stop the flow through global placement
==============================================================

CI runs the tile through global placement (``make ci``). Each of the four
faults that must stop it was planted once, in a build folder outside the
checkout, and each stopped the run at the first stage that can see it.

.. list-table::
   :header-rows: 1

   * - Fault planted
     - How
     - Stopped at
   * - A constraint that matches nothing
     - copy of ``constraints/tile`` with
       ``set_false_path -to [get_ports bank_rd_valid*]``, given as
       ``SDC_DIR``
     - floorplan: ``constraints: get_ports bank_rd_valid* matches nothing``
   * - An unconstrained endpoint
     - copy of ``constraints/tile`` with ``idle`` left out of the output
       delays
     - global placement: ``constraints of mode func leave endpoints
       untimed``, ``idle`` in the stage's check_setup report
   * - An unconnected supply
     - a buffer added to ``5_global.odb`` without ``global_connect``
     - ``2 supply pins are not on their net, such as stray_buffer/VDD``
   * - An illegal macro
     - a ``fakeregfile_128x64`` added to ``5_global.odb`` at an off-grid
       place over the die edge
     - ``stray_macro lies outside the core; stray_macro is off the placement
       grid``

Synthesis only warns about the unmatched constraint (SDC-002), so the stop
comes from the layout's reading of the constraints, where every query that
finds nothing is an error. The tile has no macros, so the macro check acts at
the top. The flow through global placement, its equivalence check and the
floorplan check take about 45 s together.

Integration notes
=================

The gridder is delivered as one hard macro, ``gridder``, with its eight
``gridder_tile`` instances merged into its GDS. This document gives what
chip integration needs beyond :doc:`interface`. Where a figure is quoted, the
run that measured it is named in ``runs/``.

Outline and pins
----------------

The die is a rectangle with an L-shaped usable area. The notch at the
southeast corner, 40% of the width by 45% of the height, belongs to the FFT
engine's transpose buffer. The macro's abstract carries the notch as an
obstruction on every layer, and no cell, pin or wire of the gridder lies in
it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``vis_*``, ``scan_en``, ``scan_in``, ``scan_out``
   * - north, west half
     - ``reg_*``, ``clk_core``, ``rst_core_n``, ``clk_reg``, ``rst_reg_n``
   * - top edge of the notch
     - ``drain_*``, facing the FFT engine

Signal pins are on M4 and M5. The gridder routes signals on M1 to M7, and
over its tiles on M7 only. M8 and M9 carry its power grid.

Clocks and resets
-----------------

``clk_core`` (0.889 ns) and ``clk_reg`` (10 ns) are asynchronous to each
other and need no phase relation. Each has its own tree inside the macro.
Both resets are asynchronous at the pins and synchronized inside, assertion
and release alike, so a reset may come from any source. Each must be held
low for at least 30 ns with both clocks running, as :doc:`interface` states.

Timing at the ports
-------------------

The budgets are those of the specification and count from the mean clock
arrival at the macro's registers. Inputs are modelled as driven by
``BUFx2_ASAP7_75t_R`` and outputs as loading 3 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget, each way
   * - ``vis_*``
     - ``clk_core``
     - 445 ps outside the macro
   * - ``drain_*``
     - ``clk_core``
     - 355 ps outside the macro
   * - ``reg_*``
     - ``clk_reg``
     - 4.5 ns outside the macro
   * - ``scan_*``
     - both, in shift
     - 4.5 ns outside the macro

``scan_en`` must be held at 0 in functional operation. The resets have no
budget against a clock, since they are synchronized, but their path to the
first synchronizer stage is bounded.

Power
-----

VDD and VSS are fed on M9. The static drop limit of 2% per rail is shared
as 1.5% for the top and 0.5% for each tile, since the drops add. The top's
analysis counts 1.2 mW for each grid SRAM and 0.9 mW for each staging SRAM
on top of the SRAM views' own power. The drop figures come from the
project's own static analysis (``make LEVEL=top ir``), which feeds each rail
through 16 um pads on the M9 straps, one pad a rail in about every 40 um
square, none over the notch, with the VDD pads a quarter and the VSS pads
three quarters of a step from the die's west and south edges. On the routed
top at an estimated 357 mW it gives 1.12% on VDD and 0.99% on VSS, worst at
the banks by the east edge (``runs/top-12-rate-and-grid.rst``). The same
points are the sign-off configuration's ``[power] sources``. A chip whose
bumps lie further apart, or further from the east edge, must recompute the
top's share.

Scan
----

Nine chains run from ``scan_in[k]`` to ``scan_out[k]``. Chain ``k`` for
``k`` from 0 to 7 passes through tile ``k``'s four chains and the top's
flops near that slot, and chain 8 holds the ``clk_reg`` flops. Every chain
inverts at each ASAP7 scan flop, whose only output is QN, so the pattern
generator must use the netlist. Synchronizer flops are not on any chain.
Both clocks are 10 ns in shift.

Hand-off views
--------------

``make LEVEL=tile final final-views`` builds the tile's layout and views,
and ``make LEVEL=top handoff`` the top's, under ``build/top/handoff/``: the
GDS with the tile's layout in its eight instances, the abstract with the
notch, Liberty for each corner, the constraints of both modes, and beside
them in ``build/top/final/`` the database, DEF, netlist and parasitics.
None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Source
   * - GDS
     - top with the tile merged into its eight instances
     - the final database, streamed with the platform's layer map
   * - LEF abstract
     - tile and top
     - the final database
   * - Liberty, slow, fast and typical
     - tile and top
     - the final database with extracted parasitics, one corner a session
   * - Verilog netlist
     - tile and top
     - the final database
   * - SPEF
     - tile and top
     - the final database, by corner
   * - SDC
     - tile and top
     - ``constraints/``, by mode

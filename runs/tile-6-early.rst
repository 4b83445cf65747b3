Tile run 6: early sign-off of the tile's constraints
====================================================

``signoff run --early`` was run on ``build/tile/5_global.def`` with both
modes' constraints, from a configuration in the build folder that includes
``signoff/gridder_tile.limits.toml``. The first run failed the ``sdc`` check
on every port:

.. code-block:: text

   fail input_delay/func: bank_rd_data[0], ... and 125 more: no [[timing.port]]
        gives input_ns (the SDC has [0, 0.35] ns as written at SS)
   fail driver/func: ... driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver

The tile's locked limits give its clocks but no port budgets, which belong to
the project's configuration. The budgets that the constraints use, with the
driver and load of the top's limits, were added as three entries, in this
order because the first that matches binds:

.. list-table::
   :header-rows: 1

   * - Name
     - Mode
     - input_ns
     - output_ns
   * - ``bank_rd_data*``
     - func
     - [0.0, 0.35]
     - [0.0, 0.6]
   * - ``*``
     - func
     - [0.0, 0.4]
     - [0.0, 0.6]
   * - ``*``
     - shift
     - [0.0, 4.5]
     - [0.0, 4.5]

Each with ``driver = "BUFx2_ASAP7_75t_R"`` and ``load_ff = 3.0``.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - sdc
     - FAIL, 12 of 20
     - PASS, 20 of 20
   * - constrained
     - PASS, 19 of 19
     - PASS, 19 of 19
   * - exceptions
     - PASS, 3 of 3
     - PASS, 3 of 3
   * - placement (taps)
     - PASS
     - PASS

The verdict after is SIGNOFF PARTIAL, the best an early run gives. The
entries still have to go into ``signoff/gridder_tile.toml``.

Top run 4: the top's constraints on a first netlist
===================================================

The top RTL was synthesized with the tile as a black box, timed by a view
written from the placed tile (``build/tools/top_sdc``), and both modes'
constraints were read in the place-and-route shell, where a query that
matches nothing is an error, and checked with ``check_setup``. Then
``signoff run --early`` ran on that netlist from a configuration in the build
folder.

The shell found three endpoints untimed in both modes, the first stages of
``u_reset_east``, ``u_reset_reg`` and ``u_reset_west``: a ``set_max_delay``
from a port that has no input delay starts no path. Both resets now get an
input delay of 0 ps on their own clock, which starts the bound at the pin,
and keep the maximum delay and the cut hold check.

The early run then failed the exceptions check:

.. code-block:: text

   fail paths: 1 of 15 exceptions match no path in any mode:
        set_false_path at constraints/top/func.sdc:73

That was the functional-mode false path to ``scan_out``, which the RTL ties
low until the top's chains are stitched after placement. ``scan_out`` now has
an output delay of 0 ps in func, so it keeps a whole cycle and needs no
exception before or after stitching. The ``scan_in`` exception stays, since
``scan_in`` reaches the tiles' scan data pins.

.. list-table::
   :header-rows: 1

   * - Check
     - First
     - Last
   * - untimed endpoints, func and shift
     - 3 and 3
     - 0 and 0
   * - exceptions
     - FAIL, 2 of 3
     - PASS, 3 of 3
   * - constrained
     - PASS
     - PASS
   * - sdc
     - FAIL, 17 of 21
     - FAIL, 19 of 21

The two ``sdc`` items left fail on the tile's view, which the scratch
configuration gave as its only view, so it reads as typical only and wants a
10% derate. They go once the tile has views of its own at each corner. The
scan ports and the clocks and resets in func need ``[[timing.port]]`` entries
in ``signoff/gridder.toml``, since the locked limits cover only the stream and
register ports there (the scratch configuration used ``*`` in func with
input_ns [0.0, 4.5] and output_ns [0.0, 0.0]).

Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and each fault below was shown by a failing case.
A second review of the plan added the cases R-1 to R-5. The table gives the
case, its severity, the fix now in the specification, and the test or run
that covers it. Bench runs are named by their plusargs (:doc:`verification`).

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - 64-beat runs per w-plane with an in-order dispatcher feed one tile at
       a time, about 40 M visibilities/s
     - serious
     - Round-robin over runs whose tile has a credit. Full rate needs runs of
       one length, at most 16 beats or exactly 32, in rotation, with a source
       that offers a beat every cycle or subgrids a multiple of the run
       length, stated as the host's condition (at 17 to 31 a buffer holds no
       whole rotation)
     - ``test=workload`` (measured rate), ``test=long_runs`` (rate against
       the formula at runs of 2, 4, 8, 16 and 64)
   * - DR-2
     - A recurrence at distance 2 or 3 reads stale or undefined bank data and
       loses an update
     - serious
     - Forward from the updates issued 1, 2 and 3 cycles earlier, matched at
       read issue, with one latency in every slot
     - ``test=forwarding``, the accumulate pipeline model
   * - DR-3
     - One drain port bounds the rate for small subgrids
     - moderate
     - The rate formula in :doc:`interface` includes the drain term with its
       turnaround
     - ``test=small_subgrids``
   * - DR-4
     - A core reset just after a register write acknowledges it and erases it
     - serious
     - A copy of the core reset in ``clk_reg`` holds the acknowledge and
       keeps the request pending, so the access is performed once after the
       reset
     - the reset runs, with the core reset in each cycle of a transfer
   * - DR-5
     - A stream port completes a transfer on the first edge of a reset
     - serious
     - Handshake outputs gated by registered reset copies near the ports,
       low in every cycle in which the logic behind them is in reset
     - the reset runs, with the reset falling at several points in a cycle
   * - DR-6
     - Clock-gated registers keep the synchronous reset out
     - moderate
     - Control flops are not gated, and a gated register that must reset has
       the reset in its gate enable. :doc:`interface` lists what no reset
       clears
     - the four-state simulation after reset, the mutant run
   * - DR-7
     - Scan and reset ports unconstrained in ``func``
     - moderate
     - Scan ports get functional-mode exceptions with reasons, and resets are
       bounded by ``set_max_delay -ignore_clock_latency`` with
       ``set_false_path -hold``
     - ``signoff run --early`` on both levels in CI
   * - DR-8
     - Ungated SRAM clocks draw about 245 mW
     - serious
     - Each SRAM clock pin has its own gate on its enable
     - sign-off power and drop on the routed top; the gates are in the RTL
   * - DR-9
     - Hold at every SRAM input at FF, about -9 ps
     - serious
     - SRAM clock pins scheduled 90 ps before the tile port flops, off the
       register tree
     - sign-off hold at FF on the routed top (+8.9 ps on the tile's
       views); flat timing across both levels
   * - DR-10
     - Channel and row arithmetic over the 12 um limit, and one drain bus per
       slot needing 640 wires
     - moderate
     - Rows 10.88 um apart, one registered drain chain through the slots
     - the floorplan check in CI, global-route overflow at the top
   * - DR-11
     - ``LANES = 4`` does not fit the slot
     - moderate
     - A second floorplan and workload only if 4 is chosen
     - the trial-synthesis record that sets ``LANES``
   * - R-1
     - A tile posts its second copy while its only drain-queue entry is in
       use, and a subgrid is lost
     - serious
     - The drain queue holds two entries for each tile (16)
     - ``test=small_subgrids``, the bank message model
   * - R-2
     - An asynchronously asserted reset drives handshake outputs that
       synchronous neighbours sample at any time
     - serious
     - Both resets are synchronized at assertion and release, and the gates
       switch at a clock edge with ordinary timing. The minimum length covers
       the synchronizers
     - the reset runs, timing of the gate paths at sign-off
   * - R-3
     - Closing a buffer after 16 idle cycles while the other is still being
       dispatched cuts the rate to about one tile's
     - serious
     - The idle close applies only when the dispatcher has no closed buffer
       left
     - ``test=gaps``. A related fault, an idle count that ran while the
       writer stalled the input, is fixed in the RTL
   * - R-4
     - A core reset withdraws an acknowledge already given, and the access is
       repeated
     - serious
     - An acknowledge on ``reg_ack`` stays, with its read data, until
       ``reg_req`` falls
     - the reset runs
   * - R-5
     - Coefficient format and Horner rounding undefined, so weights are not
       bit-exact
     - serious
     - :doc:`interface` defines signed 18-bit coefficients in weight LSBs,
       12 fraction bits kept, floor after each step, rounding to nearest with
       ties up before the clamp
     - ``test=saturation`` (the case ``c2 = c1 = 1``, ``f = 0.75`` gives 1),
       every run against the reference model

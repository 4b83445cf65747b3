Top 23: STATUS.SATURATED in metal alone
=======================================

The change of release 1.2.1 sets ``STATUS`` bit 3 from the OR of the 32
saturation count bits (``sat_q``, four for each slot) and holds it until
``CLEAR_COUNTS`` or a core reset. It is made by ``flow/top/eco/saturated.tcl``
on the recovered top of 1.2 (``build/top/eco/gridder.odb``) from its spare
cells. Each attempt below ran the script outside make into a scratch folder,
then extracted the routed result with sign-off's rules and timed it with
``flow/top/timing.tcl`` (the flow's own figures; sign-off was not run on
them). Every attempt routed with 0 violations and 0 antenna violations.

The script finds the joined logic by query: the count registers, the
``register_value_q[3]`` register of the ``STATUS`` read, whose D pin had been
tied low, and ``access_word[1:0]``. The counters' clear (core reset or
``CLEAR_COUNTS``) has no name in the netlist. It is found as the one root that
the next-state cones of three counters in different slots share, and its
level by case analysis at one counter's D pin:

.. code-block:: text

   eco: the counters' clear is net5516, active high

Attempt 1: the OR from the count registers
------------------------------------------

The first RTL patch set ``saturated_q`` from ``|sat_q``. The script built the
OR as a NAND2 and NOR2 tree on the count registers' QN nets, into one spare
flop: 37 spares and 81 nets. Setup at SS failed by 26.9 ps on the counters:

.. code-block:: text

     4   14.2  172.5  168.0  602.6 v u_reg_core.sat_q[24]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
   ...
                             -26.9   slack (VIOLATED)    (to u_reg_core.counter[6][3][31])

A count register is an x1 flop whose QN starts the counter's carry chain. The
tree's wire to the nearest spare group added some 8 fF to it, and its delay
rose to 168 ps.

Attempt 2: one register of the OR, from the counts' inputs
----------------------------------------------------------

The patch was changed to register the OR of the counts' inputs
(``sat_any_q <= |stat_sat``, cleared by the core reset), which is high exactly
when ``sat_q`` is non-zero, so that no count register is loaded. Read from
the count registers' D nets, the tree sat behind the core reset's buffer
tree and the hold buffers, and setup failed by 258 ps. Read as far upstream
as each bit still decides D (found by case analysis, with the reset held
inactive), it failed by 184 ps on slot 0, whose bits come straight from the
tile's pins, 436 ps after the clock into 23 fF, and cross the die to the
tree:

.. code-block:: text

     2   23.4  203.5  435.9  686.9 ^ u_tile0/stat_sat[3] (gridder_tile)
     1   22.0  284.2  221.3  908.2 v spare_g22_nor2x1_1/Y (NOR2x1_ASAP7_75t_R)
   ...
                            -183.8   slack (VIOLATED)    (to the OR's spare flop)

Attempt 3: one register for each slot
-------------------------------------

``sat_any_q`` became eight bits, one for each slot, each the OR of that
slot's four count inputs, and ``saturated_q`` takes the OR of the eight. Each
slot's OR4 and its flop come from the spares nearest that slot's bits, and
the OR8 reads flops only. The patched bench passed all 14 runs again, since
the function is unchanged. 61 spares (9 flops and 52 gates) in 11 groups,
119 nets routed again:

.. code-block:: text

   eco: 61 spares used, 119 nets routed again, 0 antenna violations
   func_setup_slack_ps 45.0
   func_hold_slack_ps 29.1
   func_fast_hold_slack_ps 10.5

The worst setup paths after the change are those of 1.2 (+45.0 ps on a
counter), and the change's own worst is +49.1 ps, from the core reset's
copy into slot 1's flop.

Proof
-----

The equivalence checker ran on attempt 3's netlist against the patched RTL
(``tools/equiv.sh`` with the scratch synthesis of the patched sources as
hints, both resets named and held for 8 cycles, 4 threads). It ended
undecided after 2,427 s, exit 2, as an earlier run on attempt 1 without the
resets had:

.. code-block:: text

   diagnosis: registers without partner (none found): candidate spare_g00_sdfhx1_2, ... and 27 more
   diagnosis: registers without partner (clock gates): candidate clockgate$_1, ... and 221 more
   diagnosis: 805 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 2427 s

The unused spare flops and the clock gates are among the registers without
a partner. Whether the checker proves the unchanged top at all was not
tried; the flow has proved only the tile's netlists so far. An undecided
proof is no pass, so the change stays unproved.

First sign-off run
------------------

``make LEVEL=top saturated-synth saturated`` then built attempt 3 through
make on ``ee6a5c9`` (the same 61 spares and 119 nets, setup +45.0 ps), and
``signoff run signoff/gridder_saturated.toml -j 5`` ran on it, beside
``make signoff`` and the top's release run, from 20:04 to 21:25 UTC:

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail bench/runs: 14 runs (at most 12)
   PASS  equiv        6 of 6 items passed
   PASS  frozen       8 of 8 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 5 pins over; worst spare_g16_nor2x1_1/B 0.4617 ns (at most 0.32), spare_g08_nor2x1_1/B 0.431 ns (at most 0.32)
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for gridder_saturated: run once with --record, and commit it
   SIGNOFF FAIL gridder_saturated (not signed off): 28 passed; failed: design, electrical, record; not applicable: antenna, rebuilt, faults

Sign-off's own equivalence (the changed netlist against the patched RTL,
synthesized) and its RTL check passed, so the change is proved there where
the project's checker left it undecided. The frozen table held: no cell
added, removed, moved or resized, and the base layers, pins, outline, clock
tree and the layers M8, M9, V7 and V8 unchanged. Sign-off counts 255 nets
routed again, against the 119 that the script touched, since the router
moves neighbouring wires too. Setup was +45.0 ps and hold +10.5 ps, power
261.19 mW and the drop 1.051%.

The three failures and their fixes:

- ``design``: the patched bench had 14 runs. The two new tests now run at
  the end of the ``saturation`` and ``reset_both`` runs (``f0b46aa``), 12 runs
  that pass in 26.5 s, and the four mutants of the bit still fail; sign-off
  was not run again on it.
- ``electrical``: five inputs of the tree see slews up to 0.46 ns at SS,
  where an x1 spare drives a wire across groups. The next attempt must buffer
  those nets with the groups' ``BUFx2`` or keep each tree level within a
  group's reach.
- ``record``: the first run of a configuration has no recorded figures; the
  passing run is to be recorded with ``--record``.

What is not run
---------------

Sign-off has not passed on the change, ``make signoff`` has not run with the
fifth configuration, and release 1.2.1 is not made.

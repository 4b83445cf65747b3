Top 25: STATUS.SATURATED in metal alone, attempt 4
=================================================

Attempt 3 (``runs/top-23-saturated-eco.rst``) passed sign-off's function,
frozen, slack and DRC checks and failed ``electrical``: five inputs of the
change's own tree saw slews up to 0.462 ns at SS, against 0.32 ns. This
attempt keeps the function, the patches and the register per slot, and
changes how ``flow/top/eco/saturated.tcl`` takes its spares.

What the slews came from
------------------------

The failing nets were read on attempt 3's routed database with the flow's
extraction (the figures equal sign-off's to 1 ps at the worst pin):

.. code-block:: text

   NET eco_saturated_44   len 161.4  drv spare_g07_nand2x1_2 NAND2x1   -> spare_g16_nor2x1_1/B  460.8 ps
   NET eco_saturated_35   len 157.1  drv spare_g05_invx1_1   INVx1     -> spare_g08_nor2x1_1/B  430.1 ps
   NET eco_saturated_43   len 145.9  drv spare_g05_nand2x1_1 NAND2x1   -> spare_g16_nor2x1_1/A  389.4 ps
   NET eco_saturated_3    len 145.5  drv spare_g22_nor2x1_1  NOR2x1    -> spare_g22_oai21x1_1/B 362.8 ps

Three causes stood out:

- The script placed a gate at the centre of its inputs' driving instances.
  For a tile's ``stat_sat`` output that is the tile's centre, not its pin on
  the tile's edge: slot 0's bits leave ``u_tile0`` at (98.8, 134.0) um, and
  their first gates went to groups g13 and g22, at y = 184 and 215 um.
- The gates were taken one at a time, each from the group nearest its
  inputs, so that the groups near the busy east end of the register block
  ran out, and a chain's later gates went up to 100 um away.
- The spare groups of the top do not stand together. Each group's two
  halves were fitted to the free row stretch nearest the group's centre on
  their own (``flow/common/spares.tcl``), and where macros and their
  channels cut the rows, 13 of the 23 groups have halves 10 to 55 um apart,
  and the halves of g02 and g22 lie 33 and 69 um apart along a row (spare
  cells' places read from the recovered top). So ``eco_saturated_3`` joins
  two cells of one group 68 um apart. The tile's 18 groups each stand in
  adjacent rows. This is a weakness of the 1.2 base, which is frozen; see
  doc/top.rst, Spare cells.

The slew at the far pin was within 3% of that at the driver, so it is the x1
driver's strength over the whole wire that sets it, about 2.5 to 2.9 ps of
slew per um of routed wire at SS, and the router took up to twice the
Manhattan distance.

The change
----------

- A net starts at its driver's pin.
- The whole change is planned before any pin moves: each gate first takes
  the free spare of its role that costs least, and then every gate in turn
  moves to a free spare of its role, or swaps spares with another gate that
  both can take, where that lowers the cost of the two, until a round moves
  none. A hop costs its Manhattan length, plus eight times what lies beyond
  45 um; a gate pays for its hops from its inputs and to its readers, and
  60 um where the spare is an and-or gate standing in for a NAND2 or NOR2.
- A slot whose four bits come true (slots 0, 1, 5 and 6, from the tiles'
  pins) takes them by two NOR2 and one AOI21 with the reset, three gates in
  place of five.
- The reset reaches the count registers from one register through a tree of
  21 buffered and inverted copies. Each gate that takes it takes the nearest
  copy of the level that it needs, so no spare inverts it (attempt 3 used
  four inverters for that).
- After the plan is made, a joined pin more than 50 um from its driver, or
  from the nearest pin of a base net that it joins, is driven through a
  free ``BUFx2`` of a group within the driver's reach (90 um for a
  ``BUFx2``).

The script's own log of the plan and the result:

.. code-block:: text

   eco: the reset has 21 copies from _01250_
   eco: improvement round 1 moved 17 gates
   eco: improvement round 2 moved 9 gates
   eco: improvement round 3 moved 4 gates
   eco: improvement round 4 moved 2 gates
   eco: improvement round 5 moved 0 gates
   eco: buf spare_g20_bufx2_1 repeats eco_saturated_6 to spare_g05_aoi21x1_1/A2 over 52.975 um, output eco_saturated_50
   eco: buf spare_g15_bufx2_1 repeats eco_saturated_10 to spare_g05_nor2x1_2/B over 52.937 um, output eco_saturated_51
   eco: buf spare_g05_bufx2_1 repeats eco_saturated_37 to spare_g20_nor2x1_2/A over 56.48 um, output eco_saturated_52
   eco: 52 spares used, 101 nets routed again, 0 antenna violations

52 spares in 9 groups: 9 flops, 19 in NOR roles, 14 in NAND roles, 5
AOI21 or AOI22, 2 inverters and 3 ``BUFx2``, against 61 spares and 119
nets in attempt 3. ``make LEVEL=top saturated`` on ``d8657d1`` built the
same result (the log lines above are from that build), routed with 0
violations, and timed it on sign-off's extraction rules:

.. code-block:: text

   func_setup_slack_ps 45.8
   func_hold_slack_ps 29.1
   func_fast_setup_slack_ps 209.2
   func_fast_hold_slack_ps 10.5

The worst slew of a pin that the change joins, in the flow's timing at SS,
is 258 ps (``spare_g01_nand2x1_2/B``, on the QN net of a return stage
register of slot 7, whose driver pin reads 254 ps after the change and under
200 ps on the 1.2 top), against 461 ps in attempt 3.

Spares used and left
--------------------

From ``make LEVEL=top spares`` on the changed top
(``build/top/saturated/reports/spares.txt``); each group holds 13 spares
besides its tie:

.. code-block:: text

   # group x_um y_um used free used_cells
   spare_g00   68.01   93.83  4  9 nor2x1_2,aoi21x1_1,aoi22x1_1,sdfhx1_2
   spare_g01  171.69  100.84  6  7 nand2x1_1,nand2x1_2,nor2x1_1,nor2x1_2,oai21x1_1,sdfhx1_1
   spare_g05  217.75  145.66  9  4 bufx2_1,nand2x1_2,nor2x1_1,nor2x1_2,aoi21x1_1,oai21x1_1,aoi22x1_1,sdfhx1_1,sdfhx1_2
   spare_g06  129.87  132.57  8  5 invx1_2,nand2x1_1,nand2x1_2,nor2x1_1,nor2x1_2,aoi21x1_1,sdfhx1_1,sdfhx1_2
   spare_g08  127.87  150.39  2 11 invx1_1,sdfhx1_1
   spare_g14   98.38  132.57  5  8 nand2x1_1,nor2x1_1,nor2x1_2,aoi21x1_1,sdfhx1_1
   spare_g15  143.74  131.22  6  7 bufx2_1,nand2x1_1,nand2x1_2,nor2x1_1,nor2x1_2,aoi21x1_1
   spare_g16  132.08  147.28  3 10 nand2x1_1,nor2x1_1,nor2x1_2
   spare_g20  172.09  124.74  9  4 bufx2_1,nand2x1_1,nand2x1_2,nor2x1_1,nor2x1_2,aoi21x1_1,oai21x1_1,aoi22x1_1,sdfhx1_1
   groups 23 cells 322 used 52

The other 14 groups (g02 to g04, g07, g09 to g13, g17 to g19, g21, g22)
are untouched, 13 spares each. The slot flops are those of g14 (slot 0),
g05 (slots 1 and 2), g06 (slots 3 and 6), g01 (slot 4), g00 (slot 5) and
g20 (slot 7); ``SATURATED`` is ``spare_g08_sdfhx1_1``, on the leaf
``clknet_leaf_204_clk_core``.

Proof
-----

The equivalence checker ran on this netlist against the patched RTL
(``tools/equiv.sh``, both resets held for 8 cycles, the library's clock
gates read as enables, 6 threads) from 22:09 to 22:47 UTC and ended
undecided after 2,042 s, exit 2, as on attempt 3. Its diagnosis names 805
registers without a partner, among them the 225 clock gates that synthesis
inferred (read as enables or not) and 31 spare flops, and 888 registers of
the reference that stayed unknown. An undecided proof is no pass. The same
proof ran in the background of ``make signoff`` on ``0498164`` and ended
undecided again after 2,579 s of search.

The netlist of the change is the base's, with its spares joined, and its
clock gates and registers carry the base synthesis's names, which the
patched synthesis's hints do not all repeat. With the base's synthesis
stages (``build/top/1_synth.stages``) given as a second hint folder
(``EQUIV_EXTRA_HINTS``, set in ``flow/top/eco.mk``), the checker proved the
change equivalent to the patched RTL in about a minute, from 01:57 UTC on
the netlist above, and again through ``make LEVEL=top saturated-equiv`` in
53 s (``tools/logs/equiv-saturated.txt``):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers
   free (not paired one to one), assuming inputs held at constants: scan_en=0; the run starts from a reset
   ... clock_gates: as_enables (a library clock gate may stand for the enable of its flip-flops); boxes,
   compared at their pins alone: 74

The pass holds under the assumptions that it names: scan held off, both
resets held for 8 cycles at the start, an x of the RTL free to take any
value, no look for glitches on clocks and resets, and the library's clock
gates read as the enables of their flops; the tiles, SRAMs and register
files are compared at their pins.

Sign-off
--------

``signoff run signoff/gridder_saturated.toml -j 8 --record --out
build/signoff/saturated`` ran on the build of ``d8657d1`` from 22:16 to
23:12 UTC, beside the checker's proof above and the views of the hand-off:

.. code-block:: text

   PASS  design       14 of 14 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 265 s
   PASS  rtl          6 of 6 items passed, 531 s
   PASS  frozen       8 of 8 items passed, 542 s
   PASS  electrical   13 of 13 items passed, 1127 s
   PASS  slack        42 of 42 items passed, 1132 s
   PASS  mutants      2 of 2 items passed, 1594 s
   PASS  ir           2 of 2 items passed, 1892 s
   PASS  drc          3 of 3 items passed, 3329 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
           note: nets_rerouted = 177, with no bound
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gridder_saturated: 30 passed; not applicable: antenna, rebuilt, faults, record

- ``electrical``: no pin over its limit at any corner; the worst slew is the
  base's ``sram_clock_staging_b22_1/A`` at 0.276 ns (SS), as on 1.2.
- ``slack``: setup +45.9 ps at SS (``access_word[7]`` into a counter, a path
  of 1.2), hold +10.5 ps at FF (``drop_q[21]`` into ``drop_q[22]``'s scan
  input, as on 1.2).
- ``frozen``: 0 changes of the base layers, pins, outline, clock tree and
  the layers M8, M9, V7 and V8. ``goals``: 0 cells added, removed, moved or
  resized; sign-off counts 177 nets routed again, the 101 that the script
  touched and the neighbours that the router moved.
- ``ir``: 1.047% on VDD and 1.050% on VSS (1.051% on 1.2); power 261.19 mW.
- ``equiv``: the changed netlist against the patched RTL, synthesized: 6,142
  registers' next states and 167 outputs proved equal.

The figures were recorded into ``runs/signoff.csv`` as the first rows of
``gridder_saturated``.

Top runs 16 and 17: the top's added cells, and its setup margin
===============================================================

Synthesis gives the top 26,235 cells. Run 13's routed database held 42,220,
so the layout had added 61%. Counting its cells by the name that each step
gives them (an exploratory count on run 13's database, with the rules that
``flow/top/cell_classes.tcl`` now uses) showed two large classes:

.. code-block:: text

   10594 rebuffer*   repeaters, all but a few from timing-driven global placement
    4501 hold*       hold buffers: 983 at the tree, 1542 at global route, 2029 on the routed wires

Global placement's log gave the repeaters' cause in one line:

.. code-block:: text

   [INFO GPL-1013] Total timing-driven delta area: 1329.51 (+25.87%)

Repeaters
---------

The roots of the repeater chains were nets into the SRAMs and the tiles and
nets over them (958 repeaters behind SRAM outputs, 308 behind tile outputs),
the ``scan_en`` tree (864) and long nets of the drain chain and the
register core. The router buffers nets into and over hardened blocks
against crosstalk unless told not to. No limit of the design asks for that:
sign-off times the couplings as grounded capacitance and has no noise check.
With that buffering off (``tools/hooks/top_global.tcl``), the same
placement of run 16's flow gave:

.. list-table::
   :header-rows: 1

   * - Stage ``6_global`` / ``7_detail``
     - Run 16
     - Crosstalk buffering off
   * - Area added by the placer's repair
     - 1,329.5 um2 (+25.9%)
     - 288.0 um2 (+5.6%)
   * - Cells after detailed placement
     - 37,427
     - 29,286
   * - Setup at SS after detailed placement (estimated wires)
     - +64.1 ps
     - +46.0 ps

That setting went into run 17, from global placement on.

Hold buffers
------------

The hold buffers sat on the writes from each tile into its bank. The SRAM
clock pins were hung 50 ps ahead of their tile's port flops
(``SRAM_CLOCK_LEAD``), and the SRAM asks 50 ps of hold, so every write bit
needed delay. The write paths had 110 ps of setup slack at SS and the reads
out of the SRAMs 225 ps, with 128 ps of hold (read on run 13's layout with
sign-off's parasitics). A lead of 90 ps moves 40 ps of that setup slack on
the writes into their hold, and gives the reads 40 ps more setup.

Before and after
----------------

All figures are the flow's on sign-off's extraction (``reports/*.rc.*``),
and sign-off's own where named.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers (tree, global route, routed)
     - Cells
     - Cell area
     - Setup at SS
     - Hold at FF
   * - 15
     - hold stage on sign-off's extraction (``runs/top-15-hold-correlation.rst``)
     - 983, 1,542, 1,311
     - 41,502
     - 6,029.9 um2
     - +16.1 ps
     - +7.0 ps
   * - 16
     - ``SRAM_CLOCK_LEAD`` 50 to 90 ps
     - 564, 1,228, 96
     - 39,629
     - 5,908.1 um2
     - +34.6 ps (sign-off +31.0)
     - +10.0 ps (sign-off +10.0)
   * - 17
     - crosstalk buffering off
     - 388, 959, 26
     - 30,972
     - 4,847.9 um2
     - +45.6 ps (sign-off +48.8)
     - +10.7 ps (sign-off +10.7)

Sign-off's figures are from ``signoff run signoff/gridder.toml --only
slack,electrical`` on each layout, both of which passed. Run 17's global
route ended with 5 tracks of overflow, and detailed routing with no
violation and no antenna fault. The breakdown of run 17's cells is in
:doc:`../doc/top` (Cells of the routed top).

Setup margin at the top
-----------------------

On run 13's layout the worst path at the top was the drain port:
``drain_tready`` into ``u_output_fifo.array_count[2]``, +15.1 ps at
sign-off, and on run 16's the same path gave +31.0 ps. Read on run 16: its
input delay is the specification's 355 ps, counted from the
mean clock arrival, so the path inside has 534 ps less the capture clock's
47 ps lead on that reference. Inside, the ready decides whether the count
goes up, down or stays, through one OAI21 driving eight loads (94 ps of
slew), then a carry chain of three full adders into the count's bit 2,
whose input also carried two hold buffers (61 ps) for its short path from
the count's own flops.

On run 17 the path is no longer the worst. Sign-off's worst setup paths at
SS are:

.. code-block:: text

   +48.8 ps  vis_tdest[1] -> u_staging_writer.ready_q
   +51.1 ps  u_dispatcher.buffer -> u_dispatcher.last_grant[1]
   +57.3 ps  drain_tready -> u_drain_unit.space[4]

If the drain budget tightened, margin would come, in order of cost, from:
useful skew on the count's flops (the count register is clocked 46 ps
before the port's reference, and a later leaf would give that back); a
stronger first gate after the port buffer, since the ready fans out to the
count, the space counter and the FIFO's read enable; and, as an RTL change,
computing the count plus one and minus one ahead and letting
``drain_tready`` only select between them, which leaves one mux after the
port. The RTL is frozen, and no report or failing test asks for that
change, so none was made.

Not done
--------

The tile was not rerun with the crosstalk buffering off. Its figures and
its sign-off are those of the layout before this change.

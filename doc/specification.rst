Spurge-GRD specification
========================

Spurge-GRD grids radio visibilities onto 16 x 16-cell subgrids with a
separable 8 x 8 exponential-of-semicircle kernel, for one imaging pipeline of
the accelerator. Visibilities arrive already binned by the host, one w-plane
per tile. Eight identical hardened tiles compute the kernel weights and the
products and run the read-modify-write of each cell. Their grid banks are
SRAMs at the top, beside each tile. A finished subgrid drains to the FFT
engine while its tile accumulates the next one into the other copy of its
banks. The ports, registers and the exact arithmetic are in
:doc:`interface`. This document gives the structure that implements them.

The process is ASAP7. The compute clock ``clk_core`` runs at 1.125 GHz
(0.889 ns) and the register clock ``clk_reg`` at 100 MHz. Timing is signed
off at SS, 0.63 V, 100 C with 5% on-chip variation, and hold also at FF.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
   * - top
     - ``gridder``
     - 1
     - 26,000
     - 64 ``fakeregfile_64x64``, 2 ``fakeram_256x64``, 8 tiles
   * - tile
     - ``gridder_tile``
     - 8 (``u_tile0`` to ``u_tile7``)
     - 27,000
     - none

``LANES``, the number of cell updates per tile per cycle, sets the size. It
is 4, chosen from the first synthesis of the tile because its cell count
comes nearest the planned 27,000 (``runs/tile-1-lanes.rst``). At that value
each tile owns eight two-port ``fakeregfile_64x64`` banks, four lanes by two
copies, each holding four columns by sixteen rows of 64-bit cells, 16,384
bits a copy. The block then holds 66 SRAMs, and a tile moves 256 bits of bank
data each way across its boundary every cycle.

The top's planned 16,000 cells came before ``LANES`` was set. At
``LANES = 4`` it synthesizes to 26,235 cells, of which 5,980 are flops: the
staging writer and the dispatcher with their run lists, the register core
with its counters and coefficient decoding, the output FIFO of 16 entries of
a 128-bit beat with its flags, the drain chain's one stage a slot, the eight
bank switches and the register stages on the long paths between the west
block, the slots and the notch. The planned figure is therefore 26,000, from
that synthesis. Nothing was added to the RTL or taken out of it to reach a
count.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 0.889 ns
     - everything but the register port's handshake
   * - ``clk_reg``
     - 10 ns, asynchronous
     - the register port's handshake and its reset logic

Two modes are signed off. In ``func`` the clocks run at their periods and
``scan_en`` is held at 0. In ``shift`` both clocks run at 10 ns and
``scan_en`` is free, so that the chains and the enable's own paths are timed.
Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes.

Data flow
---------

Staging
~~~~~~~

Two ``fakeram_256x64`` buffers ping-pong the input. The writer fills one
while the dispatcher empties the other. Beside each buffer a run list of 16
entries holds, for each run, the index of its last beat, its tile and whether
that beat carries TLAST. A run is a sequence of beats of one tile. It ends
when ``vis_tdest`` changes or after a beat with ``vis_tlast``.

A filling buffer closes when it is full, when a seventeenth run would start,
or when the input has been idle for 16 cycles while the buffer holds data and
the dispatcher has no closed buffer left to empty. The last condition keeps a
partial buffer from being held back without stealing the other buffer's turn
while it is still being dispatched. A cycle in which a beat is offered while
the other buffer is closed is not idle, since the writer itself refuses that
beat. The dispatcher empties one closed buffer
at a time, in the order in which they closed. ``vis_tready`` is low while
both buffers are closed.

Dispatch
~~~~~~~~

The dispatcher reads one beat per cycle from the closed buffer. It serves
the runs round-robin, taking the next beat of a run whose tile has a credit
and that has no older unfinished run of the same tile, so each tile's order
is kept and no tile waits behind another. Each tile has a credit counter
equal to its input FIFO depth (4). A credit is spent when a beat is sent and
returned when the tile takes the beat out of its FIFO. The dispatch bus
carries 64 data bits, TLAST and a one-hot tile select through register
stages to the tiles, and the credits come back the same way. The stage count
follows the distance and changes nothing else, since credits replace a ready
path.

After a core reset the credit counters start at zero and are set to the FIFO
depth once the bank clear has finished, so no visibility reaches a tile
before its banks are clear.

Tile
~~~~

A tile takes one visibility from its FIFO at a time and works on it in three
overlapped stages.

1. The weight engine evaluates the 8 u-tap and 8 v-tap weights of the next
   visibility while the current one grids. It holds ``LANES`` Horner units,
   each a 34 x 12-bit multiply and add, so 64 Horner steps take
   ``64 / LANES`` cycles. The 40 coefficients are 18-bit flops loaded over the
   configuration bus. The finished weights move to the gridding stage's
   registers when the previous visibility has issued its last update.
2. The product stage forms ``re x wv[s]`` and ``im x wv[s]`` once per kernel
   row and multiplies them by ``wu[t]`` for each cell of the row, exactly,
   then rounds to 24 bits as :doc:`interface` states.
3. The accumulate stage runs one read-modify-write per lane per cycle. Lane
   ``l`` takes the columns with ``column mod LANES = l``. A kernel row of
   eight cells takes ``8 / LANES`` cycles and a visibility ``64 / LANES``.
   In cycle ``j`` of a row, lane ``l`` updates the ``j``-th kernel column of
   its parity, counted from the west. A dropped cell issues no access.

Cell ``(row, col)`` is word ``row * 16 / LANES + col / LANES`` of lane
``col mod LANES``, so at ``LANES = 4`` the address is ``{row[3:0],
col[3:2]}``.

A tile accumulates subgrid ``n`` into copy ``n mod 2``. When a visibility
starts a subgrid in a copy that is still queued or draining, the tile waits
before its first update until the drain frees that copy. While it waits it
takes no visibilities, so its FIFO fills and the dispatcher moves to other
tiles. Four cycles after the last issue slot of a TLAST visibility, whether
that slot's cells were dropped or not, its last update has been written, and
the tile posts its copy to the drain queue. A tile posts at most once in
``64 / LANES`` cycles and the queue takes a post within eight, so each tile
needs one post register.

Read-modify-write and forwarding
--------------------------------

A cell can come up again one cycle after its last update, because
visibilities of one baseline overlap. The hazard is forwarded and never
stalled. An update takes four cycles from read issue to write.

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - 0
     - tile port flop issues the read address and copy
   * - 1
     - bank samples the read address, through the bank switch
   * - 2
     - tile port flop captures the read data
   * - 3
     - forwarding select and saturating add, result in the tile's write port flop
   * - 4
     - bank samples the write address and data

The bound is seven cycles, and the three spare cycles are not used. Every
slot has the same latency, because the tile is one hardened block and its
forwarding window is built for one latency. The bank column stands across a
9.0 um channel from its tile, so no slot needs a spare cycle.

An update B takes forwarded data from every older update A of the same cell
and copy whose bank write edge is at or after B's bank read edge. With a
write at edge 4 and a read at edge 1 that is A issued one, two or three
cycles before B. Each lane keeps the write port's sum and the two older sums,
with their addresses, copies and valid bits. The match is computed when B's
read issues and is registered, so the add cycle sees only a registered
select. Where several older updates match, the youngest wins, since it
already contains the others. A read and a write of one word at the same edge
return undefined data from the SRAM, which the forwarding from the update
issued three cycles earlier replaces.

Banks and bank switch
---------------------

Each lane has one bank of two copies, so a tile owns ``2 x LANES``
``fakeregfile_64x64`` macros at the top. A bank switch beside each tile
joins the tile to its macros. A tile access goes to the copy that its copy
bit names, and a drain or clear access goes to the other. The switch is
combinational on the address and write paths. A registered copy select picks
the read data that returns to the tile. The protocol never gives the tile
and the drain one macro port in one cycle, as the bank models show; where it
did, the tile's access would win.

Each macro clock pin has its own clock gate, ``rclk`` enabled by the read
enable and ``wclk`` by the write enable, because the macro's view charges
1.345 pJ at every clock edge. The write mask is tied to all ones.

Drain
-----

The drain queue is a FIFO of 16 entries of tile and copy, two for each tile,
because a tile can finish its second copy while the first is still queued.
Posts arrive as pulses from the tiles and are taken into the FIFO one per
cycle, lowest tile first among those waiting.

The drain unit takes the oldest entry and sends its 128 beats. Beat ``b``
holds two cells of row ``b / 8``, which lie in lanes ``2 (b mod 2)`` and
``2 (b mod 2) + 1`` at word ``b / 2``, so the drain reads one lane pair per
cycle and each lane every other cycle. It writes zero to each word one cycle
after its read. After the last zero write it frees the
copy at its tile. One 128-bit drain bus runs through the eight slots as a
registered chain, with a select at each slot, so a channel carries one bus
and not one per tile. The drain unit waits for the chain to empty before it
starts another tile, which costs the turnaround ``T`` of at most 16 cycles. A
16-entry output FIFO absorbs ``drain_tready``, and reads are issued only
against free FIFO space counted with the beats still in the chain.

After each core reset the drain unit writes zero to every word of every bank
copy at once, which takes 64 cycles, and then sets ``CLEAR_DONE`` and lets
the dispatcher issue credits.

Registers
---------

The register port's handshake logic runs in ``clk_reg``. It captures the
address, direction and write data when ``reg_req`` rises, holds them, and
raises a request level that crosses to ``clk_core`` through a two-stage
synchronizer. The held fields cross as qualified data. The core performs the
access at one edge, places read data in a held register and raises an
acknowledge level, which returns through a two-stage synchronizer and is
qualified the same way. ``reg_ack`` rises with the captured read data, and
the return to zero follows the same path.

A copy of ``rst_core_n``, asserted asynchronously and released through two
``clk_reg`` flops, tells the register port that the core is in reset. While
it is asserted, an acknowledge from the core is not taken and the request
level stays high, so the access is performed again once the core is out of
reset. An acknowledge already on ``reg_ack`` stays there until ``reg_req``
falls. A new request starts only when the returned acknowledge is low.

Control, status, counters and coefficient decoding live in ``clk_core``. The
coefficients reach the tiles over a pipelined configuration bus of tile
select, tap, index and 18 data bits. The status counters sit at the top and
count pulses that the tiles send back: one for each retired visibility, and
per cycle the number of dropped cells and saturated components.

Resets
------

``rst_core_n`` passes through a two-stage synchronizer in ``clk_core``,
assertion and release alike, so that every internal reset and the gating of
``vis_tready`` and ``drain_tvalid`` change at a clock edge with ordinary
timing. Copies of the synchronized reset, registered near the ports and
near each tile, drive the handshake gates and the tiles. ``rst_reg_n`` is
synchronized the same way in ``clk_reg`` and gates ``reg_ack``. Every other
flop takes its domain's synchronized reset synchronously, since no ASAP7 scan
flop has an asynchronous reset. The synchronizer flops are not scanned.

A register behind a clock gate that must reset has the reset in its gate
enable. Control flops (valids, TLAST and TDEST, copy bits, credits, counters
and state) are not gated.

Floorplan
---------

The tile is sized from its scan netlist. About 3,950 um2 of cells at 58%
gives a core of 6,808 um2, which at 2:1 with the long edge vertical is
57.83 x 117.72 um, so the tile's die is 59.99 x 119.88 um. Its bank ports
stand on the east long edge in lane order. Dispatch, configuration, drain
handshake, status, clock, reset and scan stand on the south short edge, which
faces the channel between the rows. The tile routes on M1 to M6 and offers its
supply on M6.

A slot is the tile, a 9 um channel, the copy-0 bank column, a second 9 um
channel and the copy-1 column, with every bank's pins on its west edge. A
column of four ``fakeregfile_64x64`` is 112.24 um tall and fits beside the
tile. Wires to the second column cross the first on M5 and M6, which the
banks leave free. The slot is 59.99 + 2 x (9.0 + 8.36) = 94.71 um wide.

.. list-table::
   :header-rows: 1

   * - Size
     - Derivation
     - Value
   * - North row
     - west block 44.96 + 5 slots + 4 channels of 9.0 + edge margins
     - 556.58 um (the die width)
   * - Die height
     - 2 tiles of 119.88 + 10.88 between the rows + edge margins
     - 258.66 um
   * - Notch
     - 40% x 45% of the die, on the site and row grid
     - 222.64 x 116.37 um
   * - South row
     - 3 slots + 2 channels, from the west edge
     - ends 30 um short of the notch
   * - Drain strip
     - north row's lower edge less the notch's top
     - 17.55 um

Five slots stand in the north row and three in the south row. The south row
uses the tile mirrored about x, so that its short pin edge also faces the
channel between the rows, while its banks stay upright. The west block holds
the two staging SRAMs, the dispatcher and the register logic beside the
visibility and register pins. The drain unit and the output FIFO sit in the
strip over the notch, beside the drain pins. The channel between the rows
carries the dispatch bus, the credits, the configuration bus and the one
drain bus. Every channel is at most 12 um wide.

The top routes signals on M1 to M7, over the tiles on M7 only, and puts its
grid on M8 and M9, with M5 straps across the banks' M4 supply pins and M7
vias down to the tiles' M6 supply.

RTL freeze
~~~~~~~~~~

The RTL is frozen from commit ``3c128f7``, and with it both outlines. The
tile's die is 59.994 x 119.88 um, with a core of 57.834 x 117.72 um that its
cells fill to 58.1% at the floorplan. The top's die is 556.58 x 258.66 um, the
notch 222.64 x 116.37 um at the southeast corner, so the L covers
118,056 um2. Later changes to the RTL need a reason from a report, a review
or a failing test, and are recorded in ``runs/``. Since the freeze the
register block has taken ``STATUS.SATURATED`` and the post cover of
``DRAIN_IDLE`` (``runs/top-25-saturated-eco.rst``,
``runs/top-27-status-cover.rst``), and the outlines are unchanged.

Clock, power and test
---------------------

The tile's own tree is built inside it. At the top the tree drives the eight
tile clock pins, the 130 SRAM clock pins (two for each grid bank, one for
each staging SRAM) and the top's flops. Each tile clock
pin is driven early by the tile's own insertion delay, read from its timing
view, so that the tile's port flops line up with the top's flops. The SRAM
clock pins are hung on the register tree after it is built, 90 ps ahead of
the tile port flops at SS, because the typical-only SRAM view asks 50 ps of
hold at every corner and the writes into the banks have setup to spare
(``runs/top-16-cell-classes.rst``). Hold is repaired once more on the routed
top, to 5 ps at both corners, on the parasitics that sign-off extracts
(``runs/top-15-hold-correlation.rst``).

Every clock gate is the wrapper ``gridder_clock_gate`` around an ASAP7 ICG
cell, with its test enable on ``scan_en``. Synthesis infers further gates on
data stages with an enable.

The static drop limit of 2% per rail is shared as 1.5% at the top and 0.5% in
the tile, since the drops add. The top counts 1.2 mW for each grid SRAM and
0.9 mW for each staging SRAM on top of what their views give. The grid is
fed at the chip's connection points on M9.

Scan is full. Each tile has four chains, stitched by location. The top has
nine. Chain ``k`` for ``k`` below 8 runs through tile ``k``'s four chains and
the top flops near slot ``k``, and chain 8 holds the ``clk_reg`` flops. The
RTL of both levels carries the scan ports, with outputs tied low, and the
chains are stitched after placement.

Synthesis maps to RVT, LVT and SLVT with SLVT capped at 32% of cells. After
closure a leakage recovery on the routed tile and top databases swaps cells
toward RVT until at least 35% are RVT, with setup and hold clean at both
corners.

Tile interface
--------------

The tile's ports, for ``LANES = 4``. Lane ``l`` of a bank bus is bits
``l * W`` upward, where ``W`` is the field width. All outputs come straight
from flops, and the bank inputs go straight into flops.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Function
   * - ``clk_core``
     - in
     - Compute clock
   * - ``rst_core_n``
     - in
     - Synchronous reset, active low, from the top's synchronizer
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 
     - Four scan chains
   * - ``disp_valid``, ``disp_data[63:0]``, ``disp_last``
     - in
     - Dispatched visibility beat and its TLAST
   * - ``disp_credit``
     - out
     - One pulse for each beat taken out of the input FIFO
   * - ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[17:0]``
     - in
     - Coefficient write, ``cfg_addr = {tap[2:0], index[2:0]}``
   * - ``bank_rd_en[3:0]``, ``bank_rd_addr[23:0]``, ``bank_rd_copy``
     - out
     - Read issue for each lane, and the copy
   * - ``bank_rd_data[255:0]``
     - in
     - Read data, captured at the second edge after issue
   * - ``bank_wr_en[3:0]``, ``bank_wr_addr[23:0]``, ``bank_wr_copy``,
       ``bank_wr_data[255:0]``
     - out
     - Write for each lane, and the copy
   * - ``post_valid``, ``post_copy``
     - out
     - The subgrid in this copy is finished
   * - ``free_valid``, ``free_copy``
     - in
     - This copy has been drained and cleared
   * - ``stat_vis``
     - out
     - A visibility retired this cycle
   * - ``stat_drop[2:0]``
     - out
     - Cells dropped this cycle (0 to ``LANES``)
   * - ``stat_sat[3:0]``
     - out
     - Saturated components this cycle (0 to ``2 x LANES``)
   * - ``idle``
     - out
     - No visibility in the FIFO or in flight

Tile
====

``gridder_tile`` takes visibilities from the dispatch bus, evaluates their
kernel weights and runs one read-modify-write per lane per cycle on the grid
banks beside it. A visibility holds the gridding stage for exactly
``64 / LANES`` cycles while the weight engine evaluates the next one, so
visibilities that follow each other without a gap retire every ``64 / LANES``
cycles. Every output comes from a flop, the bank read data go straight into
flops, and ``scan_out`` is tied low until the chains are stitched.

``LANES`` may be 1, 2 or 4. It sets the bus widths and the schedule.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cycles per visibility
     - Bank address
     - ``stat_drop``
     - ``stat_sat``
     - Horner units
   * - 1
     - 64
     - 8 bits
     - 1 bit
     - 2 bits
     - 1
   * - 2
     - 32
     - 7 bits
     - 2 bits
     - 3 bits
     - 2
   * - 4
     - 16
     - 6 bits
     - 3 bits
     - 4 bits
     - 4

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``gridder_tile``
     - Reset register, configuration bus register, status outputs
   * - ``gridder_tile_fifo``
     - Input FIFO of four 65-bit entries
   * - ``gridder_tile_coefficients``
     - 40 coefficient registers behind their clock gates
   * - ``gridder_tile_weights``
     - Weight engine schedule and the next-weight registers
   * - ``gridder_tile_horner``
     - One Horner unit
   * - ``gridder_tile_sequencer``
     - Gridding registers, cell sequence, row product, copy control
   * - ``gridder_tile_lane``
     - Cell product, forwarding and saturating add of one lane

Input FIFO
----------

The FIFO holds ``{disp_last, disp_data}`` in four entries. An entry stays in
the FIFO until the gridding stage loads its visibility. The weight engine only
reads the fractions of an entry when it starts on it. Two counters track the
entries: those not yet started and those started but not yet loaded, of which
there are at most two. ``disp_credit`` is high in the cycle after each load,
one pulse per entry.

Weight engine
-------------

The engine holds ``LANES`` Horner units. Unit ``l`` evaluates the taps ``l``,
``l + LANES`` and so on, and each tap is a pair of polynomials with the same
coefficients, one at ``f = fu`` and one at ``f = fv``. A unit is a two-stage
pipeline that alternates between the two, so one pair takes eight cycles and
a visibility ``8 x 8 / LANES = 64 / LANES``. For pair ``p`` of a visibility
started in cycle ``E`` the unit issues as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
     - Direction
     - Coefficient added
   * - ``E + 8p``
     - h3
     - u
     - ``c[t][3]``
   * - ``E + 8p + 1``
     - h3
     - v
     - ``c[t][3]``
   * - ``E + 8p + 2``, ``+ 3``
     - h2
     - u, v
     - ``c[t][2]``
   * - ``E + 8p + 4``, ``+ 5``
     - h1
     - u, v
     - ``c[t][1]``
   * - ``E + 8p + 6``, ``+ 7``
     - h0
     - u, v
     - ``c[t][0]``, with the rounding constant

The first stage multiplies the operand by the fraction as two 32 x 6-bit
products and selects the coefficient. The second forms the 45-bit sum
``64 x product_high + product_low + c x 2^24``, which is ``h x f + c x 2^24``,
and keeps bits 43:12 as the next operand. On the last step the sum also
carries ``2^23``, which is the ``+ 2048`` of the final rounding, and bits
44:24 go to the result register. The result is clamped to 0 to 65535 on its
way into the next-weight register, which it reaches at the end of cycle
``E + 8p + 8`` (u) or ``E + 8p + 9`` (v). Before step h3 the operand register
is loaded with ``c[t][4] x 4096`` of the coming tap. The fraction of each step
is registered a cycle ahead, so it reaches the multipliers straight from a
flop.

With 18-bit coefficients and ``f`` below 4096, ``|h4| <= 2^29``,
``|h3| <= 2^30``, ``|h2| < 1.5 x 2^30``, ``|h1| < 2^31`` and
``|h0 + 2048| < 1.25 x 2^31``. The multiplier operand (h4 to h1) is therefore
32 bits wide, and the results are exactly those of the 34-bit arithmetic of
:doc:`interface`.

Double buffering
~~~~~~~~~~~~~~~~

The engine writes the 16 next-weight registers. The gridding stage has its own
registers, eight ``wu`` and an eight-entry ``wv`` shift register. The transfer
copies the next weights, together with ``re``, ``im``, the integer parts of
``u`` and ``v`` and TLAST from the FIFO entry, into the gridding stage. It
happens at the end of a cycle in which the next weights are complete and the
gridding stage is either empty or issuing its last slot.

A new visibility can start before the previous one has been transferred.
Its first weight is written at the end of its ninth cycle (``E + 8``), and the
previous visibility is complete from cycle ``E + 2``. The engine starts a
visibility in the cycle after the last step of the previous one, or later,
when an entry is waiting and one of the following holds:

* no started visibility is waiting for the transfer,
* one is waiting and the gridding stage is empty or issuing slot
  ``64 / LANES - 10`` or later.

The second case makes the transfer happen by the end of cycle ``E + 8``. In
steady state the engine starts a visibility three cycles before the gridding
stage starts the previous one.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Weight engine
     - Gridding stage
   * - ``E - 1``
     - last step of visibility ``m - 1``
     - slot ``64 / LANES - 4`` of ``m - 2``
   * - ``E``
     - first step of ``m``
     - slot ``64 / LANES - 3`` of ``m - 2``
   * - ``E + 2``
     - ``m - 1`` complete
     - last slot of ``m - 2``, transfer of ``m - 1``
   * - ``E + 3``
     -
     - slot 0 of ``m - 1``
   * - ``E + 8``
     - first weight of ``m`` written
     -
   * - ``E + 64 / LANES + 2``
     - ``m`` complete
     - last slot of ``m - 1``, transfer of ``m``

Any offset from three to nine cycles between the start and the following
first slot repeats itself, so no bubble appears once the FIFO keeps up. After
a copy wait the offset is nine cycles. From the edge that writes a beat into
an idle tile, ``stat_vis`` rises ``2 x 64 / LANES + 8`` edges later (72 at
``LANES = 2``).

Cell sequence
-------------

The slot counter runs over ``s`` (kernel row, high bits) and ``j`` (column
step, low bits). In slot ``(s, j)`` lane ``l`` takes kernel column
``t = j x LANES + ((l - floor(u) + 3) mod LANES)``, so it covers subgrid
column ``floor(u) - 3 + t``, whose low bits equal ``l``. The row is
``floor(v) - 3 + s``. Both are formed in six-bit two's complement, and a cell
whose row or column is outside 0 to 15 is dropped: the lane issues no access
and the cell counts on ``stat_drop``. The address is
``{row[3:0], column[3:log2(LANES)]}``.

The ``wv`` register shifts by one tap after the last slot of each row, so
``wv[s]`` is always in its first entry. The row products ``re x wv[s]`` and
``im x wv[s]`` are formed in every slot and registered with the read issue,
one pair for all lanes. The ``wu[t]`` of each lane is selected by ``t`` and
registered at the same edge.

Update pipeline
---------------

Edges count from edge 0, at which the tile port flops issue the read. The slot
is the cycle before edge 0.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Registers loaded
   * - 0
     - ``bank_rd_en``, ``bank_rd_addr``, ``bank_rd_copy``, the lane's
       ``wu[t]``, the row products (32 bits each), ``stat_drop``
   * - 1
     - ``pr[31:16] x wu`` (signed) and ``pr[15:0] x wu`` for ``re`` and
       ``im``, four 32-bit partial products, and the forwarding select
   * - 2
     - ``r = (pc + 2^23) >>> 24`` for ``re`` and ``im``, the read data from
       ``bank_rd_data``
   * - 3
     - forwarding select and 32-bit saturating add of both components into
       ``bank_wr_data``, with ``bank_wr_en``, ``bank_wr_addr``,
       ``bank_wr_copy`` and the saturation flags
   * - 4
     - bank samples the write, ``stat_sat`` of the add, and for a last slot
       ``stat_vis`` and ``post_valid``

Nothing in this pipeline stalls. ``bank_rd_copy`` and ``bank_wr_copy`` carry
the copy of their stage in every cycle, whether or not a lane accesses.

Forwarding
~~~~~~~~~~

Each lane forwards from the updates issued one, two and three cycles before
the reading update B. The match of lane address, copy and valid bit is
computed between edges 0 and 1 from registered values only, the youngest match
is taken, and the one-hot select is registered twice before the add.

.. list-table::
   :header-rows: 1

   * - Older update A
     - Stage of A at the match
     - Register holding A's sum at B's add
   * - issued 1 cycle earlier
     - cell product
     - write port (``bank_wr_data``)
   * - issued 2 cycles earlier
     - read data capture
     - first older sum
   * - issued 3 cycles earlier
     - write port
     - second older sum
   * - none matching
     -
     - captured read data

The first older sum loads from the write port after a valid write, and the
second from the first after it was loaded. A visibility holds a lane for at
least 16 cycles and never updates a cell twice, so at most one of the three
older updates can match. An update issued four cycles
earlier has been written at the edge before B's read. An update issued three
cycles earlier is written at B's read edge, where the SRAM returns undefined
data that the select replaces.

Copy control
------------

Subgrid ``n`` accumulates in copy ``n mod 2``, and the tile starts in copy 0
with both copies free. A busy flag per copy is set when the copy is posted
and cleared by ``free_valid`` with ``free_copy``. After the last slot of a
TLAST visibility the copy bit toggles, and the next visibility opens a new
subgrid. That visibility waits in the gridding stage before its first slot
while its copy is busy. It issues nothing and takes no further entry, so the
FIFO fills and the credits stop. A visibility never waits once it has issued
its first slot.

``stat_vis`` and ``post_valid`` are high four cycles after the issue cycle
of the last slot, that is in the cycle after the bank has sampled its write.
``post_copy`` names the copy of that slot. ``stat_sat`` counts the saturated
components of the adds that reached the write port in the cycle before.

``idle`` is registered from the state: FIFO empty, gridding stage empty, no
update in any lane stage and no retirement pending. It therefore follows those
conditions by one cycle.

Reset
-----

``rst_core_n`` is registered once in the tile, and that flop drives the
synchronous reset of every other register. The tile therefore clears at the
second edge at which ``rst_core_n`` is low, and its registers change again from
the second edge at which it is high. No register has an asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Cleared by the reset
     - Left alone
   * - configuration bus valid, FIFO pointers and counters, engine state and
       stage valids, the ready flag, gridding state (``fresh`` set, copy 0,
       both copies free), the valids of every lane stage, the stage copy bits,
       the retire and post delay, every output (``idle`` to 1, the rest to
       0), and the 40 coefficients (to 0)
     - FIFO entries, fractions, Horner operands and products, next and
       gridding weights, visibility fields, row and cell products, addresses,
       read, write and older sums

Clock gates
-----------

Each coefficient register has its own ``gridder_clock_gate``, with the test
enable on ``scan_en``. Its enable is the reset or a write to its address, and
its data are ``cfg_data``, or 0 in reset, so the reset reaches the register
through the gate. The configuration bus is registered at the tile boundary
before the address decode, so a write sampled at one edge lands in its
coefficient at the next. Index values 5 to 7 decode to no register. The
other registers with an enable are data stages, whose gates come from
synthesis.

Spare cells
-----------

From release 1.2 the tile holds spare cells, so that a later change of
function can be made in metal alone. They are placed in groups of 14 cells,
all RVT and at the x1 sizes, since the fractional sizes are kept out of the
flow (``DONT_USE_CELLS``):

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - Serves as
   * - ``INVx1``
     - 2
     - an inversion
   * - ``BUFx2``
     - 1
     - a repeater or a second load
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - gates of control logic
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - and-or terms, or a NOR2 or NAND2 with two inputs joined
   * - ``AOI22x1``
     - 1
     - a two-input multiplexer with one inverter
   * - ``XNOR2x1``
     - 1
     - a comparison or a controlled inversion
   * - ``SDFHx1``
     - 2
     - a new register or a register stage
   * - ``TIELOx1``
     - 1
     - the tie of every data input of the group

The group count follows from about 1% of the placed cells. The recovered tile
holds 25,355 cells besides the spares, so 253 cells or 18 groups (252 cells)
are placed. The groups are placed after the first global placement, at the
centres of a k-means clustering of the placed cells: 14 groups over all
cells, 2 over the sequencer's registers and 2 over the coefficient registers,
where a change of function is most likely. Each group takes two rows, is
placed at the free site nearest its centre and is then held (``FIRM``), so
the later placement and the legalizer work round it.

On the recovered tile the mean distance from a cell to its nearest group is
9.7 um, along x and y, and the largest is 29.8 um, for a port buffer on the
south edge. Over that distance the wire has 0.96 kOhm and 5.2 fF by the
platform's estimate, so its own delay is 2.5 ps. An x1 spare gate charges it
in about 53 ps at SS, 33 ps more than into a single nearby input. A change
therefore pays about 36 ps, or 4% of the 889 ps period, to reach the
farthest logic from its nearest group.

The 36 spare flops are clocked from the ungated ``clk_core`` in the base, so
the clock tree already holds them, with ``SE`` on ``scan_en`` and ``D`` tied
low. The chains take them by place like any other scan flop, and hold 1,035
flops each. The gates and the tie cells are set dont-touch, so no repair
sizes or removes them, and the leakage recovery moves only LVT and SLVT
cells. The flops are left free, because the tree builder stops on a
dont-touch sink. ``make LEVEL=tile spares`` checks after the flow that every
spare is present in its own cell and still held, and reports the spares that
a change has used (``build/tile/eco/reports/spares.txt``).

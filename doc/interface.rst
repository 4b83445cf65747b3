Interface
=========

The gridder is one hard macro with two clock domains. Visibilities enter on a
64-bit AXI4-Stream slave and finished subgrids leave on a 128-bit AXI4-Stream
master, both on ``clk_core``. Control, status and the kernel coefficients are
reached over a four-phase request and acknowledge port on ``clk_reg``. This
document gives everything that can be seen at these ports, fully enough to
verify the block from them.

Ports
-----

All ports are single-ended CMOS levels of the ASAP7 core supply. Bit 0 is the
least significant bit of every bus.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 
     - Compute clock, 1.125 GHz (0.889 ns)
   * - ``rst_core_n``
     - in
     - async
     - Core reset, active low
   * - ``clk_reg``
     - in
     - 
     - Register port clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - async
     - Register port reset, active low
   * - ``vis_tvalid``
     - in
     - core
     - Visibility beat valid
   * - ``vis_tready``
     - out
     - core
     - Visibility beat accepted when high together with ``vis_tvalid``
   * - ``vis_tdata[63:0]``
     - in
     - core
     - ``{v[15:0], u[15:0], im[15:0], re[15:0]}``
   * - ``vis_tdest[2:0]``
     - in
     - core
     - W-plane, which selects the tile
   * - ``vis_tlast``
     - in
     - core
     - Last visibility of this w-plane's subgrid
   * - ``drain_tvalid``
     - out
     - core
     - Drain beat valid
   * - ``drain_tready``
     - in
     - core
     - Drain beat taken when high together with ``drain_tvalid``
   * - ``drain_tdata[127:0]``
     - out
     - core
     - Two grid cells, ``{cell_odd[63:0], cell_even[63:0]}``
   * - ``drain_tdest[2:0]``
     - out
     - core
     - Tile (w-plane) of the subgrid
   * - ``drain_tlast``
     - out
     - core
     - High on the 128th beat of a subgrid
   * - ``reg_req``
     - in
     - reg
     - Access request
   * - ``reg_ack``
     - out
     - reg
     - Access done
   * - ``reg_write``
     - in
     - reg
     - 1 for a write, 0 for a read
   * - ``reg_addr[11:0]``
     - in
     - reg
     - Byte address; bits 1:0 are ignored
   * - ``reg_wdata[31:0]``
     - in
     - reg
     - Write data
   * - ``reg_rdata[31:0]``
     - out
     - reg
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 
     - Scan shift enable, held at 0 in functional operation
   * - ``scan_in[8:0]``
     - in
     - 
     - Scan chain inputs
   * - ``scan_out[8:0]``
     - out
     - 
     - Scan chain outputs

Data formats
------------

A visibility beat carries ``re`` in bits 15:0, ``im`` in bits 31:16, ``u`` in
bits 47:32 and ``v`` in bits 63:48. The real and imaginary parts are two's
complement Q1.15. The offsets ``u`` and ``v`` are unsigned Q4.12 positions
inside the 16 x 16-cell subgrid. Their integer parts (bits 15:12) are the
column and row of the kernel centre, and their fraction parts (bits 11:0) are
``fu`` and ``fv``.

A grid cell is 64 bits, ``{im[31:0], re[31:0]}``, each a two's complement
integer in units of 2^-23 (the scale of a product of a Q1.15 sample and two
weights of 2^-16, rounded as below).

Kernel arithmetic
-----------------

The kernel has eight taps in each direction. Tap ``t`` (0 to 7) has five
coefficients ``c[t][0]`` to ``c[t][4]``, each an 18-bit two's complement
integer in units of one weight LSB. The same 40 coefficients serve the u and
v directions of a tile, and each tile has its own set.

The weight of tap ``t`` at fraction ``f`` (an integer from 0 to 4095) is
computed by Horner's rule on integers with 12 fraction bits:

.. code-block:: text

   h4 = c[t][4] * 4096
   h3 = floor(h4 * f / 4096) + c[t][3] * 4096
   h2 = floor(h3 * f / 4096) + c[t][2] * 4096
   h1 = floor(h2 * f / 4096) + c[t][1] * 4096
   h0 = floor(h1 * f / 4096) + c[t][0] * 4096
   w  = clamp(floor((h0 + 2048) / 4096), 0, 65535)

``floor`` rounds toward minus infinity (an arithmetic right shift). Every
intermediate fits in 34 bits signed. The final rounding is to nearest with ties
up. ``wu[t]`` uses ``f = fu`` and ``wv[t]`` uses ``f = fv``.

For the cell of kernel row ``s`` and kernel column ``t`` the contribution is

.. code-block:: text

   pr = re * wv[s]                    (signed, exact, 32 bits)
   pc = pr * wu[t]                    (signed, exact, 48 bits)
   r  = floor((pc + 2^23) / 2^24)     (signed, 24 bits)

and the same for ``im``. The rounding is to nearest with ties up. The 24-bit
result is sign-extended and added to the cell's 32-bit component with
saturation to the range -2^31 to 2^31 - 1. A component whose exact sum lies
outside that range is set to the nearer end of the range and counts one
saturation.

Kernel column ``t`` covers subgrid column ``floor(u) - 3 + t`` and kernel row
``s`` covers subgrid row ``floor(v) - 3 + s``, where ``floor(u)`` is bits 15:12
of ``u``. A cell whose row or column lies outside 0 to 15 is dropped. It
changes no cell and counts one dropped cell. A visibility therefore updates
between 16 and 64 cells.

Updates of one tile are applied in the order of its visibilities on the
stream, and within a visibility in kernel row order, then column order. The
result of two updates of one cell is the saturating sum in that order, so the
grid is exactly defined even where saturation occurs.

Visibility stream
-----------------

A beat is accepted at a ``clk_core`` edge where ``vis_tvalid`` and
``vis_tready`` are both high. The source must hold the beat until it is
accepted, as AXI4-Stream requires. ``vis_tdest`` selects the w-plane tile.
``vis_tlast`` ends the tile's current subgrid after that visibility, and the
next visibility with the same ``vis_tdest`` starts a new subgrid. Subgrids of
different tiles may interleave freely on the stream.

``vis_tready`` is low while the core is in reset, until the bank clear after
each core reset has finished, while ``CONTROL.ENABLE`` is 0, and while both
staging buffers are occupied. While the other buffer is still being
dispatched, it also falls up to three beats before the filling buffer is full,
because the ready path is registered, and once the buffer's sixteenth run has
started.

Drain stream
------------

Each finished subgrid leaves as 128 consecutive beats with ``drain_tdest``
naming its tile and ``drain_tlast`` high on the last. Beat ``b`` holds row
``floor(b / 8)``, with column ``2 * (b mod 8)`` in bits 63:0 and the next
column in bits 127:64. Subgrids leave in the order in which their tiles
finished them. Two subgrids finished in the same cycle leave in order of tile
number. Beats of two subgrids never interleave. ``drain_tvalid`` holds a beat
until ``drain_tready`` takes it, and is low while the core is in reset.

A subgrid is finished when the last update of its last visibility has been
written. Every cell of a subgrid that received no update leaves as zero. A
tile's bank copy is cleared as it drains, so the next subgrid in that copy
starts from zero.

Throughput
----------

A tile retires one visibility every ``64 / LANES`` cycles, 16 at the chosen
``LANES = 4``. For subgrids of ``N`` visibilities, sent in runs of ``R`` beats
of one w-plane in rotation over the w-planes, the sustained rate is

.. code-block:: text

   rate = f_core * min(8 * LANES / 64,  256 * LANES / (64 * R),  N / (128 + T))

with ``T`` the drain's turnaround between subgrids, at most 16 cycles. The
first term is the tiles' rate, 562.5 M visibilities/s at ``LANES = 4``. The
second applies when runs are longer than 32 beats, since a 256-beat staging
buffer then holds fewer than eight runs. The third is the drain's, one
subgrid of 128 beats at a time.

Full rate therefore needs runs of one length ``R``, at most 16 beats or
exactly 32, in rotation over the eight w-planes (the run that a TLAST ends may
be shorter), and subgrids of at least 72 visibilities. The source must then
offer a beat in every cycle, or one beat every two cycles where ``N`` is a
multiple of ``R``. Runs of mixed lengths are accepted at a lower rate, and
longer runs and smaller subgrids at the lower rate that the formula gives. Runs of 17 to
31 beats are accepted too, but a buffer then holds no whole number of
rotations, so some tiles get one run of a buffer where others get two, and
wait for the next buffer. Their rate is below the formula's (472.73 M
visibilities/s at 20 beats and 382.42 at 28, runs/top-rate-short-runs.rst).

Register port
-------------

An access is a four-phase handshake. The host raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until
``reg_ack`` rises. The block raises ``reg_ack`` once the access has been
performed in ``clk_core``. For a read, ``reg_rdata`` is valid while
``reg_ack`` is high. The host then drops ``reg_req``, and the block drops
``reg_ack``. A new access starts only after ``reg_ack`` has fallen.
``reg_ack`` rises at most six ``clk_reg`` cycles after ``reg_req`` rises, and
falls at most four cycles after ``reg_req`` falls.

All registers are 32 bits. Bits not listed read as 0 and are ignored on write.
An address that is not listed reads as 0, ignores writes and is acknowledged
normally.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 58

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x47524431
   * - 0x004
     - ``CONTROL``
     - RW
     - Bit 0 ``ENABLE`` (reset 0): visibilities are accepted only while 1.
       Bit 1 ``CLEAR_COUNTS``: writing 1 clears every counter, and it reads 0.
   * - 0x008
     - ``STATUS``
     - RO
     - Bit 0 ``CLEAR_DONE``: the bank clear after the last core reset has
       finished. Bit 1 ``STAGING_EMPTY``: both staging buffers are empty.
       Bit 2 ``DRAIN_IDLE``: no subgrid is queued or draining and the output
       FIFO is empty. A subgrid counts as queued from its post. Bit 3
       ``SATURATED``: a ``SAT_COUNT`` has counted a saturated component
       since the last ``CLEAR_COUNTS`` write or core reset. It is set at the
       ``clk_core`` edge at which that counter counts, and stays set when a
       counter wraps to 0. A register port reset alone leaves it. Bits 15:8
       ``TILE_IDLE``: tile ``t`` holds no visibility and no update in
       flight, and all its credits have returned. While ``CLEAR_DONE`` is 0,
       ``DRAIN_IDLE`` reads 0 and ``TILE_IDLE`` may read either value.
       Releases before 1.2.1 read bit 3 as 0.
   * - 0x00C
     - ``PARAMS``
     - RO
     - Bits 3:0 ``LANES`` (4)
   * - 0x100 + 16 t
     - ``VIS_COUNT[t]``
     - RO
     - Visibilities retired by tile ``t``
   * - 0x104 + 16 t
     - ``SUBGRID_COUNT[t]``
     - RO
     - Subgrids finished by tile ``t``
   * - 0x108 + 16 t
     - ``DROP_COUNT[t]``
     - RO
     - Cells dropped by tile ``t``
   * - 0x10C + 16 t
     - ``SAT_COUNT[t]``
     - RO
     - Saturated components in tile ``t``
   * - 0x400 + 32 s + 4 k
     - ``COEF_ALL[s][k]``
     - WO
     - Writes coefficient ``k`` (0 to 4) of tap ``s`` in every tile
   * - 0x800 + 256 t + 32 s + 4 k
     - ``COEF[t][s][k]``
     - WO
     - Writes coefficient ``k`` (0 to 4) of tap ``s`` in tile ``t``

The counters wrap modulo 2^32. A visibility is retired when its last update
has been written. Coefficient values are bits 17:0 of ``reg_wdata``, and every
coefficient resets to 0. A coefficient address with ``k`` of 5 to 7 is not
listed. Coefficient registers read as 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two updates of one cell, one to five cycles apart or across a copy swap
     - Both are applied, in stream order, as the saturating sum above. The
       pipeline forwards and never stalls for this.
   * - Coefficient write while the tile grids
     - The write reaches the tile's registers within 8 ``clk_core`` cycles of
       its acknowledge. Weights of a visibility whose evaluation overlaps the
       write may use old values for some taps and new for others. A
       visibility uses the coefficients in force when its weights are
       evaluated. The host writes a tile's coefficients only while
       ``TILE_IDLE`` is set for that tile and ``STAGING_EMPTY`` is set.
   * - ``COEF_ALL`` and ``COEF`` to one register
     - The later access wins. Accesses are performed in the order of their
       handshakes.
   * - ``CLEAR_COUNTS`` in the cycle of an event
     - The clear wins and the event is not counted. A saturation in that
       cycle leaves ``SATURATED`` at 0.
   * - Counter read while the counter moves
     - The value at the ``clk_core`` edge at which the read is performed. A
       read includes every event at least five ``clk_core`` cycles before
       ``reg_req`` rises, and none after ``reg_ack`` rises. A visibility or
       subgrid counts from the write of its last update, a dropped cell from
       its issue and a saturation from its add.
   * - ``STATUS`` read while a subgrid passes through the block
     - A read whose ``reg_req`` rises after the visibility that ends a
       subgrid is accepted, and whose ``reg_ack`` rises before the last beat
       of that subgrid leaves, never reads ``STAGING_EMPTY``, ``DRAIN_IDLE``
       and the tile's ``TILE_IDLE`` all set.
   * - Visibility for a tile whose other copy is still draining
     - Held in staging and the tile's input FIFO. Other tiles go on.
   * - ``drain_tready`` low for a long time
     - The output FIFO fills, the drain stops, finished tiles wait for a free
       copy, and then ``vis_tready`` falls. No data is lost.
   * - ``ENABLE`` cleared in mid-subgrid
     - Acceptance stops after the current cycle. No beat is accepted once
       ``reg_ack`` of that write has risen. Accepted beats are gridded, and
       the open subgrid continues when ``ENABLE`` is set again.

Resets
------

Each reset is asserted and released asynchronously at its pin. Inside the
block each is synchronized, assertion and release alike, by a two-stage
synchronizer in its own clock. Both clocks must run during a reset. The
minimum length of each reset is three ``clk_reg`` periods (30 ns), which
covers the synchronizers in both clocks and the handshake between them.

``rst_core_n`` alone clears every core register, except the data registers
listed below, and then clears both copies of every grid bank. The staged and
queued visibilities, the subgrids in progress and the contents of the output
FIFO are discarded. ``CONTROL`` returns to 0, the counters and coefficients to
0. ``vis_tready`` and ``drain_tvalid`` are low from the second ``clk_core``
edge after ``rst_core_n`` falls until after the reset ends. The bank clear
ends ``256 / LANES + 11`` ``clk_core`` cycles after ``rst_core_n`` rises (75 at
``LANES = 4``), and ``CLEAR_DONE`` reads 1 from three cycles later.
Visibilities are accepted from then on once ``ENABLE`` has been written to 1.

The data registers that no reset clears are the staging SRAMs, the grid bank
SRAMs (cleared by the bank clear instead), and the data fields of pipeline
stages, FIFOs and the register port, whose valid bits are cleared.

A register access during a core reset is held. An access whose ``reg_ack``
has not risen when ``rst_core_n`` falls is performed once, after the core
reset ends, and its acknowledge and read data come from that performance. Any
effect that it had before the reset is cleared by the reset. An access whose
``reg_ack`` is already high stays acknowledged, with its read data, until the
host drops ``reg_req``, whatever the core reset does.

``rst_reg_n`` alone clears the register port's handshake. ``reg_ack`` is low
from the second ``clk_reg`` edge after ``rst_reg_n`` falls, and ``reg_rdata``
returns to 0 at the same edge. At the first edge the port has not yet seen the
reset, so an acknowledge that was due then can still rise for one cycle, and
the host ignores ``reg_ack`` while it holds the reset. Likewise a visibility
or drain beat can still complete at the first two ``clk_core`` edges after
``rst_core_n`` falls, and is then discarded by the reset like every other
accepted beat. The core and its registers are left alone. An access in
progress when ``rst_reg_n`` falls may or may not have been performed, and the
host repeats it. A request that is high after the release starts a new access
and completes normally.

Both resets together clear all of the above. The host may start a register
access and offer visibilities in the first cycle after either reset ends. The
access completes normally, and the visibility is accepted after the bank
clear once ``ENABLE`` is set.

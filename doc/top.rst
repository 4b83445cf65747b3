Top level
=========

The top level ``gridder`` holds everything outside the eight tiles. The
staging buffers, the dispatcher and the register block form the west block at
the west end of the north row. Each slot holds one tile, its bank switch and
its eight grid SRAMs. The drain queue, the drain unit and the output FIFO sit
in the strip above the notch, beside the drain pins. Everything but the
register port's handshake runs on ``clk_core``.

The parameter ``LANES`` of ``gridder`` is 4, and the bank and status widths
follow from it as in the tile. The tiles are hard macros and are instantiated
without parameters, so ``LANES`` of ``gridder`` and of ``gridder_tile`` must be
equal. The top also elaborates at ``LANES = 2``, where each bank is a
``fakeregfile_128x64``.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - Module
     - Instances
     - Function
   * - ``gridder_staging_writer``
     - ``u_staging_writer``
     - Input register, buffer filling, run lists, ``vis_tready``
   * - ``gridder_staging_sram``
     - ``u_staging0``, ``u_staging1``
     - ``fakeram_256x64`` with its clock gated on chip enable
   * - ``gridder_dispatcher``
     - ``u_dispatcher``
     - Round-robin over runs, staging reads, credits
   * - ``gridder_tap_bus``
     - ``u_dispatch_bus``, ``u_config_bus``, ``u_command_bus``
     - Shared bus with register stages, tapped at each slot, with its control
       bits staged like the valids
   * - ``gridder_pipe``
     - ``g_return[k].u_west``, ``g_return[k].u_east``, ``u_status_pipe``
     - Register stages on the return paths
   * - ``gridder_tile``
     - ``u_tile0`` to ``u_tile7``
     - Tile
   * - ``gridder_bank_switch``
     - ``u_bank0`` to ``u_bank7``
     - Joins a tile and the drain to the tile's eight grid SRAMs
   * - ``gridder_grid_sram``
     - ``g_lane[l].g_copy[c].u_sram`` in each bank switch
     - ``fakeregfile_64x64`` with one clock gate on each clock pin
   * - ``gridder_drain_queue``
     - ``u_drain_queue``
     - Posts of finished copies, 16-entry FIFO of tile and copy
   * - ``gridder_drain_unit``
     - ``u_drain_unit``
     - Drain and bank clear sequence, output FIFO space
   * - ``gridder_drain_chain``
     - ``u_drain_chain``
     - Registered 128-bit drain bus through the slots
   * - ``gridder_output_fifo``
     - ``u_output_fifo``
     - 16 entries with ``drain_tdest`` and ``drain_tlast``
   * - ``gridder_reg_port``
     - ``u_reg_port``
     - Register handshake in ``clk_reg``
   * - ``gridder_reg_core``
     - ``u_reg_core``
     - Registers, counters and coefficient decode in ``clk_core``
   * - ``gridder_reset_sync``
     - ``u_reset_west``, ``u_reset_east``, ``u_reset_reg``
     - Two-stage reset synchronizer with registered copies
   * - ``gridder_reset_async_sync``
     - ``u_reset_core_reg``
     - Copy of ``rst_core_n`` in ``clk_reg``, asserted asynchronously
   * - ``gridder_sync``
     - request and acknowledge, and inside each reset synchronizer
     - Two-stage synchronizer
   * - ``gridder_clock_gate``
     - every clock gate
     - ``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``

Slots and register stages
-------------------------

Five slots stand in the north row, tiles 0 to 4 from west to east, and three
in the south row, tiles 5 to 7 under tiles 0 to 2. A slot is the tile, a
channel, bank column A, a second channel and bank column B, and each column
holds four ``fakeregfile_64x64`` with their pins on the west edge. The widths
are those of the floorplan in :doc:`specification`.
The tile's bank path crosses the switch in one cycle each way with no
register, as in the update table of :doc:`specification`.

A register stage is placed for every full 150 um of wire on the long paths.
The west stages count the registers between the west block's launch register
and the tile's input flop, over the distance from the west block's east edge
to the middle of the tile's dispatch edge. The same count applies to the
configuration bus and, in the other direction, to the credit and status
pulses. The east stages count the registers between the drain unit's command
register and the bank switch's command register, over the distance from the
middle of the notch's top edge (about 416 um) to the slot's first bank
channel. The same count is used on the posts back to the drain queue. The
distances in the table were taken from an estimate of the floorplan made
before it was frozen, with slots of about 86 um, 6 um apart, and a 64 um west
block. The stage counts that they give are parameters of the RTL, and
sign-off times every path through the stages on the frozen floorplan.

.. list-table::
   :header-rows: 1

   * - Tile
     - Row
     - West distance (um)
     - West stages
     - East distance (um)
     - East stages
     - Chain position
     - Drain latency (cycles)
   * - 0
     - north
     - 28
     - 0
     - 292
     - 1
     - 1
     - 11
   * - 1
     - north
     - 120
     - 0
     - 200
     - 1
     - 3
     - 9
   * - 2
     - north
     - 212
     - 1
     - 108
     - 0
     - 5
     - 6
   * - 3
     - north
     - 304
     - 2
     - 16
     - 0
     - 6
     - 5
   * - 4
     - north
     - 396
     - 2
     - 76
     - 0
     - 7
     - 4
   * - 5
     - south
     - 0
     - 0
     - 354
     - 2
     - 0
     - 13
   * - 6
     - south
     - 58
     - 0
     - 262
     - 1
     - 2
     - 10
   * - 7
     - south
     - 150
     - 1
     - 170
     - 1
     - 4
     - 8

The drain latency runs from the drain unit's command register to the write of
the beat into the output FIFO. It is the east stages plus four (bank switch
command register, SRAM read, the slot's chain stage and the FIFO write) plus
the chain stages that follow the slot. The stage counts are the parameters
``WEST_TAPS``, ``EAST_TAPS`` and ``CHAIN_ORDER`` of ``gridder``, and
``clear_done`` and ``DRAIN_IDLE`` cross the 350 um from the drain unit to the
west block through two stages.

A post reaches the register block through the west stages and the drain queue
through the east stages, and the queue's state comes back through the status
pipe, so ``drain_idle_q`` falls up to four cycles after the tile's idle has
risen in the register block (tile 5, with two east stages and no west stage). A post
that arrives in the register block holds ``DRAIN_IDLE`` at 0 for the next
``POST_COVER`` cycles, the largest east-minus-west difference plus the
queue's pending register, the two status stages and the input register less
the cover's own register (5). The hand-over from staging to a tile needs no
cover. The last grant of a buffer takes the tile's credit, and
``tile_quiet`` falls in the cycle in which the buffer's release raises
``staging_empty``, so both reach the register block together.

Staging
-------

An accepted beat is held for one cycle in the input register and written to
the filling buffer in the next. A run is extended when the beat has the open
run's tile and the previous beat of the run had no TLAST. Otherwise the beat
starts a new run entry, which holds the index of the run's last beat, its tile
and its TLAST.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Close
     - Rule
   * - Full
     - At the write of beat 256.
   * - Run list
     - A beat that would start a seventeenth run closes the buffer and is
       written as beat 0 of the other one.
   * - Idle
     - 16 cycles without a beat, with data in the filling buffer and the other
       buffer not closed. A beat offered while the other buffer is closed
       starts the count again.

After a close the writer fills the other buffer once the dispatcher has
released it. ``vis_tready`` is registered, so it is computed from the state
before the beat in the input register is written, and it must leave room for
three beats (that one, the one taken in the current cycle and the one taken
in the next). It is high when ``ENABLE`` and ``CLEAR_DONE`` are set and a
buffer is filling, and either the other buffer is free or the filling buffer
holds at most 253 beats and at most 15 runs once the first two of those beats
are counted. Whether they open a run is known in the current cycle, from the
input register and the port, so only the third is taken as a possible new
run. The writer then stops one run before a close, and the tiles' shares of a
buffer stay equal for runs of one length up to 16 beats. With runs of mixed
lengths, or a source offering one beat every two cycles where the subgrid is
no multiple of the run length, the buffer that holds the short runs is
dispatched before the next one is full, and the rate falls below the tiles'
(:doc:`interface`, Throughput).

Dispatch
--------

The dispatcher takes the closed buffers in the order in which they closed,
which alternates between the two. It works as a three-stage pipeline.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Action
   * - G
     - the round-robin grant of one run is registered
   * - G + 1
     - the staging SRAM samples the run's next index, and the run's index,
       done flag and its tile's credit are updated
   * - G + 2
     - the beat, its TLAST and the one-hot tile select are registered in the
       launch register, stage 0 of the dispatch bus
   * - G + 3 + s
     - the tile's input flop takes the beat, with ``s`` the slot's west stages

A run is eligible when it is not done, its tile has a credit, it is its
tile's oldest unfinished run and it was not granted in the previous cycle.
The oldest-run flags are registered, so a tile's next run becomes eligible two
cycles after the last beat of the previous run is granted. Since only one run
of a tile is eligible at a time, masking the run just granted keeps the credit
count exact while the grant is applied. A tile is therefore served at most
every other cycle and the dispatcher one beat a cycle. The round-robin
pointer starts after the last granted run.

Each tile's credit counter is 0 after a core reset and is set to 4 once
``CLEAR_DONE`` reaches the west block. It falls at each grant applied and
rises at each returned credit pulse, which is registered at the dispatcher
before it is counted.

Bank switch
-----------

The switch is combinational on the tile's paths. A tile read or write goes to
the macro of its lane and of the copy that its copy bit names. The tile's read
copy bit is registered at the read edge and selects the read data that returns
to the tile. A drain or clear access goes to its own copy, and where it met a
tile access on one macro port the tile would win.

Drain and clear commands are registered in the switch before they reach the
macros. A drain read carries the beat ``b``, which names word ``b / 2`` of the
lane pair ``b mod 2`` (lanes 0 and 1, or 2 and 3), so one pair is read in each
cycle. One cycle later zero is written to the same word of the same lanes and
copy. A clear command carries a word and writes zero to it in every lane and
both copies. The drain copy select and the pair select are registered at the
read edge, and the selected pair goes to the slot's chain stage with the lower
lane, the even column, in bits 63:0.

Every macro clock pin has its own clock gate: ``rclk`` is enabled by the read
enable and ``wclk`` by the write enable. The write mask is tied to all ones.

Drain
-----

Posts reach the drain queue through the east stages and wait in one register
for each tile. One post enters the 16-entry FIFO each cycle, lowest tile
first. The drain unit takes the oldest entry and issues 128 read commands,
beat 0 first, each only while the output FIFO space counter is not zero. The
counter starts at 16, falls at each read command and rises at each beat taken
from the port, so it counts the beats in the chain as used. One cycle after
the last read the unit sends the free command, which reaches the tile through
the switch, and then waits until all 128 beats have arrived before it takes
the next entry. With the longest drain latency of 13 cycles, the bus is idle
for 15 cycles between two subgrids that are already queued.

The chain has one stage at each slot, in the order 5, 0, 6, 1, 7, 2, 3, 4
toward the drain unit. This is the order of the slots' bank channels from west
to east along the channel between the rows, which keeps each link under
100 um. A stage loads the slot's read data when the slot has drain data and
otherwise passes the previous stage on. Since only one tile drains at a time,
the two never meet. The drain unit assigns ``drain_tdest`` from the entry
being drained and ``drain_tlast`` to the 128th beat that arrives.

The output FIFO holds 15 entries in an array and one in the output register
that drives ``drain_tdata``, ``drain_tdest`` and ``drain_tlast``. A beat that
arrives while the array is empty and the output register is free goes
straight to the output register.

After each core reset the drain unit sends 64 clear commands to every slot at
once, words 0 to 63, waits 8 cycles for the farthest slot and then sets
``clear_done``, at the cycle that :doc:`interface` gives under Resets.

Registers
---------

The ``clk_reg`` side keeps two flops, the request level sent to the core and
the acknowledge that drives ``reg_ack``.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 66

   * - State
     - Request
     - Ack
     - Leaves when
   * - Idle
     - 0
     - 0
     - ``reg_req`` is high and the returned acknowledge is low. The
       address, direction and the 18 low bits of the write data are
       captured.
   * - Request
     - 1
     - 0
     - The returned acknowledge is high and the core is not in reset. The
       read data are captured whenever the returned acknowledge is high.
   * - Acknowledged
     - 1
     - 1
     - After one cycle.
   * - Release
     - 0
     - 1
     - ``reg_req`` is low and the returned acknowledge is low.

The core side synchronizes the request level and performs one access at a
time in four phases.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Phase
     - Action at its closing edge
   * - Wait request
     - the held fields are captured into ``clk_core`` flops
   * - Perform
     - a write takes effect (``CONTROL``, ``CLEAR_COUNTS`` or the launch of
       a coefficient write on the configuration bus), and a read registers
       the addressed counter and the addressed low register
   * - Respond
     - the read data are registered and the acknowledge rises
   * - Wait release
     - the acknowledge falls once the request level is low

The counters take the tiles' pulses one cycle after they arrive, with
``stat_drop`` of 3 bits and ``stat_sat`` of 4 bits at ``LANES = 4``, and
``CLEAR_COUNTS`` clears them at the perform edge in place of that cycle's
counts. The configuration bus carries the one-hot tile select (all ones for
``COEF_ALL``), ``{tap, index}`` and 18 data bits.

The copy of ``rst_core_n`` in ``clk_reg`` falls with the pin and rises two
``clk_reg`` edges after the pin rises. While it is low an acknowledge is not
taken, so the request stays high and is performed once after the core reset.
Once an acknowledge is taken the request level falls in the next cycle,
whether or not the host still holds ``reg_req``. The shortest core reset lasts
longer than that cycle and the request synchronizer together, so a core reset
that follows the acknowledge finds no request and does not perform the access
again. The acknowledge stays on ``reg_ack`` until ``reg_req`` falls, and a new
request waits for the returned acknowledge to be low, which also covers a
register reset in mid-access.

Clock gating
------------

Synthesis may infer clock gates on data registers with an enable. The
registers that carry valids, TLAST and TDEST, copy bits, credits, counters,
pointers and state have a synchronous reset outside any enable, and these must
not be gated. The synchronizers and reset copies have no enable. Every top
register with a synchronous reset is in the table below, and no other one is.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Instance
     - Registers that must not be gated
   * - ``u_staging_writer``
     - ``in_valid``, ``in_dest``, ``in_last``, ``fill_buffer``,
       ``buffer_closed``, ``beat_count``, ``runs``, ``open_valid``,
       ``open_tile``, ``idle_count``, ``ready_q``
   * - ``u_dispatcher``
     - ``head_q``, ``grant_valid``, ``grant``, ``last_grant``, ``active``,
       ``buffer``, ``done``, ``credit_in``, ``credits_loaded``, ``credit``,
       ``tile_quiet``, ``pending_valid``, ``pending_tile``, ``pending_last``,
       ``pending_buffer``, ``dispatch_valid``, ``dispatch_last``
   * - ``u_dispatch_bus``, ``u_config_bus``, ``u_command_bus``
     - ``stage_valid*``, ``g_stage*.g_control.control_q``
   * - ``g_return*.u_west``, ``g_return*.u_east``, ``u_status_pipe``
     - ``g_stages.stage*``
   * - ``u_reg_port``
     - ``request``, ``ack``, ``rdata``
   * - ``u_reg_core``
     - ``phase``, ``core_ack``, ``enable``, ``config_valid``,
       ``read_register``, ``read_counter``, ``clear_done_q``,
       ``staging_empty_q``, ``drain_idle_q``, ``tile_idle_q``,
       ``post_cover_q``, ``vis_q``, ``post_q``, ``drop_q``, ``sat_q``,
       ``sat_any_q``, ``saturated_q``, ``counter``
   * - ``u_bank*``
     - ``read_q``, ``read_copy_q``, ``zero_lanes_q``, ``zero_both_q``,
       ``zero_copy_q``, ``drain_pair_q``, ``drain_copy_q``, ``free_q``,
       ``free_copy_q``, ``tile_copy_q``
   * - ``u_drain_queue``
     - ``pending``, ``pending_copy``, ``write_pointer``, ``read_pointer``,
       ``count``
   * - ``u_drain_unit``
     - ``state``, ``word``, ``tile``, ``copy``, ``clear_done``,
       ``command_valid``, ``command_read``, ``command_free``,
       ``command_clear``, ``command_copy``, ``space``, ``arrived``,
       ``subgrid_arrived``
   * - ``u_drain_chain``
     - ``stage_valid``
   * - ``u_output_fifo``
     - ``write_pointer``, ``read_pointer``, ``array_count``, ``out_valid``,
       ``out_dest``, ``out_last``

The data registers may be gated. They are the input data and run lists of the
staging writer, the per-run read indices and launch data of the dispatcher,
the data stages of the tap buses, the held fields and read data of the
register block, the command addresses in the drain unit and bank switches, the
entries of the drain queue, the chain data and the output FIFO's array and
``out_data``. The run lists and queue entries hold TDEST, TLAST and copy bits
as storage, which is read only behind its count, so it needs no reset.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Synchronizer
     - Clock
     - Loads
   * - ``u_reset_west``
     - ``clk_core``
     - Second stage gates ``vis_tready``. Copies 0 to 7 reset the tiles,
       copy 8 the staging writer, dispatcher and dispatch bus, copy 9 the
       register core, configuration bus and return stages.
   * - ``u_reset_east``
     - ``clk_core``
     - Second stage gates ``drain_tvalid``. Copies 0 to 7 reset the bank
       switches, copy 8 the drain queue, drain unit, command bus, chain,
       output FIFO and post stages.
   * - ``u_reset_reg``
     - ``clk_reg``
     - Second stage gates ``reg_ack`` and ``reg_rdata``. The copy resets the
       register port.
   * - ``u_reset_core_reg``
     - ``clk_reg``
     - Tells the register port that the core is in reset.

The port gates take the second stage of a synchronizer placed beside the port,
so that each port closes at the second edge after its reset pin falls. The
logic behind the port is reset from a registered copy of the same
synchronizer, one cycle later, so the port is closed in every cycle in which
that logic is in reset. The copies are separate flops of equal value and must
be kept apart by synthesis. Only ``u_reset_core_reg`` uses flops with an
asynchronous reset.

Scan
----

``scan_in[k]`` for ``k`` below 8 enters chain 0 of tile ``k``, and the tile's
chains are joined in order. ``scan_in[8]`` and ``scan_out`` are left for the
chains that are stitched through the top's flops after placement, and
``scan_out`` is tied low in the RTL. ``scan_en`` drives the test enable of
every clock gate.

Spare cells
-----------

From release 1.2 the top holds spare cells for changes of function in metal
alone, in groups of the same 14 cells as the tile's (:doc:`tile`, Spare
cells). The routed top holds 31,812 cells besides the spares, so 1% is 318
cells, and 23 groups (322 cells) are placed. The groups are placed after the
first global placement at the centres of k-means clusterings of the placed
cells:

.. list-table::
   :header-rows: 1

   * - Cells clustered
     - Groups
     - Flops on
   * - every cell
     - 14
     - ``clk_core``
   * - the register block (``u_reg_core``)
     - 4
     - ``clk_core``
   * - the dispatcher
     - 1
     - ``clk_core``
   * - the drain chain
     - 1
     - ``clk_core``
   * - the bank switches
     - 2
     - ``clk_core``
   * - the register port (``u_reg_port``)
     - 1
     - ``clk_reg``

The register block holds the status and the event counters, where a change
of function is most likely, so it gets four groups. The group beside the
register port has its flops on the ungated ``clk_reg`` for a change in that
domain. Every other spare flop is on the ungated ``clk_core``. The spare
flops join the chains by place and clock like the top's own flops, so the
chains through the top hold 44 flops more, and chain 8 holds 66.

Each group is fitted as two halves of seven cells, each half to the free
row stretch nearest the group's centre (``flow/common/spares.tcl``). In the
tile every group stands in adjacent rows. The top's rows are cut by the
macros and their channels, and there the halves are fitted apart: on the
recovered top of 1.3, in 11 of the 23 groups the halves stand 12 to 56 um
apart in y (g16 and g17 of the register block at 54 um), and the halves of
g02 and g22 lie about 33 and 69 um apart along their rows. A change that joins
cells of both halves crosses that gap too, so a change plans on each spare's
own place, not on the group's centre.

On the recovered top of 1.3 the mean distance from a cell to its nearest
group is 25.4 um along x and y, and the largest is 114.6 um, for an SRAM
clock gate at the pin edge of a bank column, where the channels hold little
other logic (``make LEVEL=top spares``). The clock tree's buffers are left out
of that figure, since a change in metal keeps the tree. For 1.2's largest
distance, 109.1 um, the platform's estimate gave the wire 3.5 kOhm and
18.9 fF, so 33 ps of its own delay, and an x1 spare gate drove it in about
141 ps at SS, the group's ``BUFx2`` in about 89 ps. A change that reaches the
farthest logic therefore pays about 150 ps, 17% of the 889 ps period, and a
change at the register block, whose four groups lie among its registers,
pays little. Every spare of 1.3 is free.

Cells of the routed top
-----------------------

Synthesis gives the top 26,003 cells in releases 1.1 and 1.2 (26,235 in
1.0) and 26,404 in 1.3, 74 macros aside. The routed database holds 31,359 in
1.1 (30,972 in 1.0), 31,812 in 1.2 and 32,172 in 1.3 besides its 322 spare
cells, counted without taps, fill and macros by ``make LEVEL=top
cell-classes``, which reads the final database and sorts its cells by the
step that made them. The 1.0 figures are
from run 17 (``runs/top-16-cell-classes.rst``), the 1.1 figures from run B
(``runs/top-19-recovery.rst``), the 1.2 figures from the build of commit
``2ce835c`` (``runs/top-22-spares.rst``) and the 1.3 figures from the build
of commit ``34e7daf`` (``runs/top-27-status-cover.rst``). The twelve flops
of 1.3 beyond 1.2's hold ``SATURATED`` and the post cover.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 8 8 48

   * - Class
     - 1.0
     - 1.1
     - 1.2
     - 1.3
     - Cause
   * - Flops
     - 5,980
     - 5,980
     - 5,980
     - 5,992
     - Synthesis. Each is swapped for its scan twin after the floorplan,
       which costs area but no cells.
   * - Logic
     - 18,460
     - 18,785
     - 18,793
     - 18,623
     - Synthesis, with gates that the repairs resized
   * - Restructured logic
     - 847
     - 42
     - 444
     - 812
     - Gates that timing repair rebuilt in place of synthesized ones
   * - Clock gates
     - 868
     - 868
     - 868
     - 869
     - Synthesis on data enables, and one gate for each SRAM clock pin
   * - Clock tree buffers
     - 456
     - 337
     - 438
     - 427
     - Two trees, the branches that hang the SRAM clocks at their targets,
       and the ``clk_reg`` tree
   * - Port buffers
     - 287
     - 288
     - 287
     - 288
     - One buffer at every signal input and output, so that the budgets
       see one known cell at each port
   * - Repeaters
     - 2,619
     - 2,822
     - 2,515
     - 2,650
     - Slew and load limits on nets across the die, which is 557 um wide,
       among them the tree of ``scan_en``, which reaches 6,836 pins
   * - Hold buffers
     - 1,373
     - 2,156
     - 2,407
     - 2,431
     - Paths from the tiles into the banks and the shift paths. In 1.1 the
       repair may take the library's hold buffers, mostly the smallest
       (``HB1xp67``), which take 0.07 mW in all.
   * - Scan
     - 4
     - 3
     - 2
     - 3
     - Buffers at the chain outputs
   * - Ties
     - 78
     - 78
     - 78
     - 77
     - Constant inputs of the SRAMs
   * - Spare cells
     -
     -
     - 322
     - 322
     - The spare groups (Spare cells above), apart from the total

Two classes had causes in the flow and were removed there before 1.0.
Buffers against crosstalk, which the router adds unless told not to and
which no limit asks for, took 8,000 cells at global placement. The SRAM
clocks led their tiles' port flops by 50 ps, so writes from a tile into its
bank met the SRAM's 50 ps hold with little room, and 3,836 hold buffers were
inserted. A lead of 90 ps takes 40 ps from write paths, which had 110 ps of
setup slack, and gives it to their hold, and 1,888 hold buffers remained.
Read paths out of the SRAMs gain setup.

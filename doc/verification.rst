Verification
============

The block is verified at its ports by one self-checking testbench,
``gridder_tb``, against a bit-exact reference model. Both are written from
:doc:`interface` alone. The bench instantiates ``gridder`` once as ``dut``
with its default parameters and reaches nothing inside it. It runs in
Verilator once for each run, and a run is named by its plusargs. Each run
ends with ``BENCH PASS`` or ``BENCH FAIL``, and every failure is printed with
its time, its ``clk_core`` cycle and what the ports showed against what was
expected.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``model/gridder_model_pkg.sv``
     - Reference model: weights, products, rounding, saturation, tap
       placement, drop rule, update order, drained beats, counters, register
       map and core reset
   * - ``tb/gridder_tb_pkg.sv``
     - Random source and stimulus: baseline tracks, subgrids, the rotation
       of runs, forwarding pairs and edge sets
   * - ``tb/gridder_tb.sv``
     - Clocks, resets, visibility source, drain sink and scoreboard,
       register host, port rules and the runs
   * - ``tests/cases/kernel_coefficients.hex``
     - The kernel's 40 coefficients
   * - ``tests/cases/kernel_coefficients.py``
     - Generator of the coefficient file
   * - ``tests/check_coefficients.sh``
     - Compares the coefficient file with a fresh output of its generator
   * - ``tb/run_bench.sh``
     - Builds and runs the bench in Verilator for the engineers' own use,
       on ``rtl/`` or on a copy of it named by ``RTL``

The sign-off command is the official runner. ``tb/run_bench.sh`` builds the
same RTL file lists with Verilator and writes a behavioural model of the
kit's clock gate cell to ``build/bench/``, because the sign-off command
supplies the kit's cells itself.

Reference model
---------------

The model holds one tile model for each w-plane, with its 40 coefficients,
one accumulating 16 x 16 grid and a queue of finished subgrids. A visibility
is applied when the bench sees it accepted, so every tile's updates follow
the stream order, and within a visibility kernel row order, then column
order. The weights follow the Horner rule of :doc:`interface` on 64-bit
integers, with a floor after each step and the final rounding and clamp.
Each product is exact before the 24-bit rounding, and each component
saturates on its own and counts one saturation. A ``vis_tlast`` beat closes
the subgrid, which is stored as the 128 drain beats it must produce, and the
grid starts again from zero. The counters wrap at 32 bits. A core reset
clears the coefficients, the grids, the counters, the queues and
``CONTROL.ENABLE``.

At start the model checks itself against fifteen cases worked by hand. They
include the weight of 1 from ``c2 = c1 = 1`` at ``f = 0.75``, ties of both
roundings, the clamp at both ends and the largest products of both signs.

Testbench
---------

``clk_core`` runs at the period that ``+period_ns`` gives. ``clk_reg`` runs
at 10 ns plus 1 to 9 ps, with a phase from 0 to 10 ns, both drawn from the
run's seed, so that the two clocks drift through every relative phase. Every
run starts with both resets asserted together at time 0 for exactly three
``clk_reg`` periods, the minimum length.

The visibility source drives on the rising edge of ``clk_core`` and holds
each beat until it is accepted. Subgrids are built per tile and then sent in
runs of a given length in rotation over the eight tiles, with an optional
number of idle cycles before each run. The drain sink drives
``drain_tready`` from its own random sequence, so the stimulus does not
depend on the design's timing. The register host drives and samples on the
falling edge of ``clk_reg``, serves one access at a time in the order asked,
and takes the model's value of a register at the rising edge of ``reg_ack``.

The scoreboard takes the first beat of each subgrid, reads its tile from
``drain_tdest`` and compares the 128 beats with the oldest finished subgrid
of that tile. The order across tiles depends on completion times that the
bench cannot predict, so it checks the order within each tile, the 128
contiguous beats, ``drain_tdest`` on every beat and ``drain_tlast`` on beat
128 only. A subgrid from a tile with no finished subgrid is an error. At the
end of each run the bench waits for ``STATUS`` to read ``0x0000FF07`` and
compares every counter with the model.

A watchdog ends every run after 150 us of simulated time.

Test inputs
~~~~~~~~~~~

``tests/cases/kernel_coefficients.hex`` holds a least-squares fit of
``0.98 * 65535 * exp(18.4 * (sqrt(1 - x^2) - 1))`` with
``x = (t - 3 - f) / 4``, one degree-4 polynomial in ``f`` for each tap, in
weight LSBs. The fit is made at the 4096 fractions ``f = k / 4096`` that the
tile evaluates, and each coefficient is rounded to the nearest integer. The
largest coefficient is 64,211 and the smallest -42,596, so the set fits 18
bits. ``tests/cases/kernel_coefficients.py`` writes the file, and
``tests/check_coefficients.sh`` fails when the committed file differs from its
output. ``tb/run_bench.sh`` and ``tests/ci.sh`` run that check before the
bench is built. Other runs use coefficients drawn from the run's seed or
the few values given in the run's code.

Port rules
----------

Edges are counted from the fall of a reset, the first edge being the first
rising edge of that clock after the fall. A value sampled at edge ``n`` is
the one that the design set at edge ``n - 1``.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Rule
     - Check
   * - Core reset at the stream ports
     - ``vis_tready`` and ``drain_tvalid`` low at every ``clk_core`` edge from
       the third after ``rst_core_n`` falls while it is low. Beats at the
       first two edges are accepted and then discarded with the model's state
   * - Bank clear and ``ENABLE``
     - ``vis_tready`` low for 64 ``clk_core`` edges after the release, and
       whenever the last ``CONTROL`` write that was acknowledged wrote
       ``ENABLE`` as 0 and none is pending
   * - Drain beat held
     - ``drain_tvalid`` stays high and ``drain_tdata``, ``drain_tdest`` and
       ``drain_tlast`` stay stable while ``drain_tready`` is low, outside a
       core reset
   * - Four-phase register port
     - ``reg_ack`` rises only while ``reg_req`` is high, falls only after
       ``reg_req`` has fallen, and ``reg_rdata`` holds while ``reg_ack`` is
       high after a read
   * - Core reset at the register port
     - ``reg_ack`` never rises while ``rst_core_n`` is low, and an
       acknowledge already high stays high until ``reg_req`` falls
   * - Register reset
     - ``reg_ack`` low and ``reg_rdata`` 0 at every ``clk_reg`` edge from the
       third after ``rst_reg_n`` falls while it is low. The host ignores
       ``reg_ack`` while it holds the reset, and a request still high after
       the release is waited on again
   * - Visibility beat held
     - The bench's own beats stay stable until accepted

The timing of accesses and resets is checked from the register side by
``CLEAR_DONE``. A ``STATUS`` read whose acknowledge rises within 64
``clk_core`` cycles of the release of a core reset must read ``CLEAR_DONE``
as 0, and ``CLEAR_DONE`` must be set within 20 reads.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Run
     - Stimulus and checks
     - Figures
   * - ``test=workload``
     - Kernel set broadcast. Four subgrids of 128 visibilities per tile on
       baseline tracks, in runs of 32 in rotation over the eight w-planes,
       source always valid, drain always ready. Rate, data and counters
     - ``mvis_per_s``, ``cycles``, ``workload_start_ns``,
       ``workload_end_ns``
   * - ``test=long_runs``
     - Three subgrids of 128 per tile in runs of 64. Rate against the
       formula, data, no subgrid lost. Then three more in runs of 2, so
       that each staging buffer in turn closes when a seventeenth run would
       start, and three more each in runs of 4, 8 and 16. Rate and data
     - ``long_runs_mvis_per_s``, ``cycles``, ``short_runs_mvis_per_s``,
       ``runs_4_mvis_per_s``, ``runs_8_mvis_per_s``,
       ``runs_16_mvis_per_s``
   * - ``test=small_subgrids``
     - Six subgrids of 16 per tile, drain always ready, so the drain sets the
       rate and each tile finishes its second copy while the first is still
       queued. Rate, all 48 subgrids drained
     - ``small_mvis_per_s``, ``cycles``
   * - ``test=forwarding``
     - Pairs of visibilities per tile, the second 7, 6 or 5 rows below and
       -5 to 7 columns east of the first, which update one cell 1 to 5
       cycles apart. Subgrids of 81 and 79 visibilities put a pair across
       every copy swap
     -
   * - ``test=edges``
     - Kernels on each edge and corner with fractions 0 and 4095, then at
       random places, two subgrids of 40 per tile. ``DROP_COUNT``
     -
   * - ``test=saturation``
     - Weights clamped to 65535. 260 full-scale visibilities at one place
       with both signs on each component, at two places that share a
       kernel row, and on a kernel across the corner. Extreme
       coefficients on tile 7. The weight case ``c2 = c1 = 1``,
       ``f = 0.75`` on tile 6, whose one cell must read 128.
       ``SAT_COUNT``
     -
   * - ``test=coefficients``
     - Register map (unlisted, read-only and coefficient addresses, address
       bits 1:0, upper data bits), ``CLEAR_COUNTS``, per-tile writes while
       ``TILE_IDLE`` is set, the later of ``COEF_ALL`` and ``COEF`` to one
       register, coefficient indices 5 to 7, a wide random broadcast set and
       a per-tile reload, each followed by a workload
     -
   * - ``test=drain_stall``
     - ``drain_tready`` held low for 6,000 cycles after the first subgrid,
       then 40% ready. ``vis_tready`` must be low for at least the last 1,000
       of those cycles, with ``DRAIN_IDLE`` and ``STAGING_EMPTY`` clear and
       the beat held. No data lost. Then one subgrid of 16 per tile with
       ``drain_tready`` low for 40 cycles and high for 16 in turn. Every
       burst that starts after beat 1 and by beat 113 of a subgrid must
       move 16 beats on its 16 cycles
     -
   * - ``test=gaps``
     - First three subgrids of 16 on tile 2, sent back to back with 1 to 14
       idle cycles between beats, which fill one open buffer. No drain beat,
       and ``VIS_COUNT[2]`` reads 0, until the last beat has been sent, then
       the data of three subgrids. Then as the workload, with 20 idle cycles
       before every run of 32. ``VIS_COUNT`` read while it moves must never
       fall and never pass the visibilities accepted
     - ``gaps_mvis_per_s``, ``cycles``
   * - ``test=reset_core``
     - ``ENABLE`` cleared in mid-subgrid, the core reset sweep and three
       core resets in mid-traffic, each from a random start state
     -
   * - ``test=reset_reg``
     - The register reset sweep with traffic running, then a register reset
       in mid-traffic, from a random start state
     -
   * - ``test=reset_both``
     - Both resets from a random start state, the zero coefficient check,
       both resets together and overlapping in mid-traffic, then each alone
     -

The reset runs add ``+verilator+rand+reset+2`` and ``+verilator+seed+N`` (11,
12 and 13) to their plusargs, which start every variable of the design and of
the bench from random values. The sign-off command gives
``+verilator+seed+1`` first, and the later one wins.

Throughput
~~~~~~~~~~

The rate is that of retired visibilities, taken from the drain. Round ``k``
ends at the cycle in which the last of the eight tiles' subgrids ``k`` has
left. The rate is the number of visibilities in the rounds after round ``a``
up to round ``b``, divided by the time between the ends of the two rounds at
the ``clk_core`` period. Measuring from the end of a round, not from the
first beat, leaves out the filling of the staging buffers and the last drain,
and the window covers whole rounds, so the bursts of the staging buffers
cancel. The workload prints the window as ``workload_start_ns`` and
``workload_end_ns`` for a power window. ``cycles`` counts from the first
beat offered to the last beat drained.

Each rate is checked against the formula of :doc:`interface` at the run's
``N`` and ``R``, with the bound given below. The formula leaves out the
lookahead of a tile, which holds up to six visibilities (four in its input
FIFO, one in the weight engine and one gridding), so at ``R = 64`` the next
staging buffer can start about 96 cycles before a 1,024-cycle buffer ends.
The bound for ``long_runs`` allows for that. For the small subgrids the
formula spans ``T`` from 0 to 16.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 22 22 22

   * - Run
     - N
     - R
     - Formula (M/s)
     - Bound (M/s)
     - Measured (M/s)
   * - ``workload``
     - 128
     - 32
     - 562.43
     - 556.81 to 563.00
     - 562.43
   * - ``long_runs``
     - 128
     - 64
     - 281.21
     - 267.15 to 312.15
     - 293.54
   * - ``long_runs``, short runs
     - 128
     - 2
     - 562.43
     - 556.81 to 563.00
     - 562.43
   * - ``long_runs``, runs of 4
     - 128
     - 4
     - 562.43
     - 556.81 to 563.00
     - 562.43
   * - ``long_runs``, runs of 8
     - 128
     - 8
     - 562.43
     - 556.81 to 563.00
     - 562.43
   * - ``long_runs``, runs of 16
     - 128
     - 16
     - 562.43
     - 556.81 to 563.00
     - 562.43
   * - ``small_subgrids``
     - 16
     - 16
     - 124.98 to 140.61
     - 121.23 to 142.01
     - 130.18
   * - ``gaps``
     - 128
     - 32
     - 562.43
     - 551.18 to 563.00
     - 562.29

The measured small-subgrid rate corresponds to a turnaround of about 10
cycles. The workload reaches 562.43 M visibilities/s, the tiles' full rate,
against the goal of 281.

The phases at 4, 8 and 16 beats were added when the staging writer was
found to close buffers early at those lengths (runs/top-rate-short-runs.rst).
The RTL before that correction fails all three, at 555.65, 501.68 and 489.73
M/s. Runs of 17 to 31 beats are not checked against the formula, which does
not hold there (see :doc:`interface`).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - How it is made and what is checked
   * - Core reset sweep
     - A ``CONTROL`` read or write is started, and ``rst_core_n`` falls 0 to
       11 ``clk_reg`` cycles after ``reg_req`` rises, at offsets that vary by
       3.7 ns per cycle, for three ``clk_reg`` periods. Every third access
       holds ``reg_req`` six cycles after its acknowledge. A read
       acknowledged before the reset returns the old value and one held over
       it the value after the reset. A write acknowledged before the reset
       is cleared by it, and one held over it reads back. Then ``CLEAR_DONE``,
       ``CONTROL`` and a short subgrid on one tile
   * - Core reset in mid-traffic
     - During a workload, with the drain in a subgrid, at 150, 450 or 750 ps
       after a ``clk_core`` edge. A ``STATUS`` read and a visibility are
       offered in the first cycle after the release. ``CLEAR_DONE`` timing,
       ``STATUS`` 0x0000FF07, ``CONTROL`` 0, counters 0, the visibility
       accepted only after the clear and ``ENABLE``, then a short workload
   * - ``ENABLE`` in mid-subgrid
     - ``ENABLE`` cleared 600 cycles into a workload. No beat is accepted
       after its acknowledge, the accepted beats are gridded until the tiles
       and staging are idle, and the open subgrids go on after ``ENABLE`` is
       set again
   * - Register reset sweep
     - With traffic running, ``rst_reg_n`` falls 0 to 11 ``clk_reg`` cycles
       into reads of ``ID`` and ``PARAMS`` and writes of ``CONTROL`` and an
       unlisted address, for three periods. The held request completes after
       the release with correct data, and ``ID`` reads back in the first
       cycle after it. The core goes on, and the data and counters match the
       model at the end
   * - Both resets
     - Both together in mid-traffic, and overlapping by one ``clk_reg``
       period in both orders, each at the minimum length, each followed by
       the checks after a core reset and a short workload
   * - Random start
     - All three reset runs. After the first reset every counter reads 0,
       and in ``reset_both`` a workload without coefficient writes drains
       all zeros

The reset runs print the phase of every reset fall after the last
``clk_core`` edge. In the last runs the falls spread over 26 to 865 ps of the
889 ps cycle. The core reset sweep met 10 accesses already acknowledged and 14
held over the reset, and the register reset sweep met ``reg_req`` high in 12
of 24 resets and ``reg_ack`` high in 8.

Reading of the specification
----------------------------

Where :doc:`interface` left a choice, the bench takes the reading below.

- "Low from the second edge" means low once the second edge has passed, so a
  transfer can still complete at the first two edges of a reset. This
  matches the register port, whose acknowledge can be high for one cycle
  after the first edge.
- The bank clear bound is 64 cycles after the release, without the
  synchronizer's two.
- The throughput rule asks for subgrids of at least 72 visibilities at
  ``LANES = 4``, so the workload sends 128, twice the drain's break-even.
- A register access acknowledged at the first ``clk_reg`` edge of a register
  reset is ignored by the host, and a request still high after the release
  is waited on again, since it starts a new access.
- The forwarding distances rest on the schedule of the tile in
  :doc:`specification`, where a kernel row takes two cycles. The bench
  cannot see issue times, so it covers each distance by the positions of
  the pairs and judges only the data.
- "Idle for 16 cycles" counts cycles in which no beat is accepted. The open
  buffer case keeps its gaps at 14 cycles or less, clear of that bound,
  and relies on the rule that the dispatcher empties only closed buffers.
- After a stall longer than the drain chain, the 16-entry output FIFO of
  :doc:`specification` holds the next 16 beats. The chain is taken to be
  shorter than the turnaround bound of 16 cycles, so a stall of 40 cycles
  is enough. A burst that starts before beat 2 is not judged, because the
  subgrid may have been posted during the stall.

Not checked
~~~~~~~~~~~

The order of subgrids of different tiles, including ties broken by tile
number, depends on completion times that the ports do not show. A
``CLEAR_COUNTS`` in the cycle of an event cannot be placed from the ports. A
coefficient write while a tile grids gives weights that :doc:`interface`
leaves open. Scan is not exercised, and ``scan_en`` and ``scan_in`` are held
at 0.

Results
-------

All twelve runs pass on the RTL at ``LANES = 4``, in ``tb/run_bench.sh`` and
in the sign-off command's bench check, which took 16.5 s and 18.6 s of
simulation for the twelve in two runs on a shared machine. The same runs also pass with the bench seeds 2 to 5 and random
start states. The run times below are from ``tb/run_bench.sh`` on a shared
machine.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Run
     - Time (s)
     - ``clk_core`` cycles
     - Visibilities, subgrids
   * - ``test=workload``
     - 1.18
     - 17,643
     - 4,096, 32
   * - ``test=long_runs``
     - 2.27
     - 31,367
     - 6,144, 48
   * - ``test=small_subgrids``
     - 1.01
     - 15,240
     - 768, 48
   * - ``test=forwarding``
     - 1.21
     - 15,442
     - 2,560, 32
   * - ``test=edges``
     - 0.55
     - 11,203
     - 640, 16
   * - ``test=saturation``
     - 0.61
     - 12,830
     - 1,493, 10
   * - ``test=coefficients``
     - 1.79
     - 36,173
     - 704, 24
   * - ``test=drain_stall``
     - 2.06
     - 32,387
     - 1,408, 40
   * - ``test=gaps``
     - 1.18
     - 22,453
     - 4,144, 35
   * - ``test=reset_core``
     - 4.83
     - 73,899
     - 3,091, 67
   * - ``test=reset_reg``
     - 1.75
     - 22,338
     - 1,728, 48
   * - ``test=reset_both``
     - 2.26
     - 46,238
     - 3,890, 65
   * - Total
     - 20.89
     -
     -

Mutants
~~~~~~~

The sign-off command's mutant check, with its default draw, catches 28 of
the 30 mutants drawn over all modules and 19 of the 20 in control logic, and
proves three more equivalent. The short runs of ``long_runs`` catch mutants
25 and 102 and the open buffer case of ``gaps`` catches 92 and 110, all four
in the staging writer. Each of the four, applied to a copy of the RTL, fails
only those runs, and each of the three survivors below, applied the same
way, passes all twelve. The survivors change nothing at the ports that
:doc:`interface` fixes, as the RTL shows, so they stand as known weaknesses
of the mutant figure and not of the bench.

.. list-table::
   :header-rows: 1
   :widths: 8 28 64

   * - Mutant
     - Change
     - Why the ports cannot show it
   * - 8
     - The drain unit issues no read while exactly one output FIFO entry is
       free
     - The drain keeps 15 beats in its FIFO and chain in place of 16. The
       longest round trip from a beat taken to the next beat at the port is
       14 cycles (tile 5, behind two command stages and at the head of the
       drain chain), so 15 entries still cover it and no beat of a subgrid
       comes late. The only trace is in the turnaround between subgrids,
       which can move to after a stall or grow by one cycle (13 idle cycles
       in place of 12 with ``drain_tready`` high), always within the 16
       cycles that the interface allows. A copy of the RTL with 14 entries
       fails the burst check of ``drain_stall`` on tile 5
   * - 29
     - Lane 1 of tile 5 also reads its copy 0 when the drain reads copy 1
     - The extra read only happens in cycles in which the tile issues no read
       to that macro, since the tile's address wins the port. Nothing uses
       its data, because the drain selects copy 1 and the tile captures its
       own read one edge after the macro samples it. An extra read at the
       edge of a tile write to the same word leaves the macro's output
       undefined until its next read, which is never used either
   * - 109
     - Lane 3 of tile 6 holds its write enable high during a core reset
     - The lane writes stale data to its banks during the reset and at the
       first edge after the tile's own reset ends, which comes one cycle
       after the bank switches and the drain unit leave reset. The bank
       clear writes its first word two edges later and then every word of
       both copies, so no stale word outlives the clear. The reset runs,
       which compare every subgrid after a clear with the model, pass with
       it. The write also clears
       ``TILE_IDLE[6]`` for one cycle a few edges into the bank clear, where
       the real RTL too reads ``TILE_IDLE`` clear while its status path
       refills after the reset

The tile's own sign-off run draws its mutants in the tile's RTL and judges
them with the same bench, which reaches the tile only through the top. It
catches 28 of 30 over all modules and all 20 in control logic. Each of the
two survivors was applied by hand to a copy of the RTL, in every tile, and
the twelve bench runs passed with each (``tb/run_bench.sh`` with ``RTL`` and
``OUT`` set, on the release commit ``edb6f83``). The reasons below were read
from the RTL; neither was proved by a tool.

.. list-table::
   :header-rows: 1
   :widths: 8 28 64

   * - Mutant
     - Change
     - Why the ports cannot show it
   * - 3
     - The clock gate of coefficient 4 of tap 3 opens when ``write`` is low
       and the held address is 28, in place of when it is high
     - The tile's configuration address and data registers change only with
       a transfer (``cfg_valid``), and ``config_valid`` is high for one
       cycle. With the mutant the register loads the same held data one
       ``clk_core`` cycle after the transfer, and again every cycle while
       the address stays 28. It would miss the load only if the next
       transfer came in the very next cycle, but transfers come from the
       register core, one per register access, and its access cycle
       (waiting for the request, performing, responding, waiting for the
       release) puts at least four ``clk_core`` cycles between two of them,
       and in practice a whole handshake with the 100 MHz register clock. What remains is a coefficient that takes
       effect one cycle later. :doc:`interface` lets the host write
       coefficients only while the tile is idle, and a visibility takes
       far more than one cycle from the port to the tile's weights, so no
       weight can use the old value
   * - 18
     - Bit 3 of lane 3's low partial product of the imaginary part, stuck
       at 0
     - The low partial product is added at bits 0 to 31 of a 48-bit sum whose
       other terms, the high partial product shifted by 16 and the rounding
       constant at bit 23, are 0 in bits 0 to 15. No carry can start below
       bit 16, so bit 3 reaches only bit 3 of the sum, and the lane keeps
       bits 47 to 24. The mutant is equivalent, which the sign-off command's
       own proof did not settle

Release bench
-------------

The bench in ``tb/`` is locked. The RTL of release 1.3 adds ``STATUS`` bit 3,
``SATURATED``, and the post cover behind ``DRAIN_IDLE`` (:doc:`interface`),
so the release bench is ``tb/`` with ``tests/bench/gridder_tb.patch``
applied, which ``make bench-sources`` writes to ``build/bench-src/tb``.
``make bench`` runs it on ``rtl/``, and the top's design, bench, coverage
and mutant checks at sign-off and in CI read it. It keeps the base's twelve
runs, the sign-off command's limit, and adds:

- at every ``STATUS`` read, bit 3 against the model: set exactly when a
  ``SAT_COUNT`` of the model has counted since the last ``CLEAR_COUNTS`` or
  core reset (the counters never wrap in a run), and every other bit as
  before;
- at the end of ``saturation``, a ``CLEAR_COUNTS`` write swept against one
  saturating visibility on tile 5, in steps of eight and then of one
  ``clk_core`` cycle, to the last offset at which the clear still wins, so
  that the clear and the saturation meet in one cycle; the bit is then
  checked against ``SAT_COUNT``, which the clear also wins;
- at the end of ``reset_both``, a core reset in mid-traffic, after which the
  bit reads 0, and a reset of the register port alone, after which it reads
  as before;
- at the end of ``gaps``, a ``STATUS`` sweep. One process reads ``STATUS``
  back to back, one read every nine ``clk_reg`` cycles, while one-visibility
  subgrids pass through the block. The span is one read period measured at
  the ports, plus one or two cycles, made odd (103 ``clk_core`` cycles), and
  the sweep makes four spans of rounds (412). Round ``r`` offers its
  visibility ``r mod span`` cycles after a rise of ``reg_req``, so each
  round comes one cycle later. Even rounds take tile 5 alone, which has the
  longest hand-over, and odd rounds take the other tiles alone and the pairs
  (5, 0), (0, 5), (1, 2), (3, 4) and (6, 7), the second one cycle after the
  first. A read counts as performed while a tile's subgrid is in the block
  when its ``reg_req`` rose after the subgrid's last visibility was accepted
  and its ``reg_ack`` rose before the subgrid's last drain beat was taken,
  since the perform edge is not seen at the ports. Such a read fails the run
  if it shows ``STAGING_EMPTY``, ``DRAIN_IDLE`` and that tile's
  ``TILE_IDLE`` all set. The sweep also fails with fewer in-block reads than
  rounds, or a subgrid not drained. The ``gaps`` run gets a watchdog of
  300 us for it.

The sweep was seen to fail on the RTL of release 1.2.1 (``gaps`` FAIL, 15
reads, 12 of them reading all idle), and on the 1.3 RTL with ``POST_COVER``
one cycle short (2 reads, both tile 5 at 0x0000FF07); it passes on the
1.3 RTL with 800 in-block reads of 1,326. These runs were made with
``build/bench-src/tb/run_bench.sh gaps`` and ``RTL`` pointing to each copy,
on the commit that added the patch. Over seeds 2 to 9 of the bench, which
change the phase and period of ``clk_reg``, the 1.3 RTL passed the sweep,
and the short cover and 1.2.1's RTL failed it on every seed (2 or 3 and 12
to 16 reads). Each tile other than 5, and each pair, gets about 17 rounds
spaced 24 offsets apart, so a window of one cycle on those tiles is met
only by chance; tile 5 meets every offset twice.

The patched bench passed all twelve runs on the 1.3 RTL in 28.0 s of wall
time in its own runner (``make bench``, ``gaps`` 7.8 s with the sweep), on a
machine shared with a sign-off run.

The four mutants of ``SATURATED`` that release 1.2.1 ran on its patched RTL
are kept with its metal change in ``eco/saturated`` and run at the commit
that its note names; each failed the patched bench there. In 1.3 the bit is
part of ``rtl/``, and the sign-off command's mutant check covers it with the
rest of the top.

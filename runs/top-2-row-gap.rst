Top run 2: the channel between the rows
=======================================

With the rows 8 um apart (measured 8.52 um), global routing after detailed
placement finished with congestion in 959 gcells, usage over capacity summing
to 1,296 tracks. All but a few of them were horizontal, in the channel
between the rows from x = 135 to 155 um and in the top of the south row's
bank channel below it, where tile 1 above and tile 7 below both border the
channel:

.. code-block:: text

   violation type: Horizontal congestion
   comment: capacity:28 usage:31 congestion:3
   bbox = (157.3200, 136.2300) - (157.8900, 136.8000) on Layer -

The channel carries the dispatch, command and configuration buses, the
drain chain (128 bits between slots, zig-zagging 0, 5, 1, 6, 2, 7, 3, 4),
the credits and the status returns. Over the bank columns only M6 runs
east-west and over the tiles no horizontal layer is free, so this traffic has
no other way. The remaining overflow (capacity 0) was five nets of repair
buffers placed on both sides of tile 4.

The row gap was raised to 10 um, inside the 12 um limit on channels, which
measured 10.68 um after snapping. Global routing then finished without
congestion.

.. list-table::
   :header-rows: 1

   * - Row gap
     - Measured
     - Die height
     - Setup slack, 6_detail
     - Congested gcells
     - Overflow
   * - 8 um
     - 8.52 um
     - 291.06 um
     - +86.3 ps
     - 959
     - 1,296
   * - 10 um
     - 10.68 um
     - 292.95 um
     - +130.4 ps
     - 0
     - 0

Both runs used the same netlist, the placed tile's abstract and the
stand-in tile timing view. Detailed routing was not run, so the channel's
fit is judged on global routing alone.

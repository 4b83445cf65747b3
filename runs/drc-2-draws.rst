DRC 2: seeded draws over the 1.2 tile and the 1.2.1 top
=======================================================

``make drc-draws`` (``flow/common/drc_draws.sh``, one ``signoff run --only
drc --seed N`` a seed into an output folder of its own) ran on the recovered
tile of 1.2 and on the top of 1.2.1's metal change, on cores that
``make signoff`` on ``0498164`` left idle (``runs/top-26-signoff.rst``).
``flow/common/drc_windows.py`` placed the windows of each draw, and of the
default draw of that ``make signoff``'s run of the configuration, on the
deck's grid; the tables it wrote are copied under ``runs/drc-2/`` as
generated. Every draw passed.

Tile of release 1.2
-------------------

Seeds 1 to 13 ran at ``-j 3`` from about 23:05 to 03:13 UTC, 8 to 20 minutes
each, beside ``make signoff``. With the default draw of that run's
``gridder_tile_eco`` they cover every window:

.. code-block:: text

   gridder_tile_eco: layout build/tile/eco/gridder_tile.gds (a09f8069), die 59.994 x 119.880 um, 6 x 12 windows of 9.999 x 9.990 um
   
   draw                                  seed    drc  windows   new  covered  total  covered %
   build/drc/gridder_tile_eco-seed1         1   pass       36    36       36     72       50.0
   build/drc/gridder_tile_eco-seed2         2   pass       36    17       53     72       73.6
   build/drc/gridder_tile_eco-seed3         3   pass       36     9       62     72       86.1
   build/drc/gridder_tile_eco-seed4         4   pass       36     2       64     72       88.9
   build/drc/gridder_tile_eco-seed5         5   pass       36     1       65     72       90.3
   build/drc/gridder_tile_eco-seed6         6   pass       36     2       67     72       93.1
   build/drc/gridder_tile_eco-seed7         7   pass       36     1       68     72       94.4
   build/drc/gridder_tile_eco-seed8         8   pass       36     0       68     72       94.4
   build/drc/gridder_tile_eco-seed9         9   pass       36     1       69     72       95.8
   build/drc/gridder_tile_eco-seed10       10   pass       36     0       69     72       95.8
   build/drc/gridder_tile_eco-seed11       11   pass       36     2       71     72       98.6
   build/drc/gridder_tile_eco-seed12       12   pass       36     0       71     72       98.6
   build/drc/gridder_tile_eco-seed13       13   pass       36     0       71     72       98.6
   build/signoff/tile-eco             default   pass       36     1       72     72      100.0
   
   covered 72 of 72 windows (100.0%), 72 of the 72 that hold layout; 0 not run

The last window was again the corner 0,11, which seeds 1 to 13 all left out,
as in both series of ``runs/drc-1-draws.rst``; the default draw holds it.
Seed 14 was still running when this record was written and is not counted.

Top of release 1.2.1
--------------------

One seeded draw ran at ``-j 4`` from 02:00 to 03:19 UTC (78 min 47 s),
beside the last configuration and own checks of ``make signoff`` and the
tile's draws; the series was then stopped, so about 80 minutes of draws
ran, not the four hours that the plan allowed. With the default draw of
``make signoff``'s ``gridder_saturated`` run:

.. code-block:: text

   gridder_saturated: layout build/top/saturated/gridder.gds (b68b37fb), die 556.578 x 258.660 um, 56 x 26 windows of 9.939 x 9.948 um
   
   draw                                  seed    drc  windows   new  covered  total  covered %
   build/drc/gridder_saturated-seed1        1   pass      277   277      277   1456       19.0
   build/signoff/saturated            default   pass      281   105      382   1456       26.2
   
   242 windows lie inside the notch's placement blockage and hold no layout; the 26 drawn there can't be placed and are not counted
   covered 382 of 1456 windows (26.2%), 382 of the 1214 that hold layout; 832 not run
   not run: the windows marked not-run in gridder_saturated.windows.txt

382 of the 1,214 windows that hold layout have been checked (31.5%), and 832
have not; they are marked not-run in
``runs/drc-2/gridder_saturated.windows.txt``.

The windows that hold the change's wires come from ``make LEVEL=top
saturated-wire-windows`` (``flow/top/eco/wire_boxes.tcl`` and
``wire_windows.py``): the bounding boxes of the 98 signal nets on a pin of
the 52 spares that the change used, clock and scan enable aside, which
overlap 100 windows. A bounding box counts some windows that an L-shaped
wire only spans, so 100 is an upper bound. 68 of them were covered, 52 by
the default draw and 16 more by seed 1; 32 were not run. The list, with
each window's state and the number of the change's nets in it, is
``runs/drc-2/gridder_saturated.eco_windows.txt``:

.. code-block:: text

   wire_windows: 98 nets' wires lie in 100 windows; 68 covered by a draw, 32 not

Not run: the rest of the top's windows, among them 32 that the change's
wires may cross; sign-off's DRC check of the default draw and seed 1 passed
on every window that they hold.

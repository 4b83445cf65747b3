DRC 1: seeded draws over the recovered layouts
==============================================

Sign-off's deck checks a sample of windows on each run: 36 of the tile's 72
and 292 of the top's 1,456. ``make drc-draws`` runs ``signoff run
--only drc --seed N`` with an output folder of its own for each seed, on
``gridder_tile_eco`` and then ``gridder_eco``, and
``flow/common/drc_windows.py`` places every window stream of a draw on the
deck's grid of the die (ceil(size / 10 um) columns and rows) by the median
of its shapes' centres. A draw counts only where its DRC passed and every
window could be placed. The tables that it writes are copied under
``runs/drc-1/`` as generated.

Released tile
-------------

Fifteen seeded draws ran on the released tile at ``-j 3``, seeds 1 to 3
beside the first ``make signoff`` of 1.1 and seeds 4 to 15 beside the
passing one and the release runs. Seed 15 reached the last window, and
``make drc-draws`` stopped there:

.. code-block:: text

   gridder_tile_eco: layout build/tile/eco/gridder_tile.gds (f18ee0e5), die 59.994 x 119.880 um, 6 x 12 windows of 9.999 x 9.990 um

   draw                                  seed    drc  windows   new  covered  total  covered %
   build/drc/gridder_tile_eco-seed1         1   pass       36    36       36     72       50.0
   build/drc/gridder_tile_eco-seed2         2   pass       36    15       51     72       70.8
   build/drc/gridder_tile_eco-seed3         3   pass       36     9       60     72       83.3
   build/drc/gridder_tile_eco-seed4         4   pass       36     3       63     72       87.5
   build/drc/gridder_tile_eco-seed5         5   pass       36     2       65     72       90.3
   build/drc/gridder_tile_eco-seed6         6   pass       36     2       67     72       93.1
   build/drc/gridder_tile_eco-seed7         7   pass       36     1       68     72       94.4
   build/drc/gridder_tile_eco-seed8         8   pass       36     0       68     72       94.4
   build/drc/gridder_tile_eco-seed9         9   pass       36     1       69     72       95.8
   build/drc/gridder_tile_eco-seed10       10   pass       36     0       69     72       95.8
   build/drc/gridder_tile_eco-seed11       11   pass       36     2       71     72       98.6
   build/drc/gridder_tile_eco-seed12       12   pass       36     0       71     72       98.6
   build/drc/gridder_tile_eco-seed13       13   pass       36     0       71     72       98.6
   build/drc/gridder_tile_eco-seed14       14   pass       36     0       71     72       98.6
   build/drc/gridder_tile_eco-seed15       15   pass       36     1       72     72      100.0

   covered 72 of 72 windows (100.0%), 72 of the 72 that hold layout; 0 not run

Every window of the released tile has been checked, and every draw
passed. The last window was the corner 0,11, as in the first series below;
the default draws of ``make signoff`` and the release run, which are the
same draw, add none. Seeds 4 to 15 took 13 to 21 minutes each at ``-j 3``.

Released top
------------

Five seeded draws ran on the released top after the release runs: seed 1
at ``-j 11`` in 30 minutes, seeds 2 to 5 at ``-j 14`` in 22 to 24 minutes
each. ``make drc-draws`` stopped before seed 6, as its budget of 100
minutes for this series was nearly spent. The table adds the default draw of
``make signoff``, which is the draw of every run without a seed:

.. code-block:: text

   gridder_eco: layout build/top/eco/gridder.gds (097b969b), die 556.578 x 258.660 um, 56 x 26 windows of 9.939 x 9.948 um

   draw                            seed    drc  windows   new  covered  total  covered %
   build/drc/gridder_eco-seed1        1   pass      276   276      276   1456       19.0
   build/drc/gridder_eco-seed2        2   pass      279   110      386   1456       26.5
   build/drc/gridder_eco-seed3        3   pass      279    78      464   1456       31.9
   build/drc/gridder_eco-seed4        4   pass      285    70      534   1456       36.7
   build/drc/gridder_eco-seed5        5   pass      282    49      583   1456       40.0
   build/signoff/top-eco        default   pass      279    42      625   1456       42.9

   242 windows lie inside the notch's placement blockage and hold no layout; the 72 drawn there can't be placed and are not counted
   covered 625 of 1456 windows (42.9%), 625 of the 1214 that hold layout; 589 not run
   not run: the windows marked not-run in gridder_eco.windows.txt

Every draw passed. 625 of the 1,214 windows that hold layout have been
checked (51.5%), and 589 have not been run; they are marked not-run in
``runs/drc-1/gridder_eco.windows.txt``. The draws overlap more with each
seed: seed 2 added 110 new windows and seed 5 only 49, so covering the
last windows would take far more than the four hours set aside, and the
draws stopped there. The windows inside the notch hold only its placement
blockage.

The first call of this series stopped after seed 1 and said that every
window was covered. ``flow/common/drc_draws.sh`` tested for windows left
with ``awk | grep -q`` under ``pipefail``; grep stopped at the first line,
awk's next write broke the pipe, and the failed pipeline read as no window
left. The tile's short list never filled the pipe, so it had not shown.
The script now counts the windows in awk alone (``1e3c464``), and the
series above ran with it.

A first series of 15 tile draws, all passing, ran on a tile whose outline
was later restored to 1.0's (``runs/tile-14-recovery.rst``, "The frozen
outline"). It covered all 72 windows of that layout, the last one at
seed 15, and is not counted for release 1.1. It showed that the draws are
not uniform: one corner window (0,11) stayed out of 14 draws, where a fair
draw of half the windows would leave it out of 14 with a chance of
1 in 16,000.

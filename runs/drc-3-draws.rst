DRC 3: seeded draws over the 1.3 top
====================================

``flow/common/drc_draws.sh`` (one ``signoff run --only drc --seed N`` a seed
into an output folder of its own) ran on the recovered top of release 1.3
in the project's tree, beside ``make signoff`` on ``50c8123``, the release
runs and a CI run (``runs/top-28-signoff.rst``, ``runs/release-1.3.rst``), on the layout
whose GDS begins ``52fdcb4b``, as in ``doc/handoff.manifest``. The tile is
1.2's, whose 72 windows the draws of ``runs/drc-2-draws.rst`` covered, and
was not drawn again. ``flow/common/drc_windows.py`` placed the windows of
each draw, and of the default draw of ``make signoff``'s ``gridder_eco`` run,
on the deck's grid; the tables it wrote are copied under ``runs/drc-3/`` as
generated. Every draw passed.

.. code-block:: text

   gridder_eco: layout build/top/eco/gridder.gds (52fdcb4b), die 556.578 x 258.660 um, 56 x 26 windows of 9.939 x 9.948 um

   draw                                     seed    drc  windows   new  covered  total  covered %
   build/drc/gridder_eco-seed1                 1   pass      276   276      276   1456       19.0
   build/drc/gridder_eco-seed2                 2   pass      279   108      384   1456       26.4
   build/drc/gridder_eco-seed3                 3   pass      279    77      461   1456       31.7
   build/drc/gridder_eco-seed4                 4   pass      285    73      534   1456       36.7
   build/drc/gridder_eco-seed5                 5   pass      282    49      583   1456       40.0
   build/drc/gridder_eco-seed6                 6   pass      279    44      627   1456       43.1
   build/drc-b/gridder_eco-seed41             41   pass      280    42      669   1456       45.9
   build/drc-b/gridder_eco-seed42             42   pass      274    35      704   1456       48.4
   build/drc-b/gridder_eco-seed43             43   pass      284    30      734   1456       50.4
   build/drc-c/gridder_eco-seed61             61   pass      279    30      764   1456       52.5
   build/drc-c/gridder_eco-seed62             62   pass      284    27      791   1456       54.3
   build/drc-c/gridder_eco-seed63             63   pass      275    22      813   1456       55.8
   /work/clone-13/build/signoff/top-eco  default   pass      279    22      835   1456       57.3

   242 windows lie inside the notch's placement blockage and hold no layout; the 161 drawn there can't be placed and are not counted
   covered 835 of 1456 windows (57.3%), 835 of the 1214 that hold layout; 379 not run
   not run: the windows marked not-run in gridder_eco.windows.txt

Seeds 1 to 4 ran at ``-j 4`` from 10:05 to 12:06 UTC, about 30 minutes each,
until their budget of 150 minutes was spent; seeds 5 and 6 followed from
12:10 to 13:17 UTC. Two more series ran side by side at ``-j 5`` from 11:56
to 13:25 UTC, each with its own output folder (seeds 41 to 43 and 61 to 63),
about 28 minutes a draw. ``drc_windows.py`` then counted all twelve draws and
the default draw together. The draws overlap more with each seed: the last
six added 22 to 42 windows each. 379 of the 1,214 windows that hold layout
were not run, about 14 more draws at the rate of the last ones; they are
listed as not-run in ``runs/drc-3/gridder_eco.windows.txt``.

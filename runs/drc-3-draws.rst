DRC 3: seeded draws over the 1.3 top
====================================

``flow/common/drc_draws.sh`` (one ``signoff run --only drc --seed N`` a seed
into an output folder of its own) ran on the recovered top of release 1.3
in the project's tree, beside ``make signoff`` on ``50c8123`` and the release
runs (``runs/top-28-signoff.rst``, ``runs/release-1.3.rst``), on the layout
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
   /work/clone-13/build/signoff/top-eco  default   pass      279    60      521   1456       35.8

   242 windows lie inside the notch's placement blockage and hold no layout; the 55 drawn there can't be placed and are not counted
   covered 521 of 1456 windows (35.8%), 521 of the 1214 that hold layout; 693 not run
   not run: the windows marked not-run in gridder_eco.windows.txt

Seeds 1 to 3 ran at ``-j 4`` from 10:05 UTC, about 30 minutes each. Seeds
4 on, and two more series (41 on and 61 on, at ``-j 5``), were running when
this record was written and are not counted.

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

The draws on the released layouts had not run when this was written.


A first series of 15 tile draws, all passing, ran on a tile whose outline
was later restored to 1.0's (``runs/tile-14-recovery.rst``, "The frozen
outline"). It covered all 72 windows of that layout, the last one at
seed 15, and is not counted for release 1.1. It showed that the draws are
not uniform: one corner window (0,11) stayed out of 14 draws, where a fair
draw of half the windows would leave it out of 14 with a chance of
1 in 16,000.

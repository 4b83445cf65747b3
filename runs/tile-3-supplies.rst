Tile run 3: scan flops off the supply nets
==========================================

The first run through global placement stopped at the supply check:

.. code-block:: text

   5852 supply pins are not on their net, such as
   {config_address\[0\]$_DFFE_PP_/VDD} {config_address\[0\]$_DFFE_PP_/VSS} ...

The scan swap makes each scan flop anew, because the layout tool's swap of
masters refuses a cell with more pins. The new instances came after the grid
stage's ``global_connect``, so none of the 2,926 swapped flops had its VDD or
VSS pin on a net. The scan stage now runs ``global_connect`` after the swap,
and global placement runs it again after its repair buffers. A second fault
followed at the same check: the grid's connectivity check failed on every
cell, because cells that are only globally placed do not sit on the rails.
Before detailed placement the check now judges the grid alone (the
floorplanning form of the check).

.. list-table::
   :header-rows: 1

   * - Run
     - Supply pins off their net
     - Grid check
   * - before
     - 5,852
     - not reached, then 13,236 pieces cut off VDD
   * - after
     - 0
     - VDD and VSS connected

Metal change of release 1.2.1
=============================

Release 1.2.1 added ``STATUS.SATURATED`` to the recovered top of release 1.2
as a change in metal alone: 52 of the base's spare cells were joined by new
wires, and no cell was added, removed, moved or resized. From release 1.3
on, the function stands in ``rtl/`` and is laid out with the rest of the
top, so nothing in the build or in CI uses the files here.

They run at commit ``7fbab34``, where they stood in ``flow/top/eco/``,
``flow/top/eco.mk``, ``eco/saturated``, ``tests/saturated`` and
``signoff/``, with ``make LEVEL=top saturated`` for the change,
``make LEVEL=top saturated-equiv`` for its proof, ``make saturated-mutants``
for the bench's mutants and ``signoff/gridder_saturated.toml`` for its
sign-off:

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``rtl.patch``, ``tb.patch``
     - the register block and the bench of 1.2.1, as patches on the RTL
       frozen at ``3c128f7`` and the locked bench
   * - ``saturated.tcl``
     - the change on the routed database of the recovered top
   * - ``saturated.mk``
     - its make rules (``flow/top/eco.mk`` at that commit)
   * - ``wire_boxes.tcl``, ``wire_windows.py``
     - the sign-off DRC windows that the change's wires cross
   * - ``mutants.py``, ``run_mutants.sh``
     - four faults of the bit, each of which failed the patched bench
   * - ``gridder_saturated.toml``, ``gridder_saturated.json``
     - its sign-off configuration and design
   * - ``handoff-1.2.1.manifest``
     - sizes and SHA-256 sums of its hand-off

``runs/top-25-saturated-eco.rst`` and ``runs/release-1.2.1.rst`` record its
runs.

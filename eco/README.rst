ECOs
====

The RTL and layout scripts of the frozen design stay as they are, so that
``make`` rebuilds its database. A change after the freeze is an ECO: a patch
of the RTL, bench and reference model here, which ``make`` applies to a copy
of the sources under ``build/``, and a stage that changes a copy of the
frozen routed partition. Each ECO has its own sign-off configuration for
each level, under the specification's limits, with a ``[frozen]`` table that
compares its layout with the frozen one, and goals of its own.

.. list-table::
   :header-rows: 1

   * - ECO
     - change
     - files
     - sign-off
   * - ``new_data``
     - A grant of new data flushes every CBG that it carries
       (specification, Descriptor read-modify-write).
     - ``new_data.patch``, ``new_data.mk``
     - ``signoff/harq_part_new_data.toml``,
       ``signoff/harq_top_new_data.toml``

The partition's ECO stage works in three steps. The patched RTL is
synthesized as the frozen RTL was. ``flow/eco_netlist.py`` copies the input
logic of each register that the ECO names from that netlist into the frozen
layout's netlist, joined to the same registers, memories and ports, and
applies the register renames that the patch makes. The layout then takes on
that netlist (``flow/part/functional_eco.tcl``): cells and wires that still
serve keep their places, the new cells are placed and routed, and the
routed repair of the frozen flow follows. The same copy made on the frozen
synthesis is the reference of the equivalence check. The top's own layout
does not change, and its GDS is streamed again with the changed partition.

.. list-table::
   :header-rows: 1

   * - command
     - does
   * - ``make eco``
     - the patched sources, the changed partition's layout, GDS and views,
       and the top's GDS
   * - ``make eco-signoff``
     - sign-off of the changed partition, then of the top, and the
       project's own scripts on the changed partition in the frozen top
   * - ``make eco-bench eco-test``
     - the patched bench through the top and the patched reference model's
       tests, which CI runs

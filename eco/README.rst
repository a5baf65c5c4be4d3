ECOs
====

These are the functional ECOs made on the routed layouts of release 1.1.
Their changes are part of the RTL in ``rtl/``, from which both levels are
now laid out anew, so ``make`` and CI no longer build them. The patches,
makefiles and sign-off configurations stay here as the record of that work,
and they run from a checkout of commit ``c3259ec`` (``make eco``, ``make
eco-signoff``), where ``rtl/`` is still the frozen RTL of release 1.1.
Each ECO was a patch of the RTL, bench and reference model, which ``make``
applied to a copy of the sources under ``build/``, and a stage that changed
a copy of the frozen routed partition, with its own sign-off configuration
for each level, a ``[frozen]`` table that compared its layout with the
frozen one, and goals of its own.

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
   * - ``late_grant``
     - A grant whose cut-off passes before its walk starts sends its
       feedback at once, and a decision past its grant's cut-off is not
       expanded (specification, Late grants). It follows ``new_data``.
     - ``late_grant.patch``, ``late_grant.mk``
     - ``signoff/harq_part_late_grant.toml``,
       ``signoff/harq_top_late_grant.toml``
   * - ``late_feedback``
     - Every grant in ``grant_q`` is watched for its cut-off, a late grant
       sends its word without a grant slot, a walk ends at its grant's
       cut-off, and closes are served round-robin, so that every word
       leaves within the feedback bound (specification, Late grants and
       Feedback bound). It follows ``late_grant``.
     - ``late_feedback.patch``, ``late_feedback.mk``
     - ``signoff/harq_part_late_feedback.toml``,
       ``signoff/harq_top_late_feedback.toml``

At ``c3259ec``, an ECO starts from the frozen routed partition, or from the layout of the
ECO that it names as its base, and applies the patches of every ECO up to
itself in order. The partition's ECO stage works in three steps. The
patched RTL is synthesized as the frozen RTL was. ``flow/eco_netlist.py``
copies the input logic of each changed register from that netlist into the
starting layout's netlist, joined to the same registers, memories and
ports, and applies the register renames that the patch makes. An ECO names
its changed registers, or has them found as the register inputs, clock gate
enables and memory inputs whose logic ends on other registers than in the
layout. A new register takes the clock and scan enable of a named
neighbour and follows it on its scan chain, or, where the ECO names a
pattern of neighbours, is dealt out with others over the matching
registers on an ungated clock, at most four to each. Synthesis leaves an
ECO's new registers ungated (its ``_UNGATED`` list), so that every clock
gate of the layout keeps the registers that it drives, and clock gates are
matched by those registers, since synthesis numbers them anew. An ECO may
add hooks to its layout stage (its ``_HOOKS`` list). The layout then takes on
that netlist (``flow/part/functional_eco.tcl``): cells and wires that still
serve keep their places, the new cells are placed and routed, and the
routed repair of the frozen flow follows. The same copy made on the
starting synthesis (for the first ECO the frozen one) is the reference of
the equivalence check. The top's own layout
does not change, and its GDS is streamed again with the changed partition.

.. list-table::
   :header-rows: 1

   * - command
     - does
   * - ``make eco``, ``make eco-NAME``
     - for every ECO, or the one named, the patched sources, the changed
       partition's layout, GDS and views, and the top's GDS
   * - ``make eco-signoff``, ``make eco-signoff-NAME``
     - sign-off of the changed partition, then of the top, and the
       project's own scripts on the changed partition in the top, for
       every ECO in order or for the one named
   * - ``make signoff``
     - every ECO to GDS, and the sign-off and scripts of the last ECO in
       ``ECOS`` alone, which is the design that ships
   * - ``make eco-bench eco-test``
     - the patched bench through the top and the patched reference model's
       tests of the last ECO, whose patches include those of the ones
       before it, which CI runs

Held buffers above the count, and the order of held jobs
========================================================

The message model's progress check found three waits of a carrier budget
that the per-code-block buffer state left (``model/README.rst``). Two of
them stall a budget of one footprint for good, with input that the
interface allows:

- A flush of new data with fewer code blocks wrote the bits above its count
  as not held, so a buffer that the combining memory controller still held
  there was charged in full by every later grant that covered it, and the
  budget that it spent never came back.
- The jobs of one grant share a cut-off and left the ready list and the
  head buffers in the order in which the walk made them. A CBG without a
  buffer read ahead of a held CBG of the same grant stood at the head
  buffer with its full charge and kept the held job, charged 0, behind it
  until both were dropped, at every later grant.

The third, a grown buffer charged from the earlier level after an opening
that grew the level and lost a held job, needs a budget larger than the
waiting grant's footprint and has no mend within the partition's flops
(specification, Occupancy charging). ``make model-budget3`` keeps it as a
failing check.

Mend
----

The decision passes the held bits above the grant's count to the opening,
which keeps them in the open-CBG entry as (outstanding 1, failed 0), a pair
that no job uses. The entry's done test looks only at awaiting code blocks,
and the final record writes kept bits as held in the word's own polarity,
so that a CBG whose code blocks within the count passed is still
acknowledged. A decision in a CBG with such a buffer writes the held level
back as the footprint (``f13a333``).

The ready list and the top's head buffers order equal cut-offs by charge,
smaller first, with full ties in arrival order; both use the same key, so
an arrival never trades places with the entry that it evicts (``f13a333``).
The review of that change (``doc/design_review.rst``, N1) broke it with a
held CBG behind eight CBGs of two code blocks: their sixteen full-charge
tokens filled the eight entries of the ready list, so the held token never
left the job queue. The walk now reads the CBGs that had not all passed at
the grant's start first (``4cce1df``, eight flops), so a grant of new data
makes its held jobs first. Rows N2 and N3 of the review, and the case
below, give what the mend leaves.

The bench gained ``held_above_count``, ``held_cbg_behind_full``,
``held_cbg_deep``, ``level_written_back`` and ``cut_walk_reads_held`` in
the ``budget`` run. The first two fail on the RTL before ``f13a333``,
``held_cbg_deep`` and ``cut_walk_reads_held`` on the RTL without the walk
order, and ``level_written_back`` on a copy without the level written
back, for example::

    BENCH FAIL cycle 40850: held_above_count: new data of two code blocks: 0 jobs dispatched, expected 2
    BENCH FAIL cycle 48852: held_cbg_behind_full: new data: feedback ack 00 timeout 03, expected ack 03 timeout 00
    held_cbg_deep (RTL without the walk order): new data: 0 jobs dispatched, expected 16

and passes now. The case ``drop_leaves_missing`` now drops the CBG that
the walk reads last.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - cells synthesized
     - registers
     - placed
     - setup (ps)
     - hold (ps)
     - note
   * - ``relayout-part-10``
     - ``f13a333``
     - 44,331
     - 6,928
     - not read
     - +31.9
     - +15.5
     - stopped after the partition, when the walk order followed
   * - ``relayout-part-11``
     - ``4cce1df``
     - 44,902
     - 6,936
     - 75.0%
     - +30.2
     - +15.4
     - the floorplan check failed on 75.0% against the density of 0.68
       plus five points
   * - ``relayout-top-9``
     - ``4cce1df``
     - 29,437
     - 7,710
     - 64%
     - +59.2
     - +14.8
     - on ``relayout-part-11``, not judged
   * - ``relayout-part-12``
     - ``5550294``
     - 44,902
     - 6,936
     - 74.8%
     - +24.2
     - +15.5
     - density 0.71
   * - ``relayout-top-10``
     - ``5550294``
     - 29,437
     - 7,710
     - 64%
     - +36.4
     - +14.3
     -
   * - ``relayout-part-13``
     - ``d79b992``
     - 43,147
     - 6,936
     - 73.5%
     - +21.9
     - +19.0
     - the clears written bit by bit
   * - ``relayout-top-11``
     - ``d79b992``
     - 29,437
     - 7,710
     - 64%
     - +69.2
     - +14.0
     -

Figures are the flow's stage reports (setup at SS, hold at FF,
typical-only memory views). Flat timing of ``relayout-part-12`` in
``relayout-top-10`` (``flat-9``) gave +24.2 ps between registers at SS,
+37.0 ps on partition-to-top paths (+34.3 ps in ``flat-8``, before the
head buffers' insertion gained the charge compare), and
+14.3 ps hold at FF; the memory paths kept +123.5 ps against the 60 ps rule.

The mutant check's netlist
--------------------------

``signoff-part-12`` judged ``relayout-part-12`` and passed every check but
mutants, which stopped before drawing any::

    ERROR mutants      0 of 1 items passed, 1047 s
            error run: with no mutant on, run test=expiry,seed=7 of harq_tb does not pass on the RTL as Yosys reads it: BENCH FAIL cycle 26281: late_after_start: job on port 0: c0 p9 tb0 cbg0 cb0 gen1 ... chg8 ..., expected ... chg4 ...

Its figures were +33.1 ps setup, +14.9 ps hold and 25.3 mW. The same run
on the RTL passed at every seed tried (1 to 5). A copy of the bench in
which only ``cbg_track`` came from that reading failed in the same way,
while copies with ``desc_rmw`` or ``ready_list`` from it passed. A probe of
the all-passed flags of carrier 0, process 9, transport block 0 showed the
cause: at the start of new data in cycle 26087, the write
``passed_or_prior[tb_pt*8 +: 8] <= passed_or_prior[tb_pt*8 +: 8] & held_map[tb_pt*8 +: 8]``
left the flags at 00000001 in RTL and at 00000000 in that netlist, which
lost the flag of a CBG whose word holds held bits at the prior level. The
next decision then took the footprint (8) for the level (4), and the next
grant charged 8 where the rules give 4. Before the change above, a level
taken wrongly there was not seen at the ports. The two part-select writes
at a computed base (this one and the current-data clear in ``desc_rmw``)
are now loops over the 256 flags (``d79b992``), which the same reading
simulates as the RTL does. The partition came out 1,755 cells smaller.

Sign-off
--------

The last layouts (``relayout-part-13``, ``relayout-top-11``) were judged by
one ``make signoff`` from ``7b32f73`` (``runs/signoff.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-part-11``
     - ``signoff-part-13``
     - ``signoff-top-10``
     - ``signoff-top-11``
   * - verdict
     - PASS
     - PASS
     - OPEN (mutants, a tool row)
     - OPEN (mutants, a tool row)
   * - setup (ps)
     - +38.3
     - +29.4
     - +49.8
     - +79.6
   * - hold (ps)
     - +15.3
     - +18.3
     - +14.1
     - +13.9
   * - IR drop
     - 0.44%
     - 0.44%
     - 0.78%
     - 0.80%
   * - mutants, whole draw
     - 28 of 30
     - 28 of 30
     - 25 of 30
     - 24 of 30
   * - mutants, control draw
     - 18 of 20
     - 18 of 20
     - 16 of 20
     - 16 of 20
   * - synthesized cells
     - 42,552
     - 43,147
     - 27,974
     - 29,437

The top's new survivor 4 acts on one flag of the all-passed clear that no
case reaches (``runs/mutants.rst``). Flat timing of these layouts
(``flat-10``) gave +21.9 ps between registers and +14.0 ps of hold, and
the gate-level runs (``gate-6``) passed but for the SS four-state run that
releases ``reg_rst_n`` first, which fails on a scan input's hold check
across the register clock (``runs/gate_level.rst``).

Not covered
-----------

- A retransmission whose CBG of eight or more code blocks is missing
  without a buffer, ahead of a held CBG that spends a budget of one
  footprint, still waits until its cut-off at every such retransmission
  (``doc/design_review.rst``, N3). So does a CBG whose code blocks within
  its count passed while it keeps a buffer above it: the walk reads it with
  the passed ones. A probe on the bench (carrier 6, a budget of 200, eight
  CBGs of two code blocks whose CBG 7 keeps code block 1 after a grant of
  one code block a CBG that passed, and a held buffer of another process)
  showed the grant that followed time out on every CBG without a job; the
  grant after it recovered, because the drop left CBG 7 not passed. Neither
  is a bench case, since each would fail.
- The model checks neither the walk order nor the ready list's depth.

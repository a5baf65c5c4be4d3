Jobs resolved once and buffers tracked per code block
=====================================================

Release 1.2 counted each slot's jobs down by every result of its transport
block, so a result that a decoder sent twice took the count of another job
of the grant. The slot was then freed while a job of it still waited at a
decoder port or as a token in the partition: the next grant of the
transport block started, the 2-bit generation aliased after four openings
and a late pass acknowledged a CBG, a freed slot's token was rebuilt with
the next grant's fields, and a drop met a count of zero (the ``fb_build``
assertion). The partition also kept one held bit per CBG while the
combining memory controller holds a buffer per code block, and cleared it
when a job of the grant was lost before its dispatch or a growing combine
lost its growth charge. The next transmission then charged every code
block its full footprint, and a carrier budget of one footprint stalled
until software rewrote it.

Mend
----

An open-CBG entry now stays after its close until every job of its opening
has its first result or its drop. The ready list reports every drop with
the token's new ``held`` bit, and a decision dropped at a cut walk drops
its opening's jobs at once. A slot is freed only after its word and the
final records of its entries, so the next grant of a transport block waits
for every job, however often a decoder repeats a result. The final record
writes the CBG's bank word as pass bits (every code block not passed holds
a buffer at the descriptor's footprint) or, when a code block is missing or
a grown opening lost a held job, as held bits with a level choice kept in
the CBG's all-passed flop. Held code blocks are expanded first, so that a
job charged in full never stands at a head buffer ahead of a held one of
its CBG. The specification's Occupancy charging and Results and the
open-CBG table state the rules.

Trial layouts
-------------

The first form of the mend (working tree before ``55e5d48``) gave the
open-CBG table four bitmaps of per-lane terms and a drop port per source.
The partition synthesized to 54,059 cells and 8,532 um2, and
``relayout-part-5`` stopped at global route (GRT-0232). Folding the drops
into one more lane of the result match, one drop a cycle from the ready
list, a missing flag per entry rather than per code block, and a count of
draining entries per slot in ``fb_build`` brought it to 42,533 cells
(``55e5d48``), which routed (``relayout-part-6``).

That RTL held 7,184 registers, above the 7,000 flops of the partition's
seven scan chains. The per-CBG held flop was replaced by the meaning of the
bank word (``ea54297``, 6,927 registers), which at first took every word of
held bits at the prior level. A grown opening that lost only jobs without a
buffer then charged its grown code block the growth again at every later
opening, which a budget of one footprint never fits, so the level choice
moved into the all-passed flop, free while the word holds held bits
(``e290adb``, 6,928 registers).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - cells synthesized
     - registers
     - placed
     - setup (ps)
     - hold (ps)
   * - ``relayout-part-5``
     - working tree
     - 54,059
     - 7,165
     - stopped at global route
     -
     -
   * - ``relayout-part-6``
     - ``55e5d48``
     - 42,533
     - 7,184
     - 77%
     - +43.3
     - +15.7
   * - ``relayout-part-7``
     - ``577b673``
     - 42,367
     - 7,184
     - 77%
     - +24.4
     - +19.4
   * - ``relayout-part-8``
     - ``e290adb``
     - 42,552
     - 6,928
     - 76%
     - +46.0
     - +16.1
   * - ``relayout-top-5``
     - ``55e5d48``
     - 27,974
     - 7,710
     - 63%
     - +30.8
     - +14.3
   * - ``relayout-top-6``
     - ``577b673``
     - 27,974
     - 7,710
     - 63%
     - +55.5
     - +14.3
   * - ``relayout-top-7``
     - ``e290adb``
     - 27,974
     - 7,710
     - 63%
     - +31.8
     - +9.8

Figures are the flow's stage reports (setup at SS, hold at FF, typical-only
memory views). The layout of ``ea54297`` was stopped when ``e290adb``
followed. The partition's synthesized area fills 62.0% of
its frozen core (``signoff/pending``, utilization).

Sign-off
--------

The first whole runs judged the layouts of ``relayout-part-8`` and
``relayout-top-7``. The partition (``signoff-part-10``) passed every check
but mutants: 25 of 30 against 85%, 17 of 20 in control logic, with
+56.3 ps setup, +14.5 ps hold and 0.44% static IR drop. The top
(``signoff-top-9``) failed on mutants (24 of 30), on the gate-level expiry
run on the final netlist, where a bench self-check stopped on a grant that
follows one whose lateness the bench cannot tell, and on the level check,
which reads the partition's FAIL; it gave +42.2 ps setup, +9.0 ps hold and
0.81% static IR drop. The floorplan check failed on the partition's placed
utilization, 71.9% against the placement density of 0.66 plus five points.

The fixes that followed: bench cases that drive the surviving entries and
lanes of the new table logic on the carriers of the mutated instances, the
case ``tokens_beside_repeats`` moved to transport blocks that no earlier
grant left in doubt, and a placement density of 0.68. Both levels were
then laid out again (``relayout-part-9``, ``relayout-top-8``) and judged by
one ``make signoff``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-part-10``
     - ``signoff-part-11``
     - ``signoff-top-9``
     - ``signoff-top-10``
   * - verdict
     - FAIL (mutants)
     - PASS
     - FAIL (mutants, gatesim, levels)
     - OPEN (mutants, a tool row)
   * - setup (ps)
     - +56.3
     - +38.3
     - +42.2
     - +49.8
   * - hold (ps)
     - +14.5
     - +15.3
     - +9.0
     - +14.1
   * - IR drop
     - 0.44%
     - 0.44%
     - 0.81%
     - 0.78%
   * - mutants, whole draw
     - 25 of 30
     - 28 of 30
     - 24 of 30
     - 25 of 30
   * - mutants, control draw
     - 17 of 20
     - 18 of 20
     - 16 of 20
     - 16 of 20

The top's five survivors cannot be caught by a bench case: two are proved
to change no output (``make mutant-proofs``), one changes only reads whose
data nothing uses, and two act only where the interface leaves the
register port's outcome open (``runs/mutants.rst``). The sign-off decides
none of them at the top's size, so the top's draw stands in
``signoff/pending`` as a tool row and the top is not signed off.

Not covered
-----------

- The message model's progress check fails on three cases that this change
  leaves open (``model/README.rst``): held buffers above a smaller code
  block count are forgotten by a flush of new data, a CBG charged in full
  stands ahead of a held CBG of the same grant, and after a grown opening
  that lost a held job a budget of two footprints can wait for a grant of
  the earlier footprint. The first two were mended later
  (``runs/held_order.rst``).
- The bench checks the jobs of a decision as a set, not the held-first
  order, and no case checks that a start of new data keeps the level choice
  of a CBG with held bits.
- The bench's twelve runs take 51 to 61 s on the mended RTL, which
  simulates about 1.5 times slower a cycle, against the 40 s asked.

ECO new_data
============

Cause
-----

A probe of the bench's mutant survivor 96 found that new data could be
acknowledged without a decode (``runs/mutants.rst``, Defects found by the
probes). The frozen decision in ``desc_rmw`` flushes a CBG when its
descriptor's NDI differs from the grant's, so the outcome depends on the
last grant that carried that CBG, not on the last grant of the transport
block. In the sequence below CBG 1 is left out of grant 2, keeps the NDI 0
of grant 1, and grant 3's new data with NDI 0 is combined onto grant 1's
pass bits.

.. list-table::
   :header-rows: 1

   * - grant
     - NDI
     - CBGs
     - frozen RTL
   * - 1
     - 0
     - 2, every code block passes
     - both CBGs flushed and acknowledged
   * - 2
     - 1
     - 1
     - CBG 0 flushed; CBG 1's descriptor keeps NDI 0
   * - 3
     - 0
     - 2
     - CBG 0 flushed; CBG 1 combined onto grant 1's pass bits, no job, and
       acknowledged

The message model kept two CBGs in every grant and did not reach the case.
With grants of one or two CBGs it finds it: with the rule taken out, its
data check fails after 24 steps (one thread, 1,777,723 states, 70 s), with
feedback acknowledging CBG 1 where the reference has no decode of that data.

Fix
---

A grant of new data for its transport block, as the CBGs-with-work rule
defines it (the transport block not seen before with the same NDI), flushes
every CBG that it carries (specification, Descriptor read-modify-write).
``desc_rmw`` keeps the new-data condition in the walker's register beside
``cbgfi``, which becomes ``walk_flush_all``, and the decision ORs it into
the flush. The patch ``eco/new_data.patch`` also carries the bench's case
and the reference model's rule and test. The specification and both
protocol models state the rule. With it, both models pass: the message
model in 111 s (2,915,797 states) and the pipeline model in 36 s (96,593
states), each on two threads.

The bench's retransmission run now drives the sequence above, with grant 3's
CBG 1 results held back and one of them failing, and a second case in which
three CBGs narrow to one and widen to three again with a held CBG. It
requires every code block of grant 3 to go out as a flush job, no feedback
while results are held back, the right bitmap after them, and the held
buffer charged only its growth. On the frozen RTL the run fails with 22
errors, the first of them:

.. code-block:: text

    BENCH FAIL cycle 3669: feedback c3 p6 tb1 ndi0 ack03 tmo00 cbgs2 dl0040 it18 rsv0, expected c3 p6 tb1 ndi0 ack01 tmo00 cbgs2 dl0040 it18 rsv0
    BENCH FAIL cycle 4611: only 3 of 6 jobs of a grant dispatched within 1000 cycles
    BENCH FAIL cycle 4979: job on port 3: c7 p10 tb1 cbg2 cb1 gen2 comb1 ... expected ... comb0 ...

With the patch all twelve runs pass in the simulator and in the sign-off's
Verilator build, in 19 to 24 s together.

The layout change
-----------------

The change is made on a copy of the frozen routed partition
(``build/harq_part/final.odb``, the partition of release 1.1). The patched
RTL is synthesized as the frozen RTL was, and ``flow/eco_netlist.py`` copies
the input logic of ``walk_flush_all`` from that netlist (187 gates, fed by
80 register and port nets) into the frozen layout's netlist, renaming the
register. The layout then takes on that netlist. Its solver found 28 of the
copied nets already in the layout, so the ECO replaced two gates (an
inverter and an AO32) with two others, and rerouted the nine nets around
them. Fed the whole netlist of the patched RTL instead, the same step
changed 8,706 cells, since that netlist has no scan, clock tree or repairs;
whole resynthesis moves the other logic too (1,588 against 975 SLVT cells
in synthesis).

.. list-table:: Partition layout, frozen and after the ECO (stage reports)
   :header-rows: 1

   * - figure
     - frozen ``final``
     - ECO ``final``
   * - setup slack at SS
     - +37.7 ps
     - +37.7 ps
   * - hold slack at FF
     - +16.0 ps
     - +16.0 ps
   * - router violations
     - 0
     - 0
   * - changed register's input
     -
     - +526.6 ps setup, +217.7 ps hold at SS

The stage took 28 s. The routed repair found nothing to mend, and the top's
stage, timed with the changed partition's views, read +47.2 ps setup and
+13.7 ps hold on extracted wires and repaired nothing, so the top's routed
database is the frozen one byte for byte.

Sign-off
--------

``harq_part_new_data`` (``signoff run -j 8 --record
signoff/harq_part_new_data.toml``, 42 minutes beside other runs):

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 213 s
    PASS  equiv        6 of 6 items passed, 277 s
    PASS  bench        15 of 15 items passed, 730 s
    PASS  rtl          7 of 7 items passed, 750 s
            note: not a full proof: 7 of 19239 compare points rest on 20000 random cycles (u_cbg_track.open_count[0], ...)
    PASS  drc          3 of 3 items passed, 1551 s
            note: the deck ran on 36 of the die's 133 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2509 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS harq_part_new_data: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``[frozen]`` check compares the layout with the frozen DEF: ports, pins
and their order, outline, clock tree and placement are kept, apart from the
renamed register and the two replaced gates, which its ``except`` list
names (cells added 3, removed 3, moved 0, nets rerouted 10, against the
ECO's goals of at most 10 added, 0 moved and 40 rerouted). The equivalence
reference is the frozen synthesis with the same 187 gates copied in, since
against a whole new synthesis four bits of ``u_cbg_track.open_count`` were
left undecided. The ``rtl`` check compares the layout with the patched RTL
itself and rests seven points of ``open_count`` on random runs, as the
frozen partition's run did. Timing, power (24.70 mW), IR drop (0.44%,
3.07 mV) and area are those of ``release-part-2``. The mutant draw caught 26
of 30 and 18 of 20 in control logic, with the survivors of the frozen draw
(4, 23, 24 and 25, control 104, which earlier draws numbered 105, and 98).

``harq_top_new_data`` (``signoff run -j 8 --record
signoff/harq_top_new_data.toml``, 168 minutes beside three of the DRC seeds
and CI):

.. code-block:: text

    PASS  bench        16 of 16 items passed, 265 s
    PASS  frozen       16 of 16 items passed, 374 s
    PASS  mutants      2 of 2 items passed, 1253 s
    PASS  slack        54 of 54 items passed, 3844 s
    PASS  ir           2 of 2 items passed, 8496 s
    PASS  drc          3 of 3 items passed, 10097 s
            note: the deck ran on 323 of the die's 1612 windows; --seed draws others
            note: 194992 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    figures: ... power_mw=212.91 setup_slack_ns=0.033521 hold_slack_ns=0.014261 die_aspect=2.4637
    SIGNOFF PASS harq_top_new_data: 31 passed; not applicable: antenna, faults, record

Its ``levels`` check reads the run of ``harq_part_new_data`` on the same
GDS. The top's ``[frozen]`` table cannot start from the frozen final DEF,
because sign-off refuses a start that equals the final layout, and the
ECO's top DEF is that file byte for byte. It starts from the frozen top
before its fill (``10_eco``), so it covers the top's cells, nets, clock
tree, pins and outline but not the fill, and it found nothing changed
(cells added, removed and moved 0, nets rerouted 0, the ECO's goal). Setup
(+33.5 ps), hold (+14.3 ps at FF), power (212.9 mW) and IR drop (0.66%,
4.62 mV) are those of ``release-top-2``. The mutant draw caught 27 of 30
and 18 of 20 with the survivors of the frozen draw (16, 20 and 25, control
96 and 98), and coverage is 99.8% of lines and 99.1% of branches.

The project's own scripts ran on the ECO's layouts of both levels (``make
eco-scripts``, 42 minutes): every gate-level run passed at SS and FF with
SDF (scan shift through all 64 chains in 1,256 cycles, BIST of the 24
macros in 2,565 cycles with the stuck bit reported against its own macro,
the four-state runs in each release order, grant to first job 11 cycles
and LLR 3 cycles), and so did the Vt mix (SLVT 3.7% and 10.8%). Flat
timing (``timing-eco-new_data``) gives the figures of ``flat-6`` within
0.1 ps. Memory path slack is the one figure that moved:

.. list-table:: Memory path slack at SS (ps), ``macro-slack``
   :header-rows: 1

   * - path
     - frozen
     - ECO
   * - into the descriptor bank's address
     - +118.8
     - +118.3
   * - into its chip enable
     - +128.8
     - +116.8
   * - into its write enable
     - +172.3
     - +160.3

The new AO32 is a load of an AND3 (``_34644_``) in the logic of the grant
queue's head, on the paths into the bank's chip and write enables. Its
fanout went from 7 to 8 and its load from 4.7 to 8.7 fF on the ECO's wires,
which cost 9.3 ps there and 12 ps along the path (``report_checks`` to
``ce_in`` on both layouts at SS). The paths keep the specification's 60 ps.

DRC seeds on the ECO's partition
--------------------------------

Eight further seeds (101 to 108) ran ``signoff run --only drc --seed N`` on
the ECO's partition GDS, two threads each, four at a time, 19 to 21 minutes
each. Each passed, with 15,952 to 17,633 markers in the rules that stock
blocks break too, which are not judged. With the sign-off run they drew 108
of the 133 windows, among them the three that hold the ECO's cells and
wires: (1,4) with the new inverter, (1,5) with the new AO32 and (1,6) with
the renamed register (columns from the west, rows from the south, 10 um
each). A third round of four seeds was stopped at the end of the session
and is not counted.

Six more seeds (109 to 114) ran later in the same way, 20 to 24 minutes
each, and each passed. With them the runs drew 114 of the 133 windows. The
project's stand-in (``scripts/drc_window_check.py``, ``runs/signoff.rst``)
ran the platform's deck on the 23 windows that the runs up to seed 111 had
not drawn, with those runs as the reference of the rules not judged, in 24
minutes on four threads:

.. code-block:: text

    drc windows: PASS, no marker of a judged rule in 23 windows

Dense windows took 9 to 11 minutes each and those over the memories
seconds, and every marker fell in the 11 rules that each seed's run lists
and does not judge. Between them, the sign-off runs and the stand-in
covered the whole die of this GDS.

Not done
--------

The ECO was signed off on the build of ``1906353``, in which the frozen
databases are those of release 1.1 byte for byte (their final DEF, netlist
and SPEF files compared), not from a clean checkout, and no release carries
it. The top's GDS with the ECO had no DRC seeds beyond its sign-off run's
sample, and ``make handoff`` still writes the frozen design's views.

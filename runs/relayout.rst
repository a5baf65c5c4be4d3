New layout of both levels
=========================

Release 1.1 was followed by three functional ECOs on its routed partition
(``new_data``, ``late_grant``, ``late_feedback``), and the last of them did
not close: its best of five layouts on the locked partition read setup
-78.7 ps and hold -21.2 ps (``eco_late_feedback.rst``). A later probe found
six more faults of the shipped design, three of which reach the top's RTL
(``job_arb``, ``mbist_ctl``, ``reg_if``), which the partition's ECO stage
cannot change. Both levels were therefore laid out anew from ``rtl/``, with
the three ECO patches folded in (``ee8469c``) and the six faults mended.
The outline, pins, floorplan scripts and constraints are those of release
1.1; the ECO makefiles and patches stay in ``eco/`` and run at ``c3259ec``.

Trial of the folded RTL
-----------------------

``relayout-part-1`` and ``relayout-top-1`` took the folded RTL through the
unchanged flow to GDS in about 25 minutes for both levels. The partition
grew from 32,931 to 35,649 synthesized cells (4,764 to 5,027 um2), placed
at 68%, and routed clean at +37.7 ps setup and +16.2 ps hold by its stage
report, where the ECO's best layout had missed by 78.7 ps: the late-word
store's path from its head pointer to ``fb_data`` was placed with the rest
of ``fb_build`` rather than around locked cells. A whole sign-off run of
that partition passed 26 checks and failed two: mutants (25 of 30, against
85%) and the record, whose figures were those of the frozen design.

Scan budget
-----------

With the six mends as first written (``relayout-part-2``) the partition
synthesized to 7,227 registers. The block's test access is 64 chains of at
most 1,000 flops, seven to each partition and eight to the top, so a
partition holds at most 7,000 scan flops, and the whole block then held
65,634 against 64,000. The registers came from three counts: jobs of each
slot not yet taken by a decoder (7 bits, 16 slots), taken jobs without a
result (9 bits, 16 slots), and jobs of each open CBG not yet dispatched
(6 bits, 32 entries), with 20 input registers of the take lanes and 56
registers that delayed the late-pass rule. The mend of the slot's life was
recast as one count of each job from its token to its result or drop,
which frees the slot at the same point and needs no report of the
decoder's take, so the take lanes went from the top and the partition
ports; the held decision counts undispatched jobs per slot, since the CBGs
of a grant share the cut-off; and a passing result clears its CBG's held
bit at once. The partition came to 6,991 registers (chains of 998 and 999
flops) and the top to 7,710 (chains of 961 and 962).

The first top of that RTL (``relayout-top-2``) stopped at its scan stitch,
because the take lanes' partition inputs had no constraint; they went with
the lanes.

Timing
------

Before its routed repair the top of ``relayout-top-3`` missed by 25.4 ps
into the grant skid buffer's output register at the west edge, whose data
multiplexer now takes the BIST controller's port-closing signal from the
centre of the strip; the routed repair closed it (+31.0 ps). The register
port's four-cycle guard (``relayout-top-4``) moved nothing critical.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - cells synthesized
     - placed
     - setup (ps)
     - hold (ps)
   * - ``relayout-part-1``
     - ``harq_part``
     - 35,649
     - 68%
     - +37.7
     - +16.2
   * - ``relayout-part-4``
     - ``harq_part``
     - 40,410
     - 73%
     - +58.9
     - +15.3
   * - ``relayout-top-1``
     - ``harq_top``
     - 27,943
     - 63%
     - +74.8
     - +14.7
   * - ``relayout-top-4``
     - ``harq_top``
     - 27,974
     - 63%
     - +32.8
     - +3.8

Figures are the stage reports of the flow at the slow corner (setup) and
the fast corner (hold), with the memories' typical-only views.

Utilization
-----------

The outline was sized at RTL freeze for 54% of the synthesized area of the
frozen RTL (4,764 um2 of cells and 1,287 um2 of memories) and is kept,
because the specification's limits fix the partition at most at 11,400 um2
and the die at 156,000 um2. The mended RTL's 5,673 um2 of cells fill 61.8%
of the same core, and the placed partition reaches 73%. The floorplan check
judges the outline against the area that sized it and prints the build's
own fill; ``signoff/pending`` lists the miss of the 54% target.

Sign-off
--------

The first whole run of the partition (``signoff-part-7``) caught 24 of 30
mutants, and a bench case for results that merge into no open entry beside
held CBGs brought it to 26. The first run of the top (``signoff-top-7``)
failed its gate-level runs on an RTL assertion that judged a partition's
state before the top's reset pipeline had reset both levels, and the
assertions now wait for a reset of eight cycles. Neither change moved a
netlist, so the layouts stand, and both levels then passed
(``signoff-part-9`` and ``signoff-top-8``; ``runs/signoff.rst``):

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS (ps)
     - hold at FF (ps)
     - IR drop
     - verdict
   * - ``harq_part``
     - +69.3
     - +15.0
     - 0.44%
     - SIGNOFF PASS
   * - ``harq_top``
     - +44.9
     - +7.4
     - 0.70%
     - SIGNOFF PASS

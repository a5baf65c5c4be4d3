Runs
====

Each row is one run of the flow, named as in the records. Slack is setup at
the slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the memories and
35 ps of uncertainty. Placed runs use estimated wires; routed runs give the
figure of the stage named in brackets, or sign-off's where it ran. Hold is
the worst hold slack of the same run, at FF where a tree is built and with
ideal or planned clocks before. Overflow is the global router's where it
was read, and the DRC count is the router's own after detailed routing
(sign-off's DRC figures are in the records). The memories have a typical
timing view only, so every figure on a memory path is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - ``part-synth-1``
     - before ``ece15ad`` (working tree)
     - ``harq_part``
     - synthesis, ``READY_DEPTH`` 16
     - +10 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 36,431 cells, 7,882 flops, 5,438 um2
   * - ``top-synth-1``
     - before ``ece15ad`` (working tree)
     - ``harq_top``
     - synthesis
     - +2 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 28,080 cells, 7,382 flops, 4,184 um2
   * - ``part-place-1``
     - ``eb328b5`` (working tree)
     - ``harq_part``
     - detailed placement, ``READY_DEPTH`` 16
     - +67.3
     - 0
     - -158.5 (no tree)
     - not read
     - n/a
     - 64.368 x 189.00 um, 60.6%
   * - ``part-place-2``
     - ``f2aa951``
     - ``harq_part``
     - detailed placement, ``READY_DEPTH`` 8
     - +98.8
     - 0
     - -156.5 (no tree)
     - not read
     - n/a
     - 32,788 cells, 6,263 flops, 61.776 x 182.79 um, 61%
   * - ``top-place-1``
     - ``d48c526``
     - ``harq_top``
     - detailed placement, views without a tree
     - -122.6
     - -28.0
     - +20.0 (ideal)
     - 1,283 tracks
     - n/a
     - 618.048 x 251.37 um, 65%
   * - ``part-cts-1``
     - ``df70973``
     - ``harq_part``
     - clock tree
     - +3.9
     - 0
     - +5.5 (FF)
     - 113% worst spot
     - n/a
     - 64%
   * - ``top-place-2``
     - ``df70973``
     - ``harq_top``
     - detailed placement, planned latencies
     - +57.4
     - 0
     - +20.0 (planned)
     - 1% of die over 100%
     - n/a
     - 618.048 x 251.37 um
   * - ``part-cts-2``
     - ``e4002d7``
     - ``harq_part``
     - clock tree
     - +34.9
     - 0
     - +9.8 (FF)
     - not read
     - n/a
     - 33,210 cells, 6,264 flops, 62.208 x 182.52 um, 64%
   * - ``top-place-3``
     - ``e4002d7``
     - ``harq_top``
     - detailed placement, planned latencies
     - +66.7
     - 0
     - +20.4 (planned)
     - not read
     - n/a
     - 27,870 cells, 7,686 flops, 618.624 x 251.10 um, 64%
   * - ``part-route-1``
     - ``3a832fe`` (working tree)
     - ``harq_part``
     - global route; detailed route stopped (DRT-0073, 422 memory pins off
       the M4 tracks)
     - +1.6
     - 0
     - +10.8 (FF)
     - 311 tracks over the adjusted capacity, all with free tracks
     - n/a
     - 64%
   * - ``part-route-2``
     - ``5f80a33``
     - ``harq_part``
     - GDS; sign-off timing groups
     - +34.5 (sign-off)
     - 0
     - +11.2 (sign-off)
     - 311 tracks over the adjusted capacity, all with free tracks
     - 0 (router)
     - 7,245 um2, 65%
   * - ``part-route-3``
     - ``974c484``
     - ``harq_part``
     - GDS, inputs buffered
     - +22.1 (repair stage)
     - 0
     - +5.2 (repair stage)
     - 240 tracks over the adjusted capacity, all with free tracks
     - 0 (router)
     - 7,210 um2, 64%
   * - ``part-route-4``
     - ``d56ec8a``
     - ``harq_part``
     - GDS; whole sign-off ``signoff-part-2``
     - +30.5 (sign-off)
     - 0
     - +12.8 (sign-off)
     - 296 tracks over the adjusted capacity, all with free tracks
     - 0 (router), DRC passed
     - 5,939 um2 of cells, 64%
   * - ``part-route-5``
     - ``88bc05d``
     - ``harq_part``
     - GDS, inputs held for 80 ps; whole sign-off ``signoff-part-3``
     - +26.9 (final stage)
     - 0
     - +16.1 (final stage)
     - not read
     - 0 (router)
     - 64%
   * - ``top-route-1`` to ``top-route-3``
     - working trees after ``e90d2cc``
     - ``harq_top``
     - GDS (see the top layout record)
     - -12.1, -1.4, -0.03
     - 0 to -0.05
     - +9.6, +7.9, +5.7
     - no edge short of tracks
     - 0 (router)
     - 64,046, 51,551 and 50,847 cells
   * - ``top-route-4``
     - ``c7fa161``
     - ``harq_top``
     - GDS, on the views of ``part-route-4``
     - -21.8 (final stage)
     - -0.17
     - +7.1
     - no edge short of tracks
     - 0 (router)
     - 64%
   * - ``top-route-5``
     - ``88bc05d``
     - ``harq_top``
     - GDS, on the views of ``part-route-5``
     - +65.0 (final stage)
     - 0
     - +9.2
     - 1,722 tracks over the adjusted capacity, all with free tracks
     - 0 (router)
     - 50,775 cells, 98,133 um2 with the partitions, 64%
   * - ``part-route-6``
     - working tree after ``a2869e3``, separate build
     - ``harq_part``
     - GDS, 60 ps of layout margin on the memory inputs
     - +22.3 (final stage, layout constraints)
     - 0
     - +18.9 (final stage)
     - not read
     - 0 (router)
     - 2.2% SLVT; memory paths +107.8 ps
   * - ``top-route-6``
     - as ``part-route-6``
     - ``harq_top``
     - GDS, on the views of ``part-route-6``
     - +61.9 (final stage)
     - 0
     - +8.1
     - not read
     - 0 (router)
     - 64%
   * - ``part-route-7``
     - ``b9e2e1c``
     - ``harq_part``
     - GDS from a new synthesis (32,931 cells); outline derived again,
       61.776 x 183.33 um; whole sign-off ``signoff-part-4``, SIGNOFF PASS
     - +32.4 (sign-off)
     - 0
     - +18.4 (sign-off)
     - not read
     - 0 (sign-off DRC on its sample)
     - 11,325 um2 die, 5,845 um2 of cells
   * - ``top-route-7``
     - working tree after ``b9e2e1c``
     - ``harq_top``
     - GDS, on the views of ``part-route-7`` (read for the cell growth
       table and flat run ``flat-4``)
     - not recorded
     - not recorded
     - not recorded
     - not read
     - not read
     - 49,012 cells
   * - ``top-route-8`` to ``top-route-10``
     - working trees after ``b9e2e1c``, separate build
     - ``harq_top``
     - GDS, on the views of ``part-route-7`` (see the top closure record)
     - +56.7, +48.3, +14.9 (final stage)
     - 0
     - -3.4 (shift), +10.0, +8.7
     - not read
     - 0 (router)
     - 43,720 cells in ``top-route-10``
   * - ``part-route-8``
     - ``bffc652``, ``5c92982``, ``5288416`` and ``448909d``, clean
       checkouts
     - ``harq_part``
     - GDS on the frozen outline, 62.208 x 182.52 um, the same bit for bit
       in each build; whole sign-off ``signoff-part-5``, ``-6``,
       ``release-part-1`` and ``release-part-2``, SIGNOFF PASS
     - +64.9 (sign-off)
     - 0
     - +15.8 (sign-off)
     - not read
     - 0 (sign-off DRC on its sample)
     - 11,354 um2 die, 5,783 um2 of cells
   * - ``top-route-11``
     - ``5c92982`` and ``5288416``, clean checkouts
     - ``harq_top``
     - GDS on the views of ``part-route-8``, the same bit for bit in both
       builds; whole sign-off ``signoff-top-4`` and ``release-top-1``
     - +31.7 (sign-off)
     - 0
     - +10.3 (sign-off)
     - not read
     - 0 (sign-off DRC on its sample)
     - 155,336 um2 die, 42,793 cells without taps and fillers
   * - ``top-route-12``
     - ``b3ee143``, ``af0cac8``, and ``448909d`` from a clean checkout
     - ``harq_top``
     - GDS on the views of ``part-route-8``, with the feeds set by measured
       trials; the same bit for bit in the builds of ``af0cac8`` and
       ``448909d``; whole sign-off ``release-top-2``, SIGNOFF PASS
     - +33.5 (sign-off)
     - 0
     - +14.3 (sign-off)
     - not read
     - 0 (sign-off DRC on its sample)
     - 155,336 um2 die, 43,139 cells without taps and fillers
   * - ``part-eco-new_data``
     - ``1906353``, on the database of ``part-route-8``
     - ``harq_part``
     - ECO ``new_data`` on the routed partition, two gates replaced and
       nine nets rerouted; whole sign-off ``harq_part_new_data``, SIGNOFF
       PASS
     - +64.9 (sign-off)
     - 0
     - +15.8 (sign-off)
     - not read
     - 0 (router); 0 (sign-off DRC on its sample)
     - 11,354 um2 die, 5,783 um2 of cells
   * - ``top-eco-new_data``
     - ``1906353``, on the database of ``top-route-12``
     - ``harq_top``
     - timed with the views of ``part-eco-new_data``, nothing repaired, the
       routed database of ``top-route-12`` byte for byte, GDS with the
       changed partition; whole sign-off ``harq_top_new_data``, SIGNOFF PASS
     - +33.5 (sign-off)
     - 0
     - +14.3 (sign-off)
     - not read
     - 0 (sign-off DRC on its sample)
     - 155,336 um2 die, 43,139 cells without taps and fillers
   * - ``part-eco-late_grant-1``
     - ``c24022d``, on the database of ``part-eco-new_data``
     - ``harq_part``
     - ECO ``late_grant`` on the routed partition, before the ``ack`` fix:
       67 cells removed, 596 added, standing cells free to move; logic,
       timing and layout groups and the project's scripts passed, whole run
       stopped after 15 minutes
     - +26.7 (stage report)
     - 0
     - +16.0 (stage report)
     - not read
     - 0 (router)
     - 7,178 um2 of cells (stage report)
   * - ``part-eco-late_grant-2``
     - ``a9c4c04``, on the database of ``part-eco-new_data``
     - ``harq_part``
     - after the ``ack`` fix: 98 cells removed, 678 added, 158 standing
       cells moved; whole sign-off ``harq_part_late_grant``, SIGNOFF FAIL on
       the ECO's own goals (cells moved, added, nets rerouted), 28 checks
       passed
     - +42.6 (sign-off)
     - 0
     - +15.8 (sign-off)
     - not read
     - 0 (router); 0 (sign-off DRC on its sample)
     - 11,354 um2 die, 5,838 um2 of cells
   * - ``part-eco-late_grant-3``
     - ``b2bf6f3``, on the database of ``part-eco-new_data``
     - ``harq_part``
     - standing cells locked, retyped registers keep their names: 98 cells
       removed, 779 added, none moved; whole sign-off
       ``harq_part_late_grant`` FAIL on its own goal of at most 1,600 nets
       rerouted (1,694), now listed as open; 28 checks passed
     - +53.1 (sign-off)
     - 0
     - +15.8 (sign-off)
     - not read
     - 0 (router); 0 (sign-off DRC on its sample)
     - 11,354 um2 die, 5,847 um2 of cells
   * - ``top-eco-late_grant``
     - ``b2bf6f3``, on the database of ``top-eco-new_data``
     - ``harq_top``
     - timed with the views of ``part-eco-late_grant-3``: +48.0 ps setup,
       +13.7 ps hold, nothing repaired, the routed database of
       ``top-route-12`` byte for byte, GDS with the changed partition; no
       whole sign-off run yet
     - +48.0 (stage, views)
     - 0
     - +13.7 (stage, views)
     - not read
     - not run
     - 155,336 um2 die, 43,139 cells without taps and fillers
   * - ``part-eco-late_feedback-1``
     - working tree before ``378aa02``, on the database of
       ``part-eco-late_grant-3``
     - ``harq_part``
     - the layout stage stopped before detailed routing (ECO-0035): the new
       netlist's global routes left 15% of the die over what detailed
       routing can lay
     - not read
     - not read
     - not read
     - 15% of the die over, up to 144%
     - not run
     - not read
   * - ``part-eco-late_feedback-2``
     - ``378aa02``
     - ``harq_part``
     - 684 cells removed and 2,963 added, standing cells locked; one call of
       the detailed router left 366 violations and extraction stopped the
       stage
     - not read
     - not read
     - not read
     - global routes over capacity on 11,197 edges, all with free tracks
     - 366 (router)
     - not read
   * - ``part-eco-late_feedback-3``
     - ``378aa02`` with routing continued while violations are left
     - ``harq_part``
     - routed clean in three calls; routed repair left setup and hold misses
     - -100.3 (stage)
     - -6.3
     - -62.7 (stage)
     - as run 2
     - 0 (router)
     - 7,535 um2 design area, 67% of the core
   * - ``part-eco-late_feedback-4``
     - working tree of ``2faeda1``
     - ``harq_part``
     - 659 cells removed and 2,734 added; routed clean in one call; routed
       repair left setup and hold misses
     - -78.7 (stage)
     - -0.5
     - -21.2 (stage)
     - not read
     - 0 (router)
     - 7,532 um2 design area, 67% of the core
   * - ``part-eco-late_feedback-5``
     - ``4fcb1a1``
     - ``harq_part``
     - the late store's oldest word in fixed registers; the layout stage's
       repair estimated +6.7 ps before routing; the first router call left
       521 violations, and the second was running when the session's runs
       ended, so no result was read
     - not read
     - not read
     - not read
     - not read
     - 521 after the first call (router)
     - not read
   * - ``relayout-part-1``
     - ``ee8469c``
     - ``harq_part``
     - GDS, the RTL with the three ECOs folded in
     - +37.7 (stage report; +27.0 at global route)
     - 0
     - +16.2
     - 218 edges over the adjusted capacity by 226 tracks, all with free tracks
     - 0 (router)
     - 35,649 cells synthesized, 5,027 um2, 68% placed
   * - ``relayout-top-1``
     - ``ee8469c``
     - ``harq_top``
     - GDS
     - +74.8 (stage report)
     - 0
     - +14.7
     - not read
     - 0 (router)
     - 27,943 cells synthesized
   * - ``relayout-part-2``
     - ``e513ddd``
     - ``harq_part``
     - GDS, the six mends as first written
     - +44.3 (stage report)
     - 0
     - +16.5
     - not read
     - 0 (router)
     - 39,996 cells and 7,227 registers synthesized, over the scan budget, 74% placed
   * - ``relayout-top-2``
     - ``e513ddd``
     - ``harq_top``
     - stopped at the scan stitch: 160 partition inputs of the take lanes unconstrained
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - ``relayout-part-3``
     - ``2ee0c69``
     - ``harq_part``
     - GDS, counts within the scan budget
     - +60.9 (stage report)
     - 0
     - +16.2
     - not read
     - 0 (router)
     - 39,213 cells and 6,991 registers synthesized, 72% placed
   * - ``relayout-top-3``
     - ``2ee0c69``
     - ``harq_top``
     - GDS
     - +31.0 (stage report; -25.4 before the routed repair, grant skid buffer)
     - 0
     - +14.8
     - not read
     - 0 (router)
     - not read
   * - ``relayout-part-4``
     - ``fc3b70f``
     - ``harq_part``
     - GDS and views
     - +58.9 (stage report; +34.1 at global route)
     - 0
     - +15.3
     - 797 edges over the adjusted capacity by 801 tracks, all with free tracks
     - 0 (router)
     - 40,410 cells and 6,991 registers synthesized, 5,673 um2, 73% placed
   * - ``relayout-top-4``
     - ``fc3b70f``
     - ``harq_top``
     - GDS
     - +32.8 (stage report; +17.1 at global route)
     - 0
     - +3.8
     - 1,773 edges over the adjusted capacity by 1,779 tracks, all with free tracks
     - 0 (router)
     - 27,974 cells and 7,710 registers synthesized
   * - ``signoff-part-7``
     - ``fc3b70f``
     - ``harq_part``
     - whole sign-off of ``relayout-part-4``: FAIL on mutants (24 of 30) alone
     - +69.3 (sign-off)
     - 0
     - +15.0
     - n/a
     - 0 (sign-off, 36 of 133 windows)
     - 6,850.8 um2 of cells placed, 73%
   * - ``flat-7``
     - ``fc3b70f``
     - both
     - flat timing of ``relayout-part-4`` in ``relayout-top-4``
     - +32.8
     - 0
     - +9.4 (from the top's inputs, FF)
     - n/a
     - n/a
     - n/a
   * - ``signoff-top-7``
     - ``fc3b70f``
     - ``harq_top``
     - whole sign-off of ``relayout-top-4``: FAIL on gatesim (an RTL assertion judged state before reset), levels and rebuilt
     - +44.9 (sign-off)
     - 0
     - +7.4
     - n/a
     - 0 (sign-off, 323 of 1,612 windows)
     - 27,950 logic cells
   * - ``signoff-part-8``
     - ``d2d6357``
     - ``harq_part``
     - whole sign-off of ``relayout-part-4``: PASS
     - +69.3 (sign-off)
     - 0
     - +15.0
     - n/a
     - 0 (sign-off, 36 of 133 windows)
     - 6,850.8 um2 of cells placed, 73%
   * - ``signoff-part-9``
     - ``18e9e58``
     - ``harq_part``
     - the same, rerun by ``make signoff-top``: PASS, same figures
     - +69.3 (sign-off)
     - 0
     - +15.0
     - n/a
     - 0 (sign-off, 36 of 133 windows)
     - 6,850.8 um2 of cells placed, 73%
   * - ``signoff-top-8``
     - ``fc19265``
     - ``harq_top``
     - whole sign-off of ``relayout-top-4``: PASS
     - +44.9 (sign-off)
     - 0
     - +7.4
     - n/a
     - 0 (sign-off, 323 of 1,612 windows)
     - 27,950 logic cells
   * - ``release-part-3``
     - ``fc19265``
     - ``harq_part``
     - whole sign-off at the release bars from a clean checkout: PASS
     - +69.3 (sign-off)
     - 0
     - +15.0
     - n/a
     - 0 (sign-off, 36 of 133 windows)
     - 6,850.8 um2 of cells placed, 73%
   * - ``release-top-3``
     - ``fc19265``
     - ``harq_top``
     - whole sign-off at the release bars from a clean checkout: PASS
     - +44.9 (sign-off)
     - 0
     - +7.4
     - n/a
     - 0 (sign-off, 323 of 1,612 windows)
     - 27,950 logic cells
   * - ``relayout-part-5``
     - before ``55e5d48`` (working tree)
     - ``harq_part``
     - global route: stopped (GRT-0232)
     - not reached
     - n/a
     - not reached
     - global route failed
     - n/a
     - 54,059 cells and 7,165 registers synthesized, 7,271 um2
   * - ``relayout-part-6``
     - ``55e5d48``
     - ``harq_part``
     - GDS and views
     - +43.3 (stage report)
     - 0
     - +15.7
     - not read
     - 0 (router)
     - 42,533 cells and 7,184 registers synthesized, 5,942 um2, 77% placed
   * - ``relayout-top-5``
     - ``55e5d48``
     - ``harq_top``
     - GDS
     - +30.8 (stage report)
     - 0
     - +14.3
     - not read
     - 0 (router)
     - 27,974 cells and 7,710 registers synthesized
   * - ``relayout-part-7``
     - ``577b673``
     - ``harq_part``
     - GDS and views
     - +24.4 (stage report)
     - 0
     - +19.4
     - not read
     - 0 (router)
     - 42,367 cells and 7,184 registers synthesized, 77% placed
   * - ``relayout-top-6``
     - ``577b673``
     - ``harq_top``
     - GDS
     - +55.5 (stage report)
     - 0
     - +14.3
     - not read
     - 0 (router)
     - 27,974 cells synthesized
   * - ``relayout-part-8``
     - ``e290adb``
     - ``harq_part``
     - GDS and views
     - +46.0 (stage report; +26.0 at global route)
     - 0
     - +16.1
     - 124 tracks over on 121 edges, none short of tracks
     - 0 (router)
     - 42,552 cells and 6,928 registers synthesized, 5,913 um2, 71.9% placed (floorplan check FAIL, density 0.66)
   * - ``relayout-top-7``
     - ``e290adb``
     - ``harq_top``
     - GDS
     - +31.8 (stage report; +16.3 at global route)
     - 0
     - +9.8
     - 363 tracks over on 362 edges, none short of tracks
     - 0 (router)
     - 27,974 cells and 7,710 registers synthesized
   * - ``signoff-part-10``
     - ``4d4557a``
     - ``harq_part``
     - whole sign-off of ``relayout-part-8``: FAIL on mutants (25 of 30) alone
     - +56.3 (sign-off)
     - 0
     - +14.5
     - n/a
     - 0 (sign-off, 36 of 133 windows)
     - 7,153.0 um2 of cells placed, 75.7%
   * - ``relayout-part-9``
     - ``3f513e5``
     - ``harq_part``
     - GDS and views, placement density 0.68
     - +20.2 (stage report; +16.1 at global route)
     - 0
     - +16.0
     - 1,395 tracks over on 1,379 edges, none short of tracks
     - 0 (router)
     - 42,552 cells synthesized, 72.1% placed (floorplan check passes)
   * - ``signoff-top-9``
     - ``4d4557a``
     - ``harq_top``
     - whole sign-off of ``relayout-top-7``: FAIL on mutants (24 of 30), one gate-level run and levels
     - +42.2 (sign-off)
     - 0
     - +9.0
     - n/a
     - 0 (sign-off, 323 of 1,612 windows)
     - 27,950 logic cells, 367,694 over both levels
   * - ``relayout-top-8``
     - ``b50b107``
     - ``harq_top``
     - GDS, on the partition of ``relayout-part-9`` (built again at
       ``b50b107``, the same DEF and GDS)
     - +33.9 (stage report; +0.8 at global route)
     - 0
     - +14.4
     - 163 tracks over on 163 edges, none short of tracks
     - 0 (router)
     - 27,974 cells and 7,710 registers synthesized, 97,250 um2 placed (63%)
   * - ``flat-8``
     - ``b50b107``
     - both
     - flat timing of ``relayout-part-9`` in ``relayout-top-8``
     - +20.2
     - 0
     - +14.4 (between registers, FF)
     - n/a
     - n/a
     - n/a
   * - ``signoff-part-11``
     - ``41093a3``
     - ``harq_part``
     - whole sign-off of ``relayout-part-9``: PASS
     - +38.3 (sign-off)
     - 0
     - +15.3
     - n/a
     - 0 (sign-off, 36 of 133 windows)
     - 7,170.8 um2 of cells placed, 75.9%
   * - ``signoff-top-10``
     - ``41093a3``
     - ``harq_top``
     - whole sign-off of ``relayout-top-8``: OPEN on the mutant draw (25 of 30, a tool row)
     - +49.8 (sign-off)
     - 0
     - +14.1
     - n/a
     - 0 (sign-off, 323 of 1,612 windows)
     - 27,950 logic cells, 367,694 over both levels
   * - ``relayout-part-10``
     - ``f13a333``
     - ``harq_part``
     - GDS; stopped before the top when the walk order followed
     - +31.9 (stage report)
     - 0
     - +15.5
     - not read
     - 0 (router)
     - 44,331 cells synthesized
   * - ``relayout-part-11``
     - ``4cce1df``
     - ``harq_part``
     - GDS and views, placement density 0.68; the floorplan check failed
       (placed 75.0%)
     - +30.2 (stage report)
     - 0
     - +15.4
     - not read
     - 0 (router)
     - 44,902 cells synthesized, 75.0% placed
   * - ``relayout-top-9``
     - ``4cce1df``
     - ``harq_top``
     - GDS, on ``relayout-part-11``; not judged
     - +59.2 (stage report)
     - 0
     - +14.8
     - not read
     - 0 (router)
     - 29,437 cells and 7,710 registers synthesized
   * - ``relayout-part-12``
     - ``5550294``
     - ``harq_part``
     - GDS and views, placement density 0.71
     - +24.2 (stage report; +0.6 at global route)
     - 0
     - +15.5
     - 6,449 tracks over, none short of tracks
     - 0 (router)
     - 44,902 cells synthesized, 74.8% placed
   * - ``relayout-top-10``
     - ``5550294``
     - ``harq_top``
     - GDS, on ``relayout-part-12``
     - +36.4 (stage report; -8.2 at global route)
     - 0
     - +14.3
     - 340 tracks over, none short of tracks
     - 0 (router)
     - 29,437 cells and 7,710 registers synthesized, 97,474 um2 placed (64%)
   * - ``flat-9``
     - ``5550294``
     - both
     - flat timing of ``relayout-part-12`` in ``relayout-top-10``
     - +24.2
     - 0
     - +14.3 (between registers, FF)
     - n/a
     - n/a
     - n/a
   * - ``signoff-part-12``
     - ``1281b0c``
     - ``harq_part``
     - whole sign-off of ``relayout-part-12``: FAIL, the mutant check's
       netlist fails the expiry run with no mutant on
     - +33.1 (sign-off)
     - 0
     - +14.9
     - n/a
     - 0 (sign-off)
     - 44,902 cells synthesized
   * - ``relayout-part-13``
     - ``d79b992``
     - ``harq_part``
     - GDS and views, placement density 0.71
     - +21.9 (stage report; +4.8 at global route)
     - 0
     - +19.0
     - 4,044 tracks over, none short of tracks
     - 0 (router)
     - 43,147 cells synthesized, 73.5% placed
   * - ``relayout-top-11``
     - ``d79b992``
     - ``harq_top``
     - GDS, on ``relayout-part-13``
     - +69.2 (stage report; +36.2 at global route)
     - 0
     - +14.0
     - 44 tracks over, none short of tracks
     - 0 (router)
     - 29,437 cells and 7,710 registers synthesized, 97,503 um2 placed (64%)
   * - ``signoff-part-13``
     - ``7b32f73``
     - ``harq_part``
     - whole sign-off of ``relayout-part-13``: PASS
     - +29.4 (sign-off)
     - 0
     - +18.3
     - n/a
     - 0 (sign-off, 36 of 133 windows)
     - 7,357.9 um2 of cells placed
   * - ``flat-10``
     - ``d79b992``
     - both
     - flat timing of ``relayout-part-13`` in ``relayout-top-11``
     - +21.9
     - 0
     - +14.0 (between registers, FF)
     - n/a
     - n/a
     - n/a
   * - ``signoff-top-11``
     - ``7b32f73``
     - ``harq_top``
     - whole sign-off of ``relayout-top-11``: OPEN on the mutant draw (24 of 30, a tool row)
     - +79.6 (sign-off)
     - 0
     - +13.9
     - n/a
     - 0 (sign-off, 323 of 1,612 windows)
     - 29,413 logic cells, 374,037 over both levels
   * - ``rebuild-part-13``
     - ``d1f173e``
     - ``harq_part``
     - GDS and views, the RTL of ``relayout-part-13`` laid out again on
       this session's machine, as the reference for the next change
     - +21.9 (stage report)
     - 0
     - +19.0
     - 4,044 tracks over, none short of tracks
     - 0 (router)
     - 43,147 cells synthesized, 73.5% placed
   * - ``rebuild-top-11``
     - ``d1f173e``
     - ``harq_top``
     - GDS, on ``rebuild-part-13``
     - +69.2 (stage report)
     - 0
     - +14.0
     - 44 tracks over, none short of tracks
     - 0 (router)
     - 29,437 cells synthesized
   * - ``relayout-part-14``
     - ``e8d94d9``
     - ``harq_part``
     - GDS and views, first layout of the ready list's rotation; stopped
       before the top, since the job queue's write data missed the 60 ps
       memory path target (``ready_rotation.rst``)
     - +31.4 (stage report), job queue write data last
     - 0
     - +17.3
     - not kept
     - not kept
     - 44,290 cells and 6,943 flops synthesized
   * - ``relayout-part-15``
     - ``6d0c337``
     - ``harq_part``
     - GDS and views, the rotation's choice registered
     - +28.1 (stage report)
     - 0
     - +16.9
     - 1,445 tracks over, none short of tracks
     - 0 (router)
     - 44,063 cells and 6,952 flops synthesized, 74.4% placed
   * - ``relayout-top-12``
     - ``6d0c337``
     - ``harq_top``
     - GDS, on ``relayout-part-15``
     - +36.8 (stage report)
     - 0
     - +14.8
     - 67 tracks over, none short of tracks
     - 0 (router)
     - 29,437 cells synthesized, 97,460 um2 placed (64%)
   * - ``flat-11``
     - ``6d0c337``
     - both
     - flat timing of ``relayout-part-15`` in ``relayout-top-12``
     - +28.1
     - 0
     - +14.8 (between registers, FF)
     - n/a
     - n/a
     - n/a
   * - ``signoff-part-14``
     - ``1fda0c9``
     - ``harq_part``
     - whole sign-off of ``relayout-part-15``: PASS
     - +39.9 (sign-off)
     - 0
     - +16.5
     - n/a
     - 0 (sign-off, 36 of 133 windows)
     - 7,315.1 um2 of cells placed
   * - ``signoff-top-12``
     - ``1fda0c9``
     - ``harq_top``
     - whole sign-off of ``relayout-top-12``: OPEN on the mutant draw (25 of 30, a tool row)
     - +54.4 (sign-off)
     - 0
     - +14.2
     - n/a
     - 0 (sign-off, 323 of 1,612 windows)
     - 29,413 logic cells, 381,533 over both levels

Records
-------

- ``synthesis.rst``: the first synthesis of both levels and the flop count
  against the scan chains, which led to ``READY_DEPTH`` 8.
- ``placement.rst``: the top's miss against views written without a clock
  tree, the partition's tree, its buffered outputs and the planned latencies
  that brought the top within target.
- ``ready_depth.rst``: the choice of ``READY_DEPTH``.
- ``mutants.rst``: the mutant checks and their survivors.
- ``part_routing.rst``: the partition's routing, the memories moved onto the
  M4 tracks, and the input buffers that sign-off's electrical check asked
  for.
- ``gate_level.rst``: scan shift, gate-level BIST, four-state and latency
  runs on the netlists.
- ``flat_timing.rst``: timing of the assembled hierarchy at SS and FF.
- ``clock_trees.rst``: clock tree figures of both levels at each corner.
- ``top_layout.rst``: the top's clock tree, partition clock feeds, routing
  and the scan inputs that led to the partitions' 80 ps hold window.
- ``signoff.rst``: the whole sign-off runs of each level.
- ``top_closure.rst``: the causes and fixes of the top's sign-off misses
  (grid vias, slew on the test nets, crossings, shift hold, partition
  clock feeds) and the trial layouts that tested them.
- ``cell_growth.rst``: the cells that each level's layout added, by cause
  and stage.
- ``eco_new_data.rst``: the ECO that flushes every CBG of a grant of new
  data, its layout change, sign-off and scripts.
- ``eco_late_grant.rst``: the ECO that sends the feedback of a grant past
  its cut-off at once, its bench cases, the three layouts and sign-off.
- ``eco_late_feedback.rst``: the ECO that bounds every grant's feedback,
  its review, models and bench, and its five layout attempts, none closed.
- ``relayout.rst``: both levels laid out anew from the RTL with the three
  ECOs folded in and the six design faults mended, the scan budget that
  shaped the mends, and the sign-off of the result.
- ``handoff_views.rst``: the check of the timing views against the final
  netlists.
- ``buffer_state.rst``: every job resolved once and the buffer state kept
  per code block, the trial layouts that the partition's area and scan
  budget shaped, and their sign-off.
- ``held_order.rst``: held buffers kept above a smaller code-block count,
  equal cut-offs ordered by charge and the walk of CBGs that may hold a
  buffer first, the mutant check's netlist that lost a held flag, and the
  layouts and sign-off of the result.
- ``ready_rotation.rst``: a held job kept out of a full ready list, the
  rotation through the job queue that lets it in, the first layout's memory
  path miss and the registered choice that met it.

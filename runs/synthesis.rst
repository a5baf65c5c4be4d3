Synthesis
=========

Both levels are synthesized at the slow corner (SS, 0.63 V, 100 C) from the
RTL defaults (``READY_DEPTH`` 16), with registers kept under their names and
polarity, every flop a cell with a scan twin, and clock gates where they
pay. The partitions are black boxes in the top's netlist. Slack is the
synthesis estimate of the placed layout with an ideal clock, so it is no
more than a guide, and hold is not timed at this stage.

First synthesis
---------------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - cell area (um2)
     - SLVT cells
     - estimated slack
   * - ``harq_part``
     - 36,431
     - 7,882
     - 925
     - 5,438
     - 6.4%
     - +10 ps
   * - ``harq_top``
     - 28,080
     - 7,382
     - 376
     - 4,184
     - 3.6%
     - +2 ps

Cells count the standard cells alone, clock gates included. The partition
is 1.4 times the plan's estimate of 26,000 cells and the top 1.7 times its
17,000, both under the ceilings of twice the estimate. The SLVT share stays
far under the specification's 25% at both levels.

Partition flops
---------------

The first partition netlist held 7,882 flops, more than the 7,000 that its
seven scan chains of at most 1,000 flops can take. The open-CBG table held
3,566 of them, the ready list 1,424 and the grant table 1,104. The RTL of
those units was then revised, and the next netlists fit seven chains.

.. list-table::
   :header-rows: 1

   * - unit
     - flops, first netlist
     - flops, latest netlist
   * - ``cbg_track``
     - 3,566
     - 3,039
   * - ``ready_list``
     - 1,424
     - 1,423
   * - ``grant_tab``
     - 1,104
     - 848
   * - ``fb_build``
     - 570
     - 547
   * - rest of the partition
     - 1,218
     - 1,126
   * - ``harq_part``
     - 7,882
     - 6,983

Latest netlists
---------------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - cell area (um2)
     - SLVT cells
     - estimated slack
   * - ``harq_part``
     - 35,939
     - 6,983
     - 958
     - 5,202
     - 4.4%
     - +2 ps
   * - ``harq_top``
     - 27,870
     - 7,686
     - 379
     - 4,176
     - 3.2%
     - +5 ps

The partition's outline is sized from the latest netlist: 5,202 um2 of
cells and 1,287 um2 of memories at 54% give a core of 64.368 x 186.84 um
and a die of 64.368 x 189.00 um. Its 6,983 flops fill seven chains of 997
and 998, so 17 more flops would break the chain limit. The top's 7,686
flops fit its eight chains.

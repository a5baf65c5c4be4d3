Ready-list depth
================

The plan sets ``READY_DEPTH`` at 16 entries and allows 8 to 24 once the first
synthesis gives the area, so that the partition comes nearest its estimate
of 26,000 cells.

The first synthesis (``part-synth-1``) gave 36,431 partition cells and 7,882
flops at depth 16. The ready list alone synthesized to 3,262 cells at depth
8, 6,913 at 16 and 11,467 at 24, with 703, 1,423 and 2,271 flops. Every
depth in the allowed range leaves the partition above the estimate, and
depth 8 comes nearest.

.. list-table::
   :header-rows: 1

   * - run
     - ``READY_DEPTH``
     - partition cells
     - partition flops
     - placed setup WNS
   * - ``part-place-1``
     - 16
     - 35,939
     - 6,983
     - +67.3 ps
   * - ``part-place-2``
     - 8
     - 32,788
     - 6,263
     - +98.8 ps

Depth 8 also leaves room on the seven partition scan chains: at depth 16 the
6,983 flops left 17 spare places in seven chains of 1,000, and at depth 8 the
longest chain holds 895 flops. The ready list keeps up to five entries sent
to the top's head buffer, so three unsent entries and the 64-word job queue
behind them feed the partition's offer. The workload run still measures 1.0
job a cycle at depth 8.

The partition remains about 28% above its 26,000-cell estimate and under
the ceiling of 52,000. Most of the excess is the open-CBG table (32 entries
of 32 code blocks, merged from four result lanes a cycle), which the
specification's throughput needs.

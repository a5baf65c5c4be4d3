Partition port budgets
======================

Every port of ``harq_part`` meets a register on both sides of the boundary:
a register in the top's strip and a port register inside the partition. The
cycle of ``clk`` (1250 ps) is therefore shared between two short paths, one
in each level, and the budget of each port is set in the partition's
constraints as an input or output delay.

Budgets count from the mean clock arrival at the partition's registers, as
the sign-off timing requires. The top clocks its boundary registers and
feeds the partition's ``clk`` pin from the same tree, and the partition
builds its own tree below that pin. The partition's registers therefore run
behind the top's by an offset, the partition's own insertion delay less the
early feed of its pin, and that offset is carried in the budgets rather than
balanced away.

Clock offset
------------

A trial clock tree on the placed partition (6,979 registers, 955 clock
gates, M5 clock wires) gave a mean register latency of 376 ps at the slow
corner, against under 400 ps for the top's own registers. The budgets take
an offset of 150 ps, so the top must feed each partition's ``clk`` pin about
225 ps ahead of its own boundary registers. Flat timing across both levels
checks the offset.

Budgets
-------

Each side gets half the cycle, and the offset moves the boundary: an input
arrives 150 ps later in the partition's time than in the top's, and an
output leaves 150 ps later.

.. list-table::
   :header-rows: 1

   * - mode
     - clock period
     - input delay, max
     - input delay, min
     - output delay, max
     - output delay, min
   * - ``func``, ``mbist``
     - 1250 ps
     - 475 ps (38%)
     - -150 ps
     - 775 ps (62%)
     - 0 ps
   * - ``shift``
     - 10 ns
     - 4850 ps
     - -150 ps
     - 5150 ps
     - 0 ps

The top drives an input from a register clocked 150 ps before the
partition's, so new data can reach the pin before the partition's edge has
passed. The partition holds each input for that time itself, next to its
port registers, where the delay is local and the strip stays free. An
output changes only after the partition's edge, which comes after the
top's, so it needs no hold margin.

The same budgets hold for every interface: clock, reset and time (``rst``,
``now``), the grant queue, the job hand-over, the result lanes, feedback,
register access, memory BIST and status, and test. Ports are driven by a
``BUFx2_ASAP7_75t_R`` and loaded with 10 fF in the partition's own timing.
The partition's timing views are written without the driver, because a
driver on the clock port would be counted into every arc of the view.

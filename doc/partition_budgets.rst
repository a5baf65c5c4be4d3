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

The partition's tree is built after detailed placement from
``BUFx12f_ASAP7_75t_L`` cells, with its wires on M5 and a skew bound of
40 ps. The memories' clock pins hang on the register tree, each behind a
buffer of its own. The offset of 150 ps is kept in the budgets, and the
early feed of the partition's ``clk`` pin follows from the measured
insertion delay.

.. list-table::
   :header-rows: 1

   * - quantity
     - slow corner
     - derivation
   * - partition insertion delay
     - 219 ps
     - mean register latency of the built tree (132 ps at the fast corner)
   * - clock offset
     - 150 ps
     - carried in the budgets below
   * - early feed of the partition pin
     - 69 ps
     - insertion delay less the offset
   * - top register insertion, planned
     - 300 ps
     - under the plan's 400 ps, about 80 ps of trunk to the die's west and
       east edges above a local tree like the partition's
   * - latency of the partition pin
     - 231 ps
     - top register insertion less the early feed
   * - latency of the partition's registers
     - 450 ps
     - pin latency plus the insertion delay, 150 ps after the top's

Until the top's tree is built, the top is placed and timed with an ideal
clock that carries these latencies: 300 ps on ``clk`` and ``reg_clk`` and
450 ps on each partition's ``clk`` pin. The timer reads a latency on a
block's clock pin as that of the block's registers and takes the
insertion delay of the timing view off it, so the pin itself is timed at
231 ps. The register port clock gets the same latency because the tester
drives both clocks in step during scan shift, where the paths between them
are timed. These figures apply to the slow corner only. Flat timing across
both levels checks the offset once the top's tree is built.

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
     - -80 ps
     - 775 ps (62%)
     - 0 ps
   * - ``shift``
     - 10 ns
     - 4850 ps
     - -80 ps
     - 5150 ps
     - 0 ps

The top drives an input from a register clocked before the partition's,
so new data can reach the pin before the partition's edge has passed. The
partition holds each input itself, next to its port registers, where the
delay is local and the strip stays free. The hold window is set by the fast
corner, where the offset is smallest in time but the hold check is
hardest: flat timing of the routed levels (run ``flat-2``) measured an
offset of 72 to 95 ps at FF, and the top's quickest launch into a partition
pin, the scan input's port buffer, takes about 15 ps there. A window of
80 ps covers it. The delay cells that hold an input for 80 ps at FF hold it
for about three times as long at SS, more than the 150 ps offset there.
The first layouts held every input for the full 150 ps at FF as well,
which took about 600 ps of delay cells per input at SS and left the scan
inputs, whose top budget is half the cycle, 22 ps short at the top
(run ``top-route-4``). Flat timing checks the window at both corners. An
output changes only after the partition's edge, which comes after the
top's, so it needs no hold margin.

The same budgets hold for every interface: clock, reset and time (``rst``,
``now``), the grant queue, the job hand-over, the result lanes, feedback,
register access, memory BIST and status, and test. Ports are driven by a
``BUFx2_ASAP7_75t_R`` and loaded with 10 fF in the partition's own timing.
Every output is driven at its pin by a ``BUFx4f_ASAP7_75t_R``, which
drives the top's long wires along the strip. The partition's timing views
are written from the built tree at the slow, typical and fast corners, one
corner per session, and without the driver, because a driver on the clock
port would be counted into every arc of the view.

Budgets by port
---------------

The tables below are written by ``scripts/port_budgets.py`` from the modes of
the partition's sign-off configuration (``make port-budgets``). The script
reads each mode's SDC files in plain Tcl, records every clock, port delay and
case analysis that they set, and applies them to the ports of the
synthesized netlist. It stops without a table when a port has neither a
delay nor a clock nor a constant in some mode, or when the SDC uses a
command that it does not know. A delay is the time that the top takes
outside the partition, counted from the mean clock arrival at the
partition's registers. The partition keeps the rest of the period, less
the uncertainty: 740 ps for an input and 440 ps for an output in ``func``
and ``mbist``.

.. include:: generated/budgets_harq_part.rst

The last table gives the bounds of the sign-off configuration, which the
sign-off's constraint check holds the SDC to.

What the budgets assume
-----------------------

The budgets assume that the partition's registers run ``clock_offset`` (150
ps) behind the top's boundary registers at the slow corner, and that the
top's data change no sooner than ``hold_window`` (80 ps) before the
partition's clock edge at the fast corner. The run that holds them is
``flat-7``, flat timing of the layouts of ``fc3b70f`` (``relayout-part-4``
in all eight places of ``relayout-top-4``), with the copies' offsets taken
from the clock tree record of the same build:

.. list-table::
   :header-rows: 1

   * - quantity
     - assumed
     - ``flat-7``, SS
     - ``flat-7``, FF
   * - partition registers behind the top's (mean, per copy)
     - 150 ps
     - 133.0 to 146.8 ps
     - 73.7 to 88.5 ps
   * - setup slack, top into partition
     - at least 0
     - +190.0 ps
     - not timed
   * - setup slack, partition into top
     - at least 0
     - +75.3 ps
     - not timed
   * - hold slack, top into partition
     - at least 0
     - +158.7 ps
     - +54.2 ps
   * - hold slack, partition into top
     - at least 0
     - +217.3 ps
     - +102.4 ps

The copies run 3 to 17 ps earlier than the 150 ps that the budgets
assume, because the feeds aim at 150 ps with the partition's insertion
delay read from its view at the pin's slew, while these offsets come from
the flat register means (see the top closure record).

Flat timing judges these groups on every path that crosses a partition pin
between registers, in ``func`` only, because the top's ``mbist``
constraints are those of ``func`` and ``shift`` is not timed flat. The
partition's memories have a typical view only, so paths through them are
estimates.

Placement and partition clock tree
==================================

These runs took the partition through its clock tree and rebuilt the top's
placement against the partition views written from that tree. Every figure
is from the placed database with estimated wires, at the slow corner
(SS, 0.63 V, 100 C) unless the fast corner (FF) is named. The memories have
a typical view only, so every figure on a memory path is an estimate.

Starting point
--------------

The partition met setup by 98.8 ps with an ideal clock, but the top missed
by 122.6 ps (TNS -28.0 ns). The worst top paths started at the partitions'
``job_data`` outputs and ended in the head-buffer insertion of
``u_job_arb``::

    0.0    0.0 ^ u_part2/clk (harq_part)
  647.3  647.3 v u_part2/job_data[48] (harq_part)        slew 366.0
   ...
         1305.8   data arrival time
         -122.6   slack (VIOLATED)

Inside the partition the same output is a port register and an
``INVx1_ASAP7_75t_R``, 289 ps at 10 fF. The views were written from the
unclocked placement, and the top clocked every register, the partitions'
included, at zero latency.

Partition clock tree
--------------------

The first tree (``BUFx12f_ASAP7_75t_L``, M5 wire values, 40 ps skew bound)
put the registers at 218 to 241 ps. The memories, hung on the nearest leaf
net, were clocked at 386 ps because their 25 fF clock pins and the wire to
them loaded that net to 344 ps of slew. Hold into ``u_mem_result`` then
missed by 223 ps, and hold repair at FF added 5,704 buffers (7.6% of area)
and still left -57.7 ps.

Each memory now gets its own ``BUFx12f`` in front of its clock pins, fed
from the net that feeds the nearest leaf buffer, and hold repair may use the
delay cells ``HB1xp67`` to ``HB4xp67``. The inputs must hold for the 150 ps
offset at every corner, and the first run had put up to 14 ``BUFx2`` cells
in a row on one input for it.
The memories now arrive at 274 ps, about 40 ps after the mean register, and
hold took 3,107 buffers.

Partition views
---------------

The views from the built tree still had a second clock arc on three
outputs, those whose port inverter stood right at the pin with under
0.5 fF of wire: ``job_data[48]`` gave 580 ps against 311 ps in the other
arc and 350 ps by the timer, and ``cfg_rdata[3]`` and ``cfg_rdata[27]``
were alike. On every other output the two arcs differ by the early and
late derates alone (about 25 ps). A ``BUFx4f_ASAP7_75t_R`` on every output
pin removed the fault, and it also gives the top a drive for the 300 um
runs along the strip that the port inverter did not have.

With the buffers the placement moved, and hold at FF missed by 133 ps on
``rst`` paths such as ``rst`` to ``u_part_regs.expired[9]``. The reset
input fans out unregistered to every unit, so its hold padding sits on
shared nets, and the repair took it back where it cost setup elsewhere.
Hold repair may now take setup slack, and setup is repaired once more
after it.

.. list-table::
   :header-rows: 1

   * - partition run
     - setup WNS
     - hold SS
     - hold FF
     - hold buffers
   * - ideal clock, ``8_detail_place``
     - +98.8 ps
     - -156.5 ps
     - not timed
     - 0
   * - first tree, memories on a leaf
     - -2.1 ps
     - not timed
     - -57.7 ps
     - 5,704
   * - memory buffers, delay cells
     - +2.8 ps
     - +25.0 ps
     - +9.6 ps
     - 3,107
   * - output buffers
     - -0.1 ps
     - -110.6 ps
     - -133.4 ps
     - 2,970
   * - setup repaired after hold
     - +3.9 ps
     - +27.4 ps
     - +5.5 ps
     - 3,247

The last run is the current ``9_cts``. The mean register latency is
218.5 ps at SS and 132.0 ps at FF, the tree's own skew is 31.2 ps (72 ps
between registers with the derates), and ``func`` and ``mbist`` both give
+3.9 ps of setup slack with no failing endpoint, ``shift`` +4,145 ps. The
worst memory path keeps 80.9 ps (into ``u_mem_desc`` address). The cells
fill 64% of the core, and the router's estimate finds the placement
routable, with its tightest spot at 113%.

Top against the new views
-------------------------

With the views from the tree, the top's ideal clock put the partitions'
registers 219 ps late. The top's placement constraints therefore carry the
latencies that the clock plan gives (derived in the partition port
budgets): 300 ps at the top's registers and a partition pin fed at 231 ps.
The first try set 231 ps on the partition pins and found the partitions
timed at 51 ps on capture and -13 ps on launch, because the timer takes the
view's own tree delay off a latency set on a block's clock pin. The pins now
get the registers' latency of 450 ps.

Then ``shift`` missed hold by 278 ps on paths from ``reg_clk`` to ``clk``
registers, such as ``reg_rst_n`` into ``u_rst_ctl.u_reg_core_sync.meta``,
because only ``clk`` carried the planned latency. In shift both clocks come
from the tester in step and the paths between them are timed, so
``reg_clk`` gets the same 300 ps.

.. list-table::
   :header-rows: 1

   * - top run
     - ``func`` WNS
     - ``func`` TNS
     - ``shift`` WNS
     - hold (SS, any mode)
   * - old views, zero latency
     - -122.6 ps
     - -28,027 ps
     - +3,647.5 ps
     - +20.0 ps
   * - new views, pins at 231 ps
     - -149.2 ps
     - -7,046 ps
     - not read
     - not read
   * - pins at 450 ps
     - +63.2 ps
     - 0
     - +3,641.4 ps
     - -277.6 ps (``shift``)
   * - ``reg_clk`` at 300 ps too
     - +57.4 ps
     - 0
     - +3,603.8 ps
     - +20.0 ps

``mbist`` reads the same as ``func`` in every run. The worst top paths are
now the partitions' ``scan_in`` pins in ``func`` (+57.4 ps), because the
views are written with ``scan_en`` free and keep the scan input's hold
padding as a setup arc. The worst functional paths are ``job_data`` into
``u_job_arb`` (+81.5 ps) and ``grant_data`` into ``u_part7`` (+99.2 ps).
The router's estimate finds the top routable, with 1% of the die over
100% and its tightest spot at 115%.

Unchecked
---------

Nothing here is routed or extracted, and sign-off has not been run on
either level. The top is timed at SS only and with an ideal clock, so its
hold figures mean little until its tree is built. The latencies of the
top's placement constraints are slow-corner values. Hold at FF in the
partition keeps 5.5 ps against the 10 ps margin that repair aimed for.

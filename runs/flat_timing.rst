Flat timing across both levels
==============================

The assembled hierarchy is timed as one design: the top's netlist is linked
with eight copies of the partition's netlist, the top's parasitics are read
for the top and the partition's for each copy under its instance name
(``u_part0`` to ``u_part7``). The top's functional constraints are read with
the clocks propagated through both trees and the 5% derates that they set
(10% on the memories). The slow corner (SS) is timed for setup and hold and
the fast corner (FF) for hold, each in a session of its own. ``make
flat-timing`` runs both and judges them, and ``make clock-report`` writes
the clock figures of the same sessions under ``build/``, from which ``make
records`` copies them into the clock tree record.

Paths are sorted into groups: every path (``all``), paths that start at a
register (``internal``), those of them that cross a partition pin
(``top_to_partition`` and ``partition_to_top``), paths from the top's
inputs (``from_ports``) and paths to its outputs (``to_ports``). The groups
that start at a register leave out the paths that end at a top port, which
``to_ports`` takes. Every group is judged: it must have a path and a slack
of at least zero, and every loaded net must carry parasitics.

The top's port budgets count from the register nearest the mean clock
arrival at the top's own registers, as in the top's sign-off, where the
partitions are blocks. The constraints call the sign-off helper that picks
that register, and flat it would count the 50,112 partition registers too,
which run about 150 ps behind the top's (``flat-2`` took a partition
register at 418 ps against a top mean of 295 ps at SS). The session
therefore keeps the partition copies out of the helper's register list, and
the report names the register chosen for ``clk`` and ``reg_clk`` at each
corner. The check fails if that register lies inside a partition or if the
helper never asked for the list. In ``flat-4`` the latency of the register
chosen lies within 0.2 ps of the mean of the top's own registers (7,594 on
``clk`` and 92 on ``reg_clk``) at both corners.

Runs
----

``flat-1`` took the partition's routed database and the top's clock tree
stage, whose wires were estimated from the placement, so 1,465 loaded nets
of the top had no parasitics. ``flat-2`` and ``flat-3`` took both routed
databases, judged only the groups that start at a register and left the
port paths to the top's sign-off, because the reference then counted the
partition registers. ``flat-4`` judges every group with the reference on
the top's own registers. It took ``final.v`` and ``final.spef`` of both
levels, after the ECO stage: the partition of ``part-route-6``, built again
from the working tree after ``b9e2e1c`` with the same figures, and the top
of ``top-route-7``, laid out from that tree on the partition's views (both
described in the cell growth record). Each corner took under two minutes on
four threads. The memories have a typical view only, so every
figure on a memory path is an estimate.

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - paths
     - ``flat-2`` SS setup
     - ``flat-4`` SS setup
     - ``flat-4`` SS hold
     - ``flat-2`` FF hold
     - ``flat-4`` FF hold
   * - between registers
     - 11.4
     - 22.3
     - 27.0
     - 10.1
     - 9.9
   * - top to partition
     - 35.4
     - 105.2
     - 191.6
     - 124.3
     - 75.0
   * - partition to top
     - 11.9
     - 39.3
     - 276.1
     - 121.9
     - 131.7
   * - from the top's inputs
     - -155.3 (not judged)
     - 88.4
     - 43.2
     - 14.0
     - 5.0
   * - to the top's outputs
     - 205.8
     - 43.5
     - 89.0
     - -44.8 (not judged)
     - 32.2

``flat-4`` passes. The reference registers were:

.. list-table:: Reference of the top's port budgets in ``flat-4``
   :header-rows: 1

   * - corner
     - clock
     - register
     - latency (ps)
   * - SS
     - ``clk``
     - ``u_fb_merge.head[357]``
     - 246.6
   * - SS
     - ``reg_clk``
     - ``u_reg_if.access_wdata[2]``
     - 265.9
   * - FF
     - ``clk``
     - ``u_job_arb.slot[1225]``
     - 171.9
   * - FF
     - ``reg_clk``
     - ``u_reg_if.reg_rdata[21]``
     - 174.1

Before ``flat-4`` the same check ran on the top's layout ``top-route-5``
with the newer partition in its eight places. That top was laid out on the
views of ``part-route-5``, and one path from the partition's ready list
into the head buffer missed by 1.2 ps at SS::

   miss: SS setup partition_to_top: slack -1.2 ps under 0.0
   path setup partition_to_top -1.2 u_part2/u_ready_list.job_data[53]$_SDFFE_PP0P_/QN u_job_arb.head_deadline[33]$_DFF_P_/D

Its port groups passed (+50.4 ps setup from the inputs, +4.0 ps to the
outputs). The two levels are timed flat only as they were built together.

Worst paths of ``flat-4``
-------------------------

.. list-table:: Across the partition pins
   :header-rows: 1

   * - group
     - check
     - slack (ps)
     - from
     - to
   * - ``top_to_partition``
     - setup SS
     - 105.2
     - ``u_grant_route.part_grant_data[40]``
     - ``u_part7/u_grant_q.in_grant[40]``
   * - ``top_to_partition``
     - hold SS
     - 191.6
     - ``u_grant_route.part_grant_data[11]``
     - ``u_part0/u_grant_q.in_grant[11]``
   * - ``top_to_partition``
     - hold FF
     - 75.0
     - ``u_grant_route.part_grant_data[11]``
     - ``u_part0/u_grant_q.in_grant[11]``
   * - ``partition_to_top``
     - setup SS
     - 39.3
     - ``u_part4/u_ready_list.job_data[48]``
     - ``u_job_arb.slot[1931]``
   * - ``partition_to_top``
     - hold SS
     - 276.1
     - ``u_part4/u_ready_list.job_data[42]``
     - ``u_job_arb.slot[1885]``
   * - ``partition_to_top``
     - hold FF
     - 131.7
     - ``u_part4/u_ready_list.job_data[42]``
     - ``u_job_arb.slot[1885]``

.. list-table:: At the top's ports
   :header-rows: 1

   * - group
     - check
     - slack (ps)
     - from
     - to
   * - ``from_ports``
     - setup SS
     - 88.4
     - ``scan_in[31]``
     - ``u_part4/u_grant_tab.slot[592]`` (scan input)
   * - ``from_ports``
     - hold SS
     - 43.2
     - ``reg_addr[1]``
     - ``u_reg_if.access_addr[1]``
   * - ``from_ports``
     - hold FF
     - 5.0
     - ``res1_data[0]``
     - ``u_res_route.edge_carrier[3]``
   * - ``to_ports``
     - setup SS
     - 43.5
     - ``u_part3/u_grant_q.in_grant[55]`` (last flop of a chain)
     - ``scan_out[21]``
   * - ``to_ports``
     - hold SS
     - 89.0
     - ``u_job_disp.job_data[56]``
     - ``job0_data[56]``
   * - ``to_ports``
     - hold FF
     - 32.2
     - ``u_job_disp.job_data[56]``
     - ``job0_data[56]``

The worst path between registers stays inside a partition: the feedback
builder's CBG order into its bitmap word in ``u_part7``, +22.3 ps at SS.
The tightest port path is the hold of the result lane at FF, which passes
two repeaters after the port and meets the 8 ps uncertainty by 5.0 ps::

   158.6  158.6   clock network delay (propagated)
     0.0  158.6 v input external delay
     2.0  160.6 v res1_data[0] (in)
    19.2  179.8 v rebuffer191/Y (BUFx4_ASAP7_75t_R)
    22.5  202.4 v rebuffer189/Y (BUFx2_ASAP7_75t_R)
     1.6  204.0 v u_res_route.edge_carrier[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   189.8  189.8   clock network delay (propagated)
     8.0  197.8   clock uncertainty
     1.1  198.9   library hold time
           5.0   slack (MET)

The scan input that missed by 155 ps in ``flat-2`` now keeps 88.4 ps: the
reference moved from the partition register at 418 ps to the top's mean,
and the partition's input padding was cut to the 80 ps hold window. That
path reaches only the scan input of the first flop of a chain, which
``scan_en`` holds off in ``func``, but it is timed in that mode.

Memory paths and threshold mix
------------------------------

The routed partition was held to the 60 ps setup limit on every path into
and out of its memories (``make macro-slack``), in the functional mode at
SS with the BIST collars in the netlist. The copies share one netlist and
one set of parasitics, so the partition alone stands for all eight. The
write mask of the job queue is tied, so it has no path.

.. list-table:: Worst setup slack at the memories (ps), run ``flat-2``
   :header-rows: 1

   * - memory
     - into
     - out of
   * - ``u_mem_desc.u_ram``
     - 95.2 (``addr_in``)
     - 204.4
   * - ``u_mem_result.u_ram``
     - 115.5 (``addr_in``)
     - 598.2
   * - ``u_mem_jobq.u_regfile``
     - 400.1 (``ren_in``)
     - 546.5

The threshold mix counts the logic, register, buffer and clock cells of
each level's DEF, without taps, fill, decap, memories or partitions
(``make vt-mix``). In ``flat-2`` the partition has 3.0% SLVT of 40,141 cells
and the top 22.4% of 64,456 cells, against the limit of 25%.

Not checked
-----------

The mode ``mbist`` is not timed flat, because the top's constraints for it
are those of ``func``. ``flat-4`` did not rerun the memory path check or
the threshold mix, and its clock figures were not written into the clock
tree record, which still holds those of ``flat-3``. No run has timed the
memories by anything but their typical view.

Run ``flat-5`` and the memory paths of the signed partition
----------------------------------------------------------

``make signoff`` from a clean checkout of ``5c92982`` timed the final
netlists and SPEF of ``part-route-8`` and ``top-route-11`` flat, beside the
top's sign-off. It passed in every group:

.. list-table::
   :header-rows: 1

   * - paths
     - SS setup
     - SS hold
     - FF hold
   * - between registers
     - +37.7
     - +26.8
     - +10.4
   * - top to partition
     - +154.2
     - +180.9
     - +67.4
   * - partition to top
     - +106.8
     - +206.8
     - +95.9
   * - from top inputs
     - +25.4
     - +45.6
     - +11.3
   * - to top outputs
     - +114.1
     - +89.3
     - +33.0

The port budgets count from ``u_fb_merge.head[215]`` at SS (282.9 ps) and
``u_job_arb.slot[976]`` at FF (188.6 ps), the registers nearest the mean of
the top's own. The memory path check on the same partition passed with at
least 118.8 ps of setup slack, into the descriptor bank's address from
``u_grant_q.in_grant[3]``, against the specification's 60 ps. The threshold
mix is 3.7% SLVT in the partition (1,477 of 39,540 cells) and 10.9% in the
top (4,663 of 42,793).

Run ``flat-8``
--------------

The final netlists and SPEF of ``relayout-part-9`` and ``relayout-top-8``
(built at ``b50b107``, RTL of the mend of repeated results and per code
block buffer state) were timed flat as part of ``make signoff``. Every
group passed:

.. list-table::
   :header-rows: 1

   * - paths
     - SS setup
     - SS hold
     - FF hold
   * - between registers
     - +20.2
     - +31.8
     - +14.4
   * - top to partition
     - +147.8
     - +180.1
     - +72.9
   * - partition to top
     - +34.3
     - +212.5
     - +100.0
   * - from top inputs
     - +124.2
     - +56.4
     - +18.8
   * - to top outputs
     - +87.5
     - +114.1
     - +46.4

The port budgets count from ``u_job_arb.head_charge[63]`` at SS (269.3 ps)
and ``u_job_arb.slot[220]`` at FF (185.3 ps). The memory path check on the
same partition passed with at least 142.9 ps of setup slack, into the
result bank's address from ``u_grant_q.in_grant[2]``, against the
specification's 60 ps. The threshold mix is 4.0% SLVT in the partition
(2,033 of 50,440 cells) and 15.3% in the top (6,563 of 42,957).

Run ``flat-10``
---------------

The final netlists and SPEF of ``relayout-part-13`` and ``relayout-top-11``
(built at ``d79b992``, RTL that keeps held buffers above a smaller count,
orders equal cut-offs by charge and walks CBGs that may hold a buffer
first) were timed flat beside the top's sign-off. Every group passed:

.. list-table::
   :header-rows: 1

   * - paths
     - SS setup
     - SS hold
     - FF hold
   * - between registers
     - +21.9
     - +28.4
     - +14.0
   * - top to partition
     - +179.2
     - +172.0
     - +63.0
   * - partition to top
     - +69.5
     - +228.3
     - +120.2
   * - from top inputs
     - +98.2
     - +52.3
     - +15.7
   * - to top outputs
     - +97.7
     - +95.2
     - +30.4

The head buffers' insertion now compares charges beside deadlines, and the
partition-to-top group, which ends there, kept +69.5 ps. The port budgets
count from ``u_job_arb.slot[2644]`` at SS (260.1 ps) and
``u_job_disp.skid_job[240]`` at FF (174.6 ps). The memory path check passed
with at least 111.9 ps of setup slack, into the result bank's address from
``u_grant_q.in_grant[2]``, against the specification's 60 ps. It was
+142.9 ps in ``flat-8``; the walk's choice of its first CBG now lies on
that path, which was not traced further. The
threshold mix is 2.1% SLVT in the partition (1,083 of 51,933 cells) and
15.9% in the top (7,225 of 45,477). ``flat-9``, on ``relayout-part-12``
and ``relayout-top-10``, had given +24.2 ps, +37.0 ps across the partition
pins and +14.3 ps of hold.

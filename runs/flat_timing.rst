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
the clock figures of the same sessions into the clock tree record.

Paths are sorted into groups. Those that start at a register and end at a
register, a memory or a clock gate are judged, as a whole (``internal``) and
where they cross a partition pin (``top_to_partition`` and
``partition_to_top``). Every judged group must have a path and a slack of at
least zero, and every loaded net must carry parasitics. Paths from the
top's inputs and to its outputs are reported but left to the top's own
sign-off. Read flat, the top's port budgets count from the register nearest
the mean arrival of all 57,700 registers, and seven in eight of them are
partition registers, which run about 150 ps behind the top's. The reference
therefore moves by that much against the top's own registers, which the
top's sign-off takes as its reference.

Runs
----

``flat-1`` took the partition's routed database and the top's clock tree
stage, whose wires were estimated from the placement, so 1,465 loaded nets
of the top had no parasitics and the check was run with
``TIMING_UNANNOTATED_MAX=20000``. It showed the moved reference (below) and
led to the grouping above. ``flat-2`` took both routed databases
(``final.v`` and ``final.spef`` of each level, built from the working tree
after ``dba9365``) and read parasitics for every loaded net. It passes. Each corner took under
a minute, with both run side by side on four threads each. The memories
have a typical view only, so every figure on a memory path is an estimate.

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - paths
     - ``flat-1`` SS setup
     - ``flat-2`` SS setup
     - ``flat-2`` SS hold
     - ``flat-1`` FF hold
     - ``flat-2`` FF hold
   * - between registers (judged)
     - 14.6
     - 11.4
     - 22.9
     - 4.4
     - 10.1
   * - top to partition (judged)
     - 14.6
     - 35.4
     - 310.9
     - 134.1
     - 124.3
   * - partition to top (judged)
     - 42.8
     - 11.9
     - 241.9
     - 132.4
     - 121.9
   * - from the top's inputs
     - -162.7
     - -155.3
     - 51.2
     - 14.4
     - 14.0
   * - to the top's outputs
     - 215.8
     - 205.8
     - -50.7
     - -49.2
     - -44.8

Paths across the partition pins
-------------------------------

In ``flat-2`` the worst path out of a partition is the ready-list head of
``u_part7`` into the head buffer of ``u_job_arb``, which starts 483 ps into
the cycle because the copy runs 153 ps behind the top::

   483.3  483.3   clock network delay (propagated)
   120.3  603.6 ^ u_part7/u_ready_list.job_data[45]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
    41.4  669.8 v u_part7/output3251/Y (BUFx2_ASAP7_75t_R)
    ...
           1455.8   data arrival time
   268.7 1518.7   clock network delay (propagated)
           11.9   slack (MET)

Into the partitions, every path passes the hold padding that the partition
puts at its inputs, up to six delay cells and 564 ps on the result lanes in
``flat-1``. The padding was sized for an offset of 150 ps at every corner.
In ``flat-2`` the copies run 134 to 153 ps behind the top's registers at SS
but only 72 to 95 ps at FF (see the clock tree record), so the fast corner
needs less than it got, and the inputs keep 124 ps of hold slack there.

Paths at the top's ports
------------------------

The failing port paths show the moved reference. In ``flat-2`` the top's
port budgets count from ``u_part1/u_part_regs.cfg_rdata[19]$_SDFF_PP0_`` at
418 ps, where the top's registers average 295 ps at SS, and at FF from a
register at 277 ps against 207 ps. The scan input of each partition chain
then misses setup, and the feedback, LLR and scan outputs miss hold::

   451.6  451.6   clock network delay (propagated)
   625.0 1076.6 v input external delay
     4.4 1081.0 v scan_in[31] (in)
    ...
   111.9 1673.3 v u_part4/hold4391/Y (HB4xp67_ASAP7_75t_R)
    ...
           1745.5   data arrival time
           -155.3   slack (VIOLATED)

   path hold to_ports -44.8 u_llr_pipe.out_data[3]$_DFF_P_/QN scan_out[63]
   path hold to_ports -42.1 u_fb_merge.out_word[22]$_DFFE_PP_/QN fb_data[22]

Counted from the top's own mean, the output holds gain 70 ps and pass. The
scan input gains about 120 ps and still misses by some 30 ps, because the
partition pads its inputs for the 150 ps offset, this one with 643 ps of
delay cells. That path reaches only the scan
input of the first flop of a chain, which ``scan_en`` holds off in
``func``, but it is timed in that mode. The top's own sign-off judges it.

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
are those of ``func``. The paths at the top's ports are judged only by the
top's sign-off. No run has timed the memories by anything but their
typical view.

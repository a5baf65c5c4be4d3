Cells added by the layout
=========================

The top's netlist grows from 27,943 synthesized cells to 49,012 in its final
netlist, and the partition's from 32,931 to 39,850 (runs ``top-route-7`` and
``part-route-6``, defined below). This record sorts the added cells by
cause and by the stage that added them, reads the largest class, and
proposes a change to the top's flow that takes out about a quarter of the
growth.

``make cell-growth`` writes the tables of both levels into
``build/cell_growth/`` (``scripts/cell_growth.py``), and ``make unit-cells``
the cells of each RTL unit. The script compares the synthesized netlist with
the netlist that each stage writes. A cell that synthesis did not write is
classed by the name that the step which made it gives (``hold``,
``clkbuf``, ``input`` and ``output``, ``load_slew``, ``rebuffer``) and, for
buffers and inverters of the repair steps, by its repeater tree: the signal
from its first driver that is no buffer or inverter to its loads, with the
places of the stage's DEF. A tree with more than 16 loads is a repair of
fanout or slew. A tree that reaches 60 um or more from driver to farthest
load is a long bus (at the top, the strip buses), and the rest are buffers
on short nets. A cell is judged by its tree in the last stage that holds
it. Fillers and taps are counted apart.

Runs
----

``top-route-7`` is the top laid out from the working tree after ``b9e2e1c``
on the views of the partition below, through the final stage (setup +32.8
ps and hold +9.9 ps in that stage's report). ``part-route-6`` was built
again from the same tree and gave the same final figures as before (+22.3
ps and +18.9 ps). The earlier run ``top-route-5`` held 50,775 cells. Its
databases have since been overwritten, and only a first count of its ECO
netlist by name was made: 18,037 cells named by the placement repair
(``rebuffer``), 2,796 hold cells, 1,263 port buffers, 598 named by the
repair of slew and length and 213 clock tree buffers.

The top
-------

.. list-table:: Cells of ``top-route-7`` added after synthesis, by class and stage
   :header-rows: 1

   * - class
     - ``5_global_place``
     - ``6_scan_stitch``
     - ``7_detail_place``
     - ``8_cts``
     - ``9_global_route``
     - ``10_eco``
     - cells
     - area (um2)
   * - repeaters on long buses
     - +14,283
     - 0
     - +336
     - -1,096
     - -405
     - 0
     - 13,118
     - 1,179.3
   * - repair of fanout or slew
     - +3,576
     - 0
     - -244
     - +167
     - -357
     - 0
     - 3,142
     - 293.2
   * - buffers on short nets
     - +3,458
     - 0
     - -692
     - -725
     - -85
     - 0
     - 1,956
     - 137.1
   * - hold cells
     - 0
     - 0
     - 0
     - +771
     - +605
     - +39
     - 1,415
     - 98.7
   * - clock buffers
     - 0
     - 0
     - 0
     - +223
     - 0
     - 0
     - 223
     - 58.0
   * - port buffers
     - 0
     - 0
     - +1,227
     - 0
     - 0
     - 0
     - 1,227
     - 91.7
   * - tie cells
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - scan (tie cells of the scan outputs taken out)
     - 0
     - -8
     - 0
     - 0
     - 0
     - 0
     - -8
     - -0.6
   * - synthesized cells removed
     - 0
     - 0
     - 0
     - 0
     - -4
     - 0
     - -4
     - -0.2
   * - all
     - +21,317
     - -8
     - +627
     - -660
     - -246
     - +39
     - 21,069
     - 1,857.1

The floorplan added 15,746 taps and the final stage 1,788,742 fillers. The
detailed route and the final stage added no logic cell. The scan swap
changes masters under the same names, so it adds none.

Repeaters on the strip buses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The largest class holds 13,118 cells, 62% of the growth, and global
placement put in 14,283 of them. Every west-east bus carries a repeater
every 30 to 60 um, whatever its slack:

.. list-table:: Largest long buses of ``top-route-7`` (medians over each bus's nets)
   :header-rows: 1

   * - bus
     - nets
     - repeaters
     - per net
     - span (um)
     - um per stage
   * - ``u_part*/job_data`` (ready-list heads to the pick)
     - 588
     - 2,682
     - 4.6
     - 195
     - 37
   * - ``u_llr_pipe.west_data`` (LLR, west to centre)
     - 272
     - 1,898
     - 7.0
     - 306
     - 38
   * - ``u_llr_pipe.centre_data`` (LLR, centre to east)
     - 272
     - 1,882
     - 6.9
     - 306
     - 38
   * - ``u_res_route.part_res_data`` (result lanes)
     - 84
     - 935
     - 11.1
     - 611
     - 60
   * - ``u_grant_route.part_grant_data``
     - 76
     - 885
     - 11.6
     - 541
     - 43
   * - ``u_part*/fb_data``
     - 272
     - 882
     - 3.2
     - 165
     - 37
   * - ``u_job_arb.disp_job``
     - 97
     - 817
     - 8.4
     - 363
     - 39
   * - ``u_reg_file.cfg_wdata``
     - 32
     - 423
     - 13.2
     - 346
     - 37

A stage is the wire between two repeaters in series. The LLR hop from the
centre station to the east one shows the pattern. Bit 3 crosses 305 um with
seven repeaters and the inverter that synthesis put in for the register's
polarity. After global routing its slews are 33 to 57 ps against the
kit's 320 ps limit, and the path keeps 654 ps of setup slack::

   cell                      x (um)   slew at input (ps)
   rebuffer30609 BUFx3        305.8   51.8
   rebuffer6193  BUFx3        340.5   45.9
   rebuffer27558 BUFx3        386.9   57.2
   rebuffer33914 BUFx3        433.7   51.7
   _43725_       INVxp33      464.1   33.2
   rebuffer13214 BUFx5        464.3   34.0
   rebuffer31276 BUFx3        523.7   44.6
   rebuffer31279 BUFx3        568.4   42.7
   out_data[3]   SDFHx1       612.7   44.5

Neither the slew limit nor timing asks for that many. The repair of the
layout tool also cures nets that switching neighbours may throw, and it
does so by cutting long nets and nets into blocks, which is every strip bus.
No limit of the sign-off asks for these cures. The top's flow turns them
off from global routing on (``tools/hooks/top_route_options.tcl``), where
they had added 14,660 buffers, but global placement, detailed placement and
the clock tree stage still run with them. The count then does not depend on
which stage buffers first: with global placement told to keep no repair,
the repair of detailed placement put in 13,222 buffers instead.

The cause was found by trials on the placement of that variant, each undone
before the next (repair of slew, capacitance, fanout and length, then setup
repair, on estimated wires):

.. list-table:: Buffers of one repair on the unbuffered placement
   :header-rows: 1

   * - setting
     - buffers of the repair
     - after setup repair
   * - as the flow runs
     - 13,222
     - 17,437
   * - the kit's extraction rules for estimates
     - 11,568
     - 16,603
   * - signal wires priced as M6
     - 9,703
     - not run
   * - tiny cells and ``BUFx2`` barred
     - 13,037
     - 17,095
   * - ``-max_wire_length`` of 60 to 500 um
     - 13,329
     - not run
   * - noise cures off
     - 5,446
     - 7,685

Proposed change
~~~~~~~~~~~~~~~

Turn the noise cures off before global placement, with the hook that
global routing already sources. The setting is kept in the database, so
detailed placement and the clock tree inherit it.

- ``tools/top.mk``: give the stage ``5_global_place`` the hook among its
  inputs and in its environment, as ``9_global_route`` has it::

     $(eval $(call top_stage,5_global_place,global_place,$(TOP_ROUTE_OPTIONS) $(TOP)/4_scan_swap.odb,$(UNPLACED_CHECKS),ROUTE_OPTIONS=$(TOP_ROUTE_OPTIONS)))

- ``flow/top/global_place.tcl``: source it right before
  ``global_placement``::

     source $::env(ROUTE_OPTIONS)

- ``tools/hooks/top_route_options.tcl``: its comment should say that the
  cures are off from global placement on, and why.

Both flows were run from the same copy of that working tree to the global
route stage, with the change made in a copy of the flow:

.. list-table:: The top to ``9_global_route``, before and after the change
   :header-rows: 1

   * - figure
     - as now
     - noise cures off from placement
   * - cells added after synthesis
     - 21,030
     - 15,561
   * - repeaters on long buses
     - 13,118
     - 8,590
   * - repair of fanout or slew
     - 3,142
     - 2,548
   * - buffers on short nets
     - 1,956
     - 392
   * - hold cells
     - 1,376
     - 2,704
   * - port buffers
     - 1,227
     - 1,396
   * - area of the added cells (um2)
     - 1,855
     - 1,281
   * - LLR hops, um per stage
     - 38
     - 61
   * - setup WNS and TNS at SS (ps, ns)
     - -262.1, -2.61
     - -252.1, -2.35
   * - hold at FF (ps)
     - +10.0
     - +10.1
   * - global route, total congestion of its report
     - 2,298
     - 34

Every setup miss of both runs is on ``scan_en`` and ``test_mode`` into the
partitions, which that tree's layout constraints time from the core clock;
both runs have the same 21 of them. The change takes out about 6,700
repeaters and adds 1,300 hold cells and 170 port buffers. The hold cells
stand on the port paths (``llr_in`` into the west station, the result
lanes, ``llr_out`` and the decoder ports), whose outside hold requirement
of zero the cures' buffers had met until then. Detailed
routing, the repair on the routed database, the final stage, the partition
and sign-off have not been run with the change.

Other classes
~~~~~~~~~~~~~

The repair of fanout or slew is led by ``scan_en`` (1,032 repeaters over
508 um to about 8,000 loads), the 16-bit tick
``u_time_base.now`` to all eight partitions (248), the head deadlines of the
pick (176) and the reset bypass select of ``u_rst_ctl`` (72). The hold cells
sit mostly before port registers and scan inputs: 281 on the 272 LLR bits
into the west station, 137 on the result lanes at the east edge, and 151 on
scan inputs within the head buffer. The port buffers stand on 417 inputs
and 810 outputs. The clock buffers are the tree (200), the ``reg_clk`` delay
chain (15) and the eight partition clock feeds.

The partition
-------------

.. list-table:: Cells of ``part-route-6`` added after synthesis, by class and stage
   :header-rows: 1

   * - class
     - ``6_global_place``
     - ``7_scan_stitch``
     - ``8_detail_place``
     - ``9_cts``
     - ``10_global_route``
     - ``12_eco``
     - cells
     - area (um2)
   * - hold cells
     - 0
     - 0
     - 0
     - +841
     - +1,859
     - +942
     - 3,642
     - 240.5
   * - repair of fanout or slew
     - +2,382
     - 0
     - 0
     - -210
     - +109
     - 0
     - 2,281
     - 220.8
   * - port buffers
     - 0
     - 0
     - +443
     - 0
     - 0
     - 0
     - 443
     - 29.0
   * - clock buffers
     - 0
     - 0
     - 0
     - +398
     - 0
     - 0
     - 398
     - 104.5
   * - buffers on short nets
     - +167
     - 0
     - +1
     - -37
     - +6
     - 0
     - 137
     - 7.3
   * - repeaters on long buses
     - +134
     - 0
     - +4
     - -16
     - +2
     - 0
     - 124
     - 8.7
   * - tie cells
     - 0
     - 0
     - +70
     - 0
     - 0
     - 0
     - 70
     - 3.1
   * - scan and synthesized cells removed
     - -69
     - -7
     - 0
     - -95
     - -5
     - 0
     - -176
     - -9.8
   * - all
     - +2,614
     - -7
     - +518
     - +881
     - +1,971
     - +942
     - 6,919
     - 604.1

The partition grows by 21%, half of it in hold cells. 1,532 of them delay
scan inputs between neighbouring flops of ``u_grant_tab``, ``u_cbg_track``,
``u_ready_list`` and ``u_grant_q``, and most of the rest hold the inputs
for the 80 ps window of the partition port budgets (294 on the grant queue's
input register, 282 on the result lanes, 92 on the register port data).
The fanout repair is led by ``scan_en`` (372), the clock gate enables and
``u_desc_rmw``'s work select. Its long nets are few (124 repeaters), so the
noise cures cost it little, and no change is proposed.

Not checked
-----------

The classes rest on the names that the steps give and on the two limits
above. Whether a repeater was needed is read from slews and slacks of
single paths, not for every net. The partition was not run with the cures
off. The unit tables of ``make unit-cells`` are in the specification.

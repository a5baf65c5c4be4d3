Top-level layout from clock tree to GDS
=======================================

These runs took ``harq_top`` from its detailed placement through the clock
tree, global and detailed routing, a repair on the routed database and the
final database with fillers, SPEF and GDS. The partitions are the views
written from the routed partition. Placement and global-route figures come
from the timer's wire estimates, the routed ones from extraction with the
kit's rules. Unless a session is named, slack is the worst over the
functional mode at the slow corner (SS) for setup and at the fast corner
(FF) for hold. The memories inside the partitions have a typical view only,
so the figures of paths through the partitions are estimates.

.. list-table:: Stages of run ``top-route-3``
   :header-rows: 1

   * - stage
     - timed on
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - ``8_cts``
     - placement estimates, one session a mode and corner
     - -10.3
     - -0.052
     - +3.7
     - n/a
     - n/a
     - 49,328
     - 98,046 (64%)
   * - ``9_global_route``
     - global-route estimates, functional and shift modes together
     - -2.4
     - -0.003
     - +10.1
     - no edge short of tracks
     - n/a
     - 50,847
     - 98,173 (64%)
   * - ``10_detail_route``
     - extraction in the repair session
     - +6.7
     - 0
     - +5.7
     - n/a
     - 0
     - 50,847
     - 98,173
   * - ``10_eco``
     - as above; the one round was undone for too little gain
     - +6.7
     - 0
     - +5.7
     - n/a
     - 0
     - 50,847
     - 98,173
   * - ``final``
     - the written SPEF, one session a mode and corner
     - -0.03
     - 0.000
     - +5.7
     - n/a
     - 0 (router)
     - 50,847 and 1,759,130 fillers
     - 98,173

Cells are the standard cells without the 15,692 taps and the eight
partitions, whose 90,834 um2 the area includes. Runs ``top-route-1`` and
``top-route-2`` took their tree from placements made with older partition
views. The stage stamps held only the top's own database, so a new view
reran the floorplan alone; every stage now has the views among its inputs,
and ``top-route-3`` was built from the floorplan on with one set of views.

.. list-table:: Final figures of each run
   :header-rows: 1

   * - run
     - change
     - WNS SS (ps)
     - hold FF (ps)
     - cells
   * - ``top-route-1``
     - first pass to GDS
     - -12.1
     - +9.6
     - 64,046
   * - ``top-route-2``
     - noise cures off on the global routes
     - -1.4
     - +7.9
     - 51,551
   * - ``top-route-3``
     - views in every stamp, stage reports on extracted wires, feeds
       set again on the routed database
     - -0.03
     - +5.7
     - 50,847
   * - ``top-route-4``
     - views of the partition with denser memory straps and 20 ps of hold
       margin on its global routes
     - -21.8
     - +7.1
     - n/r
   * - ``top-route-5``
     - views of the partition that holds its inputs for 80 ps
     - +65.0
     - +9.2
     - 50,775

Scan inputs
-----------

In ``top-route-4`` every worst setup path ran from a top ``scan_in`` port
into a partition's ``scan_in`` pin, 11 to 22 ps short at SS in ``func`` and
``mbist``::

  u_part3/scan_in[3] (harq_part)        924.17  945.95  -21.78 (VIOLATED)
  u_part4/scan_in[3] (harq_part)        925.33  947.07  -21.74 (VIOLATED)

The port's budget is half the cycle, and inside the partition each input
passed about 600 ps of delay cells at SS before its first register, sized
to hold it for 150 ps at FF. The partition now holds its inputs for 80 ps,
the offset measured at FF less the top's quickest launch (see the partition
port budgets). In ``top-route-5`` the worst setup is +65.0 ps and the worst
hold +9.2 ps, in every mode. ``top-route-5`` overflowed nowhere: 1,722 tracks
stand over the adjusted capacity on 1,704 gcell edges, all with free tracks,
and the tightest gcell is at 92%. The router ended with no violation.

Clock tree
----------

The tree builder's first tree of ``BUFx12f_ASAP7_75t_L`` put the top's
registers at 408 to 435 ps at SS, 12 to 15 buffers deep. Its branch points
follow the box of all sinks, so the branch for the centre climbed the
channel between ``u_part4`` and ``u_part5`` to y = 131 um and came back down
to the strip::

  clkbuf_4_2_0_clk   BUFx12f_ASAP7_75t_SL   383.5  117.7
  clkbuf_3_2_0_clk   BUFx12f_ASAP7_75t_SL   381.5  130.4
  clkbuf_2_1_0_clk   BUFx12f_ASAP7_75t_SL   379.1  131.8

.. list-table:: Tree of ``clk`` at the slow corner, wires estimated on M5
   :header-rows: 1

   * - buffer
     - clusters
     - depth
     - buffers
     - latency (ps)
   * - ``BUFx12f_ASAP7_75t_L``
     - tree builder's own
     - 12 to 15
     - 285
     - 408 to 435
   * - ``BUFx16f_ASAP7_75t_L``
     - tree builder's own
     - 13 to 15
     - 278
     - 411 to 434
   * - ``BUFx12f_ASAP7_75t_SL``
     - tree builder's own
     - 12 to 14
     - 272
     - 336 to 353
   * - ``BUFx12f_ASAP7_75t_L``
     - 64 sinks, 80 um
     - 10 to 11
     - 238
     - 347 to 378
   * - ``BUFx12f_ASAP7_75t_SL``
     - 64 sinks, 80 um
     - 8 to 10
     - 217
     - 283 to 308

The last row was kept. In ``top-route-3`` it has 231 buffers, 10 to 12
deep, and a mean register latency of 294 ps at SS and 195 ps at FF; after
routing, 285 and 188 ps.

Partition clock pins
--------------------

The first feeds took the tree net whose arrival, plus a guessed 20 ps of
buffer and 0.25 ps/um of wire, came nearest the aim. The offsets at SS
came out from 133 to 183 ps, because the taps lie 20 to 30 ps apart and
later feeds loaded taps that earlier ones shared. The feeds are now made
legal first and then tuned by the timer over the three nearest taps and
six buffers, twice over. In ``top-route-2`` the offsets were 144 to 152 ps
at SS at the clock tree stage, and the routed clock moved them to 137 to
162 ps. The repair stage on the routed database now measures them on
extracted wires and swaps the feed buffer of each partition that is off
by more than 5 ps. In ``top-route-3`` the offsets are 145 to 157 ps at the
tree and 145 to 162 ps routed (85 to 105 ps at FF). ``u_part1`` stays
12 ps late, because its feed is already the fastest buffer and the swap
does not change the tap.

Register port clock and shift hold
----------------------------------

Without a delay, the register port's tree reached its registers at about
80 ps, 230 ps before the core's, and every crossing between the clocks
missed hold in scan shift. A chain of delay cells (``HB4xp67``) that met the
core's mean at SS left ``reg_clk`` 45 ps early at FF, where scan shift
missed hold by 54.9 ps (TNS -1.56 ns)::

  u_rst_ctl.u_reg_core_sync.meta$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)  247.47  192.53  -54.94 (VIOLATED)
  u_reg_if.u_req_sync.meta$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)  247.96  195.52  -52.44 (VIOLATED)
  u_reg_file.addr[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)  232.56  188.01  -44.55 (VIOLATED)

The core tree is 0.70 times as fast at FF as at SS. Measured one at a time
at the root of ``reg_clk``, ``HB1xp67`` to ``HB4xp67`` gave 0.48 to 0.60 and
``BUFx12f_ASAP7_75t_SL`` 0.74. The chain is now of those buffers: 17 in ``top-route-2``, which left
``reg_clk`` 3 ps late at SS and 10 ps early at FF, and 16 in
``top-route-3``, 2 ps early at both corners. Scan shift then
still missed hold by 11.5 ps on seven crossings at FF. Loading shift as a
second mode at FF during the hold repairs cleared them. Hold in shift at FF
was +10.0 ps at the clock tree and +7.9 ps after routing in
``top-route-2``, and is +3.7 and +5.7 ps in ``top-route-3``.

Global route
------------

The first global route (``top-route-1``) ended with no gcell edge short of
tracks, but its repair added 14,660 buffers on 13,910 nets that run into or
over the partitions, to sharpen edges against switching neighbours, which
no limit asks for. With those cures switched off the repair added three:

.. list-table:: ``9_global_route`` after repair, global-route estimates
   :header-rows: 1

   * - run
     - buffers from repair_design
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - tracks over the adjusted capacity
     - cells
   * - ``top-route-1``
     - 14,660
     - -79.7
     - -5.591
     - -14.7
     - 3,999 on 3,776 edges
     - 64,046
   * - ``top-route-2``
     - 3
     - -40.7
     - -0.429
     - +10.2
     - 3,358 on 3,303 edges
     - 51,551

In ``top-route-3`` the global route ends with 851 tracks over the
adjusted capacity on 848 edges and none short of tracks; the tightest
place, in the strip near the centre, is at 94% of what detailed routing
can fill. Detailed routing takes about 25 s on eight threads and ends with
no violation.

Routed timing
-------------

.. list-table:: ``final`` of ``top-route-3`` from the written SPEF, one session a mode and corner (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``func``
     - -0.03
     - +25.1
     - +315.4
     - +5.7
   * - ``shift``
     - +3533.5
     - +25.1
     - +4142.8
     - +5.7
   * - ``mbist``
     - -0.03
     - +25.1
     - +315.4
     - +5.7

The one setup miss runs from a scan input port straight into a partition's
scan input::

                      317.7  317.7   clock network delay (propagated)
                      625.0  942.7 v input external delay
     1    9.9   20.4   21.4  968.4 v rebuffer1261/Y (BUFx6f_ASAP7_75t_SL)
                24.6    5.0  973.5 v u_part7/scan_in[1] (harq_part)
                      204.8 1454.8   clock network delay (propagated)
                     -446.4  973.4   library setup time

The port's 50% budget, the partition's 38% input budget and the 150 ps
offset fill the cycle, so these paths have nothing left for the top's
port buffer and wire. In ``top-route-2`` the same path into ``u_part1``,
fed 13 ps early after routing, missed by 1.4 ps, and sign-off's slack
check, run on that database, read it as 0.0 ps (violated) at SS, with
hold at +8.7 ps at FF. At the clock tree stage, on placement estimates,
the misses were larger: -38.3 ps in ``top-route-2`` and -10.3 ps in
``top-route-3``.

Routed stage reports
--------------------

The first stage reports of the routed database read +51.0 ps of setup
where the timer read -1.4 ps from the written SPEF and sign-off read
0.0 ps, and the partition offsets looked 8 to 30 ps larger than on the
SPEF. The extraction had been run without ``-for_timing``, which hands
nothing to the timer, so those reports did not time the extracted wires.
In such a session the mean register latency read 157 ps, against 297 ps
from the SPEF. The stage reports now extract
with ``-for_timing``, and the SPEF is written from a full extraction of its
own.

Sign-off and what was not checked
---------------------------------

Sign-off was run on ``top-route-2`` for the groups slack, clocks,
electrical, constrained, routing and placement. Placement passed. Slack
failed only setup in ``func`` and ``mbist`` at SS, by 0.04 ps on the scan
input path above; hold passed in every mode and corner. Electrical failed
on slew at SS::

  fail slew/func/SS: 8 pins over; worst rebuffer25205/A 0.3325 ns (at most 0.32), rebuffer779/Y 0.3284 ns (at most 0.32)

The flow's own report of ``top-route-3`` reads the worst slew at
241.5 ps against the 320 ps limit, but sign-off has not been run on it, so
the slew misses may stand. A slew margin in the repairs on the global and
the routed database is the next change. The groups clocks, constrained
and routing had not ended after 75 minutes and the run was stopped, so
they are unchecked. The GDS of ``top-route-3`` was
merged with the partition's GDS (271 cells); DRC, LVS, IR drop, power and
flat timing across both levels were not run on it here.

Top on the partition with the memory margin (top-route-6)
---------------------------------------------------------

Built in the same separate build folder as part-route-6, from synthesis on,
with that partition's views: setup +61.9 ps at SS and hold +8.1 ps at FF in
every mode, and no violation from the router. No whole sign-off run has
judged it.

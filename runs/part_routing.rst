Partition routing
=================

The partition is routed from its clock tree stage in four sessions: global
route with repair, detailed route, a repair stage on the routed database
with extracted wires, and the final stage (fillers, DEF, netlist, SPEF).
KLayout then streams the GDS. Each session of the router took under a
minute on eight threads, so a full pass from the floorplan takes about six
minutes.

part-route-1 (commit ``3a832fe`` with the routing stages in the working tree)
------------------------------------------------------------------------------

Global routing left 311 tracks over the adjusted capacity on 293 gcell
edges, all with free tracks beneath the adjustment, and the tightest gcell at
101% of what detailed routing can fill. Setup was +1.6 ps and hold +10.8 ps
on the global routes. Detailed routing then stopped at once::

    [ERROR DRT-0073] No access point for u_mem_jobq.u_regfile/rdata_out[0]
    (fakeregfile_64x64). 422 pins have none ...

The memories had been placed flush with the core's top edge, which put
their M4 pins between the M4 tracks (pin centres at 0.060 um plus a multiple
of the pin pitch, tracks at 0.012 um plus a multiple of 0.048 um). Each
memory now goes down from its flush place to the first height that puts
its pins on tracks: 24 nm for the two banks and 32 nm for the queue. The
floorplan check counts a gap lower than one row as closed, since it can hold
no cell.

part-route-2 (commit ``5f80a33``)
----------------------------------

Routed with no violation from the router. The repair stage's own
extraction read setup +5.8 ps and hold +8.9 ps before it, and +10.9 and
+11.4 ps after one round that added 180 hold buffers. Sign-off's timing
groups on this layout (``--only slack,clocks,electrical,sdc``):

.. code-block:: text

    FAIL  electrical   18 of 19 items passed, 595 s
            fail port_buffers: 13 ports meet logic with no buffer or pad between:
                 fb_ready, job_evict, now[10], now[11], now[12] and 8 more
    PASS  slack        54 of 54 items passed, 596 s
    PASS  clocks       15 of 15 items passed, 1597 s
    PASS  sdc          29 of 29 items passed, 1598 s
    figures: period_ns=1.25 setup_slack_ns=0.034529 hold_slack_ns=0.011237

Only outputs had buffers at their pins. Every input now gets one as well.

The flow's own report of the final stage read hold at -40.5 ps on the
result lanes, where sign-off read +11.2 ps. The budgets' reference register
is picked when the constraints are read, and the report had read them
before the wires were extracted. The reports now read the constraints
again after extraction. The final stage's report still disagrees with
sign-off on hold (see part-route-3), so sign-off's figures are the ones
quoted.

part-route-3 (commit ``974c484``)
----------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - overflow
     - router violations
   * - global route, after repair
     - +2.8
     - +10.7
     - 240 tracks over the adjusted capacity on 225 edges, all with free
       tracks
     - n/a
   * - detailed route, repair stage's extraction
     - +22.1
     - +5.2
     - n/a
     - 0
   * - final, the flow's report
     - +80.1
     - -53.3
     - n/a
     - 0

The design area is 7,210 um2 of cells and memories, 64% of the core. The
final stage's report shows hold misses at the result lane inputs and at
the job queue's read enable that the repair stage's extraction of the same
wiring does not show. Whole sign-off of this layout is the judge
(``signoff-part-1``).

part-route-6 (working tree after ``a2869e3``, separate build)
--------------------------------------------------------------

The project's memory path check on part-route-5 (run ``flat-3``) found two
paths under the specification's 60 ps::

    miss: u_mem_desc.u_ram addr_in: setup slack 38.1 ps under 60
    miss: u_mem_result.u_ram addr_in: setup slack 43.1 ps under 60

Sign-off's own slack check passes them (+37.4 ps is the partition's worst
path), and the layout aimed only at sign-off's constraints. The layout's
constraints now put 60 ps more setup uncertainty on the memories' clock
pins, so that every path into a memory is repaired to 60 ps more than the
cycle needs. Run part-route-6 of that flow, built from synthesis on in a
build folder of its own:

.. list-table::
   :header-rows: 1

   * - figure
     - part-route-5
     - part-route-6
   * - worst path into a memory (``macro-slack``)
     - +38.1 ps (descriptor bank address)
     - +107.8 ps (descriptor bank address)
   * - worst setup on the layout's constraints, final stage
     - +26.9 ps
     - +22.3 ps
   * - worst hold, final stage
     - +16.1 ps
     - +18.9 ps
   * - SLVT share
     - 5.2%
     - 2.2%

Neither level has been through a whole sign-off run on part-route-6.

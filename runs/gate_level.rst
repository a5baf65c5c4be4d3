Gate-level simulation
=====================

The gate-level checks simulate the final routed netlists of both levels
together: the top's netlist (``build/harq_top/final.v``), which holds eight
instances of ``harq_part``, and the partition's netlist
(``build/harq_part/final.v``), the one module that all eight instances take.
The cells run on the kit's Verilog models with their timing blocks in place,
the memories on the project's behavioural models, from an unknown start in
four states. Fill, tap, tie, hold and clock buffer cells are simulated as
they stand in the routed netlists.

Every check runs twice, once with the delays of the slow corner (SS, late
values) and once with those of the fast corner (FF, early values). The
timer writes them as SDF from the same two netlists and their extracted
parasitics (``final.spef`` of each level, each partition instance reading
the partition's file), in the sessions that flat timing uses
(``scripts/gate_sdf.tcl``). The simulator annotates every cell, wire and
timing check of the file, and the memories at their pins.

Each check is a make target that fails on a finding of its bench, on a
crash, on a bench that ends without its pass line, on an annotation that
leaves out a cell, path, wire or check, and on any timing violation other
than at the first stage of a synchronizer. Timing checks report and do not
make a register unknown, so that a violation at a synchronizer, which
samples another clock by design, is counted and left out of the verdict
(``tools/gate_timing.py``). Each judged run then leaves its bench log beside
the simulator's log (``build/gate/<corner>/<run>.bench`` next to
``<run>.log``), with the bench's lines and the judge's alone.

.. list-table::
   :header-rows: 1

   * - target
     - bench
     - what it shows
   * - ``scan-shift``
     - ``tb/gate/scan_shift_tb.sv``
     - each of the 64 chains shifts a random pattern with the length and
       polarity that the chain lists give
   * - ``gate-mbist``
     - ``tb/gate/mbist_tb.sv``
     - BIST of all 24 memories, started and read over the register port, passes
       in under 4,000 core cycles, and a stuck bit is reported against its
       own memory alone
   * - ``four-state``
     - ``tb/gate/four_state_tb.sv``
     - no control output is unknown after reset, and no port takes a transfer
       while the logic behind it is in reset, with both resets released
       together and each released alone
   * - ``gate-latency``
     - ``tb/gate/latency_tb.sv``
     - grant-to-job latency on each carrier and the LLR bus latency
   * - ``gate-cases``
     - the four above and the timing judge
     - each check fails on its faulty input in ``tests/cases/gate/``, on
       exactly the items that the case names
   * - ``gate-sdf``
     - ``scripts/gate_sdf.tcl``
     - the delays at SS and FF
   * - ``gate``
     - all of the above
     - with ``build/gate/summary.txt``, the pass lines and figures of every run

The make variables ``GATE_PART_NETLIST``, ``GATE_TOP_NETLIST``,
``GATE_PART_SPEF``, ``GATE_TOP_SPEF``, ``GATE_PART_CHAINS``,
``GATE_TOP_CHAINS`` and ``GATE_SYNCHRONIZERS`` name the inputs. They
default to the final netlists and parasitics in ``build/harq_part`` and
``build/harq_top``, the chain lists that the scan stitch writes and the
top's list of synchronizer flops, so the runs follow every new layout.

Stimulus and sampling
---------------------

Inputs change on the falling edge of their clock and outputs are read 40 ps
before the rising edge (``tb/gate/clocks.svh``). The port budgets count from
the mean clock arrival at the registers, which flat timing puts at about
0.4 ns after the port's edge at SS and 0.26 ns at FF. An output may
therefore move after the falling edge at SS, while an input that changes on
the falling edge is inside every input budget at both corners (45% of the
period for the grant, 40% for feedback) and no earlier than the zero hold
requirement. The register clock runs at 5.002 ns, so that its edges drift
across the core period. The resets are held for at least six register
cycles, above the four that the specification asks.

The four-state bench takes its expected behaviour from the specification
and the interface description:

- From the eighth cycle of each clock after power-up no control output is
  unknown. While ``rst_n`` is asserted, ``grant_ready``, ``occ_ready``,
  ``llr_out_valid``, every ``jobK_valid`` and ``fb_valid`` are 0.
- After the release of ``rst_n``, ``grant_ready`` and ``occ_ready`` stay 0
  for at least 256 + ``DRAIN_CYCLES`` cycles (1,280 at the reset value). A
  grant and an occupancy release of no units are offered from the eighth
  cycle, through the reset and the first cycle after it, and must be taken
  only when the ready rises.
- ``reg_ack`` and ``reg_rdata`` are 0 while ``reg_rst_n`` is asserted. A
  read of ``ID`` is requested while the register side is in reset and held
  across its release. It must not be acknowledged while ``rst_n`` is
  asserted nor within 31 core cycles of its release, and must return
  0x48415251.
- Each partition's ``grant_ready``, ``job_valid``, ``fb_valid``,
  ``cfg_ack``, ``bist_done``, ``bist_fail``, ``init_done`` and ``idle`` are
  known from the eighth core cycle.

The release orders are ``both`` (released together after 48 core cycles),
``core`` (``rst_n`` released first, ``reg_rst_n`` held 1,400 core cycles
longer, past the rise of ``grant_ready``) and ``register`` (``reg_rst_n``
released first, ``rst_n`` held 200 core cycles longer).

Run ``gate-2``
--------------

``make gate`` on four threads, at the working tree after ``b9e2e1c``, on
the final routed netlists and parasitics then in ``build/``:

.. list-table::
   :header-rows: 1

   * - level
     - database
     - netlist (sha256)
     - parasitics (sha256)
   * - ``harq_part``
     - stage ``final`` of the partition layout, on ``12_eco.odb``
     - ``c90c9a6e0c2acb65``
     - ``1e327f7e014801b1``
   * - ``harq_top``
     - stage ``final`` of the top layout, on ``10_eco.odb``, synthesized with
       the reset bypass cells behind wrappers (``rtl/rst_bypass.sv``)
     - ``395899e99f76d34d``
     - ``9c96c93e933982c4``

The netlists hold these cells, counted by cell type and, for hold and clock
buffers, by the names that the layout gives them:

.. list-table::
   :header-rows: 1

   * - cells
     - ``harq_part`` (each of 8)
     - ``harq_top``
   * - logic, memories and partitions
     - 35,744
     - 47,404
   * - hold buffers
     - 3,642
     - 1,415
   * - clock tree buffers and inverters
     - 395
     - 200
   * - tie cells
     - 72
     - 1
   * - tap cells
     - 1,934
     - 15,746
   * - fill cells
     - 132,401
     - 1,788,742

The SDF files are 903 MB (SS) and 902 MB (FF) and take about 40 s each. Both
annotated in full:

.. code-block:: text

   annotation: 367260 cells, 6146845 paths, 1171883 wires, 2585411 checks, 24 memories at their pins

The whole target took about 40 minutes. Scan shift takes 6 to 7 minutes a
corner and each other run about a minute.

Results
~~~~~~~

Every run passed at both corners, and the figures are the same at SS and
FF.

.. list-table::
   :header-rows: 1

   * - run
     - figure
     - SS
     - FF
     - bound
   * - scan shift
     - chains that shift with their listed length and polarity
     - 64 of 64
     - 64 of 64
     - 64
   * - memory BIST
     - ``BIST_FAIL``, every memory sound
     - 0x000000
     - 0x000000
     - 0
   * - memory BIST
     - ``BIST_FAIL``, bit 9 of word 77 stuck at 1 in the result bank of
       partition 5
     - 0x010000 (macro 16 alone)
     - 0x010000
     - macro 16 alone
   * - memory BIST
     - ``BIST_CYCLES``
     - 2,565
     - 2,565
     - under 4,000
   * - memory BIST
     - start request to the read that saw done, in core cycles
     - 2,641
     - 2,641
     - under 4,000
   * - latency
     - grant to first job, each of the eight carriers
     - 11 cycles
     - 11 cycles
     - at most 12
   * - latency
     - LLR word in to out
     - 3 cycles
     - 3 cycles
     - exactly 3
   * - four-state, all orders
     - top control outputs low while ``rst_n`` is asserted, from core cycle
     - 7
     - 7
     - 8
   * - four-state, all orders
     - partition control outputs known from core cycle
     - 6
     - 6
     - 8
   * - four-state, all orders
     - ``grant_ready`` and ``occ_ready`` rise after the ``rst_n`` release
     - 1,291 cycles
     - 1,291 cycles
     - at least 1,280
   * - four-state ``both``
     - ``ID`` read acknowledged after the release
     - 70 cycles
     - 70 cycles
     - at least 31
   * - four-state ``core``
     - ``ID`` read acknowledged after the ``reg_rst_n`` release
     - 38 cycles
     - 38 cycles
     - after the release
   * - four-state ``register``
     - ``ID`` read acknowledged after the ``rst_n`` release
     - 70 cycles (270 after ``reg_rst_n``)
     - 70 cycles
     - at least 31
   * - every run
     - timing violations beyond synchronizer first stages
     - 0
     - 0
     - 0

The register read returned 0x48415251 in every order. With the register
side held in reset, the core side left its reset alone, cleared its banks
and raised ``grant_ready`` on time, and the offered grant and release were
taken at that edge. With the core held in reset, the read waited and no
control output rose.

The only timing violations were at ``u_reg_if.u_req_sync.meta``, the first
stage of the register request synchronizer, which samples ``reg_req`` from
the register clock: 2 at SS and 3 at FF in the BIST runs, and 2 in the
latency run at FF.

.. code-block:: text

   SCAN SHIFT PASS: 64 chains, 1256 shift cycles, SS
   GATE MBIST PASS: BIST_FAIL 0x000000 as expected, 2565 cycles, FF
   FOUR STATE PASS: release order register, 9 top and 80 partition control outputs known through 1604 cycles, SS
   GATE LATENCY PASS: grant to job at most 11 cycles, LLR 3 cycles, FF
   timing checks: 3 violations, 3 at synchronizer first stages
     mbist_tb.dut.u_reg_if.u_req_sync.meta$_DFF_P_: 3

Faulty inputs
~~~~~~~~~~~~~

Each bench case is built from the same netlists by ``scripts/gate_case.py``,
which rewires a copy, swaps a memory model or sets a bench option, and runs
with the SS delays. The two timing cases feed the judge a stored log and
report. Each check failed on exactly the items of its case.

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - findings
   * - ``broken_chain``
     - partition chain 3 skips its flop at position 100, and the first flop
       of top chain 60 has its scan input tied low
     - chains 3, 10, 17, 24, 31, 38, 45 and 52 shift through 894 flops true
       against 895 inverted, and chain 60 does not shift
   * - ``stuck_result_bit``
     - the stuck-bit memory model, with a bench that expects every memory to
       pass
     - macro 16 (partition 5 result bank) reads fail
   * - ``open_grant_ready``
     - the data input of the register behind ``grant_ready`` left open
     - ``grant_ready`` unknown at core cycle 8, then the offered grant's
       unknown handshake in partition 0 and at the job and feedback ports
   * - ``open_llr_valid``
     - the data input of the register behind ``llr_out_valid`` left open
     - no LLR word seen within 20 cycles, and the valid bit not low after it
   * - ``core_reset_from_register``
     - the core reset synchronizer samples ``reg_rst_n``, run in the
       ``register`` order
     - ``reg_ack`` high while ``rst_n`` is asserted, ``grant_ready`` and
       ``occ_ready`` high 1,091 cycles after the ``rst_n`` release
   * - ``timing_violation``
     - a hold violation at a partition register and at each stage of the
       request synchronizer
     - the partition register and the second synchronizer stage
   * - ``sdf_unmatched``
     - an annotation that misses 12 cells and 825 wires
     - the annotation

With both resets released together, ``core_reset_from_register`` passes
the four-state bench, so only the release of each reset alone finds it.
``tests/test_gate_checks.py`` runs the timing judge and the case judge on
the same inputs in CI.

What was not checked
~~~~~~~~~~~~~~~~~~~~

The memories are the project's behavioural models, timed at their pins by
the SDF, which rests on their typical-only timing views. The delays carry
no on-chip variation, and a synchronizer's metastability is not modelled.
Each run shows one clock phase between the two clocks, and the resets are
released from power-up, not in mid-traffic (the RTL testbench covers that).
No run was made at zero delay.

Run ``gate-7``
--------------

The benches ran on the layouts of ``relayout-part-15`` and
``relayout-top-12`` (built at ``6d0c337``), with SDF written from that
build (454,218 cells annotated), before the sign-off of those layouts.
Every bench passed at SS and at FF::

    SCAN SHIFT PASS: 64 chains, 1256 shift cycles, SS
    GATE MBIST PASS: BIST_FAIL 0x000000 as expected, 2565 cycles, SS
    GATE MBIST PASS: BIST_FAIL 0x010000 as expected, 2565 cycles, SS
    FOUR STATE PASS: release order both, 9 top and 80 partition control outputs known through 1404 cycles, SS
    FOUR STATE PASS: release order core, 9 top and 80 partition control outputs known through 1579 cycles, SS
    FOUR STATE PASS: release order register, 9 top and 80 partition control outputs known through 1604 cycles, SS
    GATE LATENCY PASS: grant to job at most 11 cycles, LLR 3 cycles, SS
    TIMING CHECKS PASS

The timing checks found one violation in each of the two BIST runs at SS
(with every macro passing and with one stuck), at a synchronizer first
stage, and none elsewhere. The seven bad-input cases failed on exactly the items
that they name.

The judge now leaves out the timing checks of a scan flop's scan input and
scan enable (SI and SE) in the runs that hold ``scan_en`` at 0 (BIST,
four-state and latency), since such a flop does not sample SI while SE is
0, and it still judges them in the scan shift runs. It confirms from the
bench that ``scan_en`` is a constant 0 and finds each check's pin in the
run's SDF, because the simulator's report names no pin, and it counts every
check that it leaves out. In ``gate-7`` it left out none: the hold check
at ``u_reg_file.occ_wr_data[14]`` that failed ``gate-6`` did not fire on
these layouts. The rule is therefore exercised only by the cases of
``tests/test_gate_checks.py`` (a scan-input hold left out in a functional
run, the same report failing in a shift run, a data-pin check and a cut
report still failing).

Run ``gate-6``
--------------

The benches ran on the layouts of ``relayout-part-13`` and
``relayout-top-11`` (built at ``d79b992``), with SDF written from that
build (445,925 cells annotated), beside the top's sign-off. Every bench
passed at SS and at FF, with the figures of ``gate-5``, but the four-state
run that releases ``reg_rst_n`` first failed at SS on one timing check::

    FOUR STATE PASS: release order register, 9 top and 80 partition control outputs known through 1604 cycles, SS
    FAIL timing four_state_tb.dut.u_reg_file.occ_wr_data[14]$_SDFFE_PP0P_: $hold at 73389 ps, limit 15 ps, short by 13 ps

The limit of 15 ps is that of the unconditional hold check on the scan
flop's scan input (SI, falling). That input is driven, through two hold
buffers, by ``u_reg_if.cut_hold[1]``, a ``reg_clk`` register that the
chain places just before it. In ``func`` the scan enable is 0, so the flop
does not sample SI, and the two clocks are asynchronous, so the input
moves at any point of the ``clk`` period. In ``shift`` both clocks are the
one scan clock, and sign-off times that hop there. The judge counts every
timing check outside a synchronizer's first stage, so the run fails. The
check of a scan input while the scan enable is 0 is not yet left out, and
the miss stands in ``signoff/pending`` (``gate_four_state_register``). The
FF run passed, as did the other thirteen runs and the seven bad-input
cases, each failing on exactly the items that it names.

Run ``gate-5``
--------------

The benches ran on the layouts of the mended RTL (``relayout-part-9`` and
``relayout-top-8``, built at ``b50b107``), with SDF written from that build
(445,925 cells annotated), as part of ``make signoff``. Every run passed at
SS and at FF::

    SCAN SHIFT PASS: 64 chains, 1256 shift cycles, SS
    GATE MBIST PASS: BIST_FAIL 0x000000 as expected, 2565 cycles, SS
    GATE MBIST PASS: BIST_FAIL 0x010000 as expected, 2565 cycles, SS
    FOUR STATE PASS: release order both, 9 top and 80 partition control outputs known through 1404 cycles, SS
    FOUR STATE PASS: release order core, 9 top and 80 partition control outputs known through 1579 cycles, SS
    FOUR STATE PASS: release order register, 9 top and 80 partition control outputs known through 1604 cycles, SS
    GATE LATENCY PASS: grant to job at most 11 cycles, LLR 3 cycles, SS
    TIMING CHECKS PASS

The timing checks found one violation in each of the six BIST runs, at a
synchronizer first stage, and none elsewhere. The seven bad-input cases
failed on exactly the items that they name, and the scan chain and BIST
maps of ``doc/generated`` agree with the bench logs of both corners
(``SCAN MAP PASS: 64 chains``, ``BIST MAP PASS: 24 macros in the map, 4
runs, 0 findings``).

Run ``gate-4``
--------------

``make signoff`` from a clean checkout of ``448909d`` (release 1.1, layouts
``part-route-8`` and ``top-route-12``) ran every bench again on its own
build, with SDF written from that build (358,907 cells annotated), beside
the top's sign-off. Every run passed at SS and at FF, with the figures of
``gate-3``::

    SCAN SHIFT PASS: 64 chains, 1256 shift cycles, SS
    GATE MBIST PASS: BIST_FAIL 0x000000 as expected, 2565 cycles, SS
    GATE MBIST PASS: BIST_FAIL 0x010000 as expected, 2565 cycles, SS
    FOUR STATE PASS: release order both, 9 top and 80 partition control outputs known through 1404 cycles, SS
    FOUR STATE PASS: release order core, 9 top and 80 partition control outputs known through 1563 cycles, SS
    FOUR STATE PASS: release order register, 9 top and 80 partition control outputs known through 1604 cycles, SS
    GATE LATENCY PASS: grant to job at most 11 cycles, LLR 3 cycles, SS
    TIMING CHECKS PASS

The timing checks found two violations, both at synchronizer first
stages, as in earlier runs. The seven bad-input cases failed on exactly
the items that they name.

Run ``gate-3``
--------------

``make signoff`` from a clean checkout of ``5c92982`` ran every bench again
on its own build (layouts ``part-route-8`` and ``top-route-11``), with SDF
written from that build, beside the top's sign-off. Every run passed at SS
and at FF, with the figures of ``gate-2``::

    SCAN SHIFT PASS: 64 chains, 1256 shift cycles, SS
    GATE MBIST PASS: BIST_FAIL 0x000000 as expected, 2565 cycles, SS
    GATE MBIST PASS: BIST_FAIL 0x010000 as expected, 2565 cycles, SS
    FOUR STATE PASS: release order register, 9 top and 80 partition control outputs known through 1604 cycles, SS
    GATE LATENCY PASS: grant to job at most 11 cycles, LLR 3 cycles, SS
    TIMING CHECKS PASS

The FF runs print the same lines with FF. The seven bad-input cases failed
on exactly the items that they name. The scan chain map and the BIST map
of ``doc/generated`` agree with the bench logs of both corners
(``SCAN MAP PASS: 64 chains``, ``BIST MAP PASS: 24 macros in the map, 4
runs``).

Run ``gate-1``
--------------

The first run came before any final netlist. It took the partition after
its clock tree and the top after detailed placement, at zero delay with
the cells' timing blocks off, and released both resets together. It gave
the same figures for chains, BIST, grant-to-job and LLR latency as
``gate-2``, which replaces it.

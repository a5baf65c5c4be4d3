Gate-level simulation
=====================

The gate-level checks simulate the top netlist with the partition netlist
in all eight places, the kit's cell models and the project's memory models.
They run at zero delay, with the cells' timing blocks off, from an unknown
start in four states. Each check is a make target that fails on a finding, on
a crash and on a bench that ends without its pass line.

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
     - no control output of the top or of a partition is unknown once reset
       has acted
   * - ``gate-latency``
     - ``tb/gate/latency_tb.sv``
     - grant-to-job latency on each carrier and the LLR bus latency
   * - ``gate-cases``
     - the four above
     - each check fails on its faulty input in ``tests/cases/gate/``, on
       exactly the items that the case names

``PART_NETLIST`` and ``TOP_NETLIST`` name the netlists, and ``PART_CHAINS``
and ``TOP_CHAINS`` the layout's chain lists. They default to the final
netlists and the lists that the scan stitch writes.

Run ``gate-1``
--------------

No final netlist existed yet. The run took the partition after its clock
tree (``build/harq_part/9_cts.v``) and the top after detailed placement
(``build/harq_top/7_detail_place.v``), which has no clock tree of its own,
with the chain lists of the same layouts, all copied at working tree
``3a832fe``. The five benches and the four cases took 46 s together on four
threads.

Scan shift
~~~~~~~~~~

``clk`` and ``reg_clk`` take one 100 MHz clock, as mode ``shift`` defines
them, with ``scan_en`` and ``test_mode`` high. The bench shifts 1,256 random
bits into every chain and finds, for each chain, the shift count and polarity
at which the output repeats the input over at least the last 256 bits.
Every chain matched its list.

.. list-table::
   :header-rows: 1

   * - chains
     - flops in each
     - polarity at ``scan_out``
   * - 7 *p* (partition chain 0), *p* = 0 to 7
     - 894
     - true
   * - 7 *p* + 1 to 7 *p* + 6
     - 895
     - inverted
   * - 56, 58, 59, 60, 62, 63
     - 959
     - inverted
   * - 57, 61
     - 960
     - true

Every scan flop of both levels is an SDFH, whose only output is QN, so a
chain inverts when it holds an odd number of flops. The expected polarity
is counted from the cells of the listed flops, not assumed.

.. code-block:: text

   chain 56: 959 flops, inverted
   chain 57: 960 flops, true
   SCAN SHIFT PASS: 64 chains, 1256 shift cycles

Memory BIST
~~~~~~~~~~~

The core clock runs at 800 MHz and the register clock at 5.002 ns, so that
its edges drift across the core period. After the resets the bench writes
``DRAIN_CYCLES`` to 16, waits for ``STATUS`` ready and idle, writes
``BIST_CTRL``, polls ``STATUS`` until the done bit, and reads ``BIST_FAIL``
and ``BIST_CYCLES``.

.. list-table::
   :header-rows: 1

   * - variant
     - ``BIST_FAIL``
     - ``BIST_CYCLES``
     - start request to done read
   * - every memory sound
     - 0x000000
     - 2,565
     - 2,641 cycles
   * - bit 9 of word 77 stuck at 1 in the result bank of partition 5
     - 0x010000 (macro 16 alone)
     - 2,565
     - 2,641 cycles

The second figure is measured by the bench from the rising request of the
start to the acknowledge of the read that saw the done bit, so it includes
two register accesses and bounds the run from above.

Four-state reset
~~~~~~~~~~~~~~~~

Both resets are asserted from time zero for 16 core cycles, with every
register and memory word unknown, and the run goes on for 1,400 cycles after
the release. A control output fails when it is unknown, or high while
reset is asserted, at any falling edge from the eighth core cycle on, which
is the eight-cycle reach of ``rst_n`` that the interface description gives.
``reg_ack`` and ``reg_rdata`` are held to the same rule in ``reg_clk`` cycles.
The top's outputs are ``grant_ready``, ``occ_ready``, ``llr_out_valid``, the
four ``jobK_valid``, ``fb_valid`` and ``reg_ack``. Each partition adds
``grant_ready``, ``job_valid``, ``fb_valid``, ``cfg_ack``, ``bist_done``,
``bist_fail``, ``init_done`` and ``idle``, seen at its pins.

The top's control outputs were low from core cycle 7 and the partitions'
known from cycle 6. ``grant_ready`` rose 1,291 cycles after the release,
after the 256-cycle bank clear and the default drain time of 1,024 cycles.

Latency
~~~~~~~

After the drain time the bench loads every budget far above one footprint,
then sends one grant on each carrier in turn, each for one code block of
CBG 0, and counts cycles from the grant's handshake to the first job's
handshake at a decoder port. It then sends one LLR word between idle
cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - bound
   * - grant to first job, each of the eight carriers
     - 11 cycles
     - 12
   * - LLR word in to out
     - 3 cycles
     - exactly 3

Faulty inputs
~~~~~~~~~~~~~

Each case is built from the same netlists by ``scripts/gate_case.py``, which
rewires a copy or swaps a memory model, and the check must fail on exactly
the items the case names.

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
     - ``grant_ready`` unknown at core cycle 8
   * - ``open_llr_valid``
     - the data input of the register behind ``llr_out_valid`` left open
     - no LLR word seen within 20 cycles, and the valid bit not low after it

What was not checked
~~~~~~~~~~~~~~~~~~~~

The runs are at zero delay, so they show function and not timing. The
top had no clock tree, and the partition netlist was not yet routed, so
the final netlists still have to be run. A shift that raced through one
flop, from clock buffers at zero delay, would have shown as a short chain,
and none did. The memories are the project's behavioural models. The
four-state run holds both resets together and does not reset one domain
alone.

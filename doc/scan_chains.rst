Scan chains
===========

``harq_top`` has 64 scan chains of at most 1,000 flops, each from its own
``scan_in`` bit to the ``scan_out`` bit of the same number. Partition *p*
carries chains 7 *p* to 7 *p* + 6 on its own pins ``scan_in[0]`` to
``scan_in[6]`` and ``scan_out[0]`` to ``scan_out[6]``, and the top's own
flops form chains 56 to 63. The eight partitions are one netlist, so each
partition chain holds the same flops in every copy.

Shift runs with ``scan_en`` and ``test_mode`` at 1 and one tester clock of
100 MHz on both ``clk`` and ``reg_clk``, as the constraints of mode
``shift`` define it. ``test_mode`` disables the memories and takes every
reset straight from its pin. Every scan flop is an ``SDFH`` cell, whose only
output is ``QN``, so each flop inverts the data it passes on. A chain
therefore gives back its pattern inverted when it holds an odd number of
flops, counting any inverter that the layout put on the chain. The
synchronizer stages of the top are not on any chain. The top's ``reg_clk``
flops sit at one end of the chain nearest to them, and the clock column of
the table gives their positions.

The chains are stitched by location in the layout, and the layout's own
chain lists (``scan/chains.txt`` of each level) give the order.

Chain map
---------

``scripts/scan_map.py`` writes the map (``make scan-map``) by tracing every
chain backwards through the final netlists of both levels, from each
``scan_out`` pin through buffers and inverters, each scan flop's ``SI`` pin
and, at a partition, the partition's own chain, to the ``scan_in`` pin
where the chain starts. It follows each flop's clock pin through the clock
buffers and clock gates to the top's clock pin. The map is written only when
every chain starts at the ``scan_in`` bit of its own number, meets no cell
but buffers, inverters and scan flops on the way, and lists the flops in
exactly the order of the layout's chain list.

Positions count from ``scan_in``: position 0 is the first flop that a
shifted bit enters. The column ``at scan_out`` gives the polarity of the
chain's output against its input.

.. include:: generated/scan_chains.rst

The ordered flop list of every chain stands in ``doc/generated/scan_flops.txt``
(about 0.7 MB, committed). Each line gives the level, the chain, the position
and the flop's instance name. A partition chain is listed once under its own
number 0 to 6, with names inside ``harq_part``. In the top it is chain
7 *p* + *k* of instance ``u_part<p>``, and the flop's full name is the
instance name, a slash and the listed name.

Check against the shift run
---------------------------

``make scan-map-check`` holds the map against the gate-level shift run
(``make scan-shift``), whose bench finds the length and polarity of each
chain from the bits that come out of it. The run is made with the delays of
both corners, and the check reads the bench log of each
(``build/gate/SS/scan_shift.bench`` and ``build/gate/FF/scan_shift.bench``),
which holds the bench's lines and those of the timing judge without the
simulator's own messages.
Every chain must have the map's length and polarity in both logs.

The check fails when a chain's length or polarity differs between the map
and either log, when a chain is missing from the map or from a log, and when
a corner's log is missing. Each log must hold the bench's pass line, naming
the corner that the log stands for, and the pass line of the timing checks.
Besides the chain lines, the check takes only the figures of the timing
checks. Any other line, such as a failed timing check or a line of the
simulator's own, fails it. Its report is
``build/docs/scan_map_check.txt``. The corners and the log paths are set by
``DOCS_CORNERS`` and ``DOCS_SHIFT_LOG`` in ``scripts/docs.mk``, where ``%``
stands for the corner.

Results
-------

The map in this document was written from the layouts of run
``layout-b9e2e1c-tree``. Every chain matched the layout's chain list, and
the check against the gate-level shift run of the same final netlists
passed on all 64 chains:

.. list-table::
   :header-rows: 1

   * - chains
     - flops in each
     - at ``scan_out``
   * - 7 *p* (partition chain 0)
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

The chains hold 57,786 flops in all. Chain 59 starts with the 86 ``reg_clk``
flops of the register port and goes on through ``clk`` flops, so it ends on
a ``clk`` flop like every other chain.

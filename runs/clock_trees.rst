Clock trees
===========

This record is written by ``scripts/clock_trees.py`` from the clock figures of run ``flat-2``,
and is rewritten with every run of the clock report.

In this run both levels are the routed ones, with their extracted parasitics.

Every latency is the arrival of the rising edge of the clock at a clock pin, midway between
the early and the late arrival with the 5% derates, in picoseconds from the clock port. The
partition is timed alone from its own clock pin with its functional constraints, and the top
in the assembled hierarchy with the top's functional constraints, from the extracted
parasitics of both levels. Memories and clock gates are left out of the register figures.

Registers
---------

.. list-table:: Register clock pins
   :header-rows: 1

   * - level
     - clock
     - corner
     - registers
     - min
     - mean
     - max
     - skew
   * - ``harq_part``
     - ``clk``
     - SS
     - 6264
     - 205.2
     - 216.3
     - 233.4
     - 28.2
   * - ``harq_top``
     - ``clk``
     - SS
     - 7594
     - 271.3
     - 295.4
     - 313.6
     - 42.3
   * - ``harq_top``
     - ``reg_clk``
     - SS
     - 92
     - 302.4
     - 306.1
     - 308.4
     - 6.0
   * - ``harq_part``
     - ``clk``
     - FF
     - 6264
     - 122.4
     - 131.1
     - 143.6
     - 21.3
   * - ``harq_top``
     - ``clk``
     - FF
     - 7594
     - 191.4
     - 206.9
     - 222.2
     - 30.8
   * - ``harq_top``
     - ``reg_clk``
     - FF
     - 92
     - 197.9
     - 200.9
     - 203.3
     - 5.4

Port registers
--------------

A port register is one that the worst path from an input or to an output meets. Its distance
is taken from the mean latency of all registers of its clock, and the window is 5% of the
period of that clock.

.. list-table:: Port registers against the register mean
   :header-rows: 1

   * - level
     - clock
     - corner
     - port registers
     - port mean
     - register mean
     - worst distance
     - window
     - within
   * - ``harq_part``
     - ``clk``
     - SS
     - 429
     - 213.2
     - 216.3
     - 11.1
     - 62.5
     - yes
   * - ``harq_top``
     - ``clk``
     - SS
     - 1317
     - 298.7
     - 295.4
     - 19.4
     - 62.5
     - yes
   * - ``harq_top``
     - ``reg_clk``
     - SS
     - 84
     - 306.0
     - 306.1
     - 3.7
     - 250.0
     - yes
   * - ``harq_part``
     - ``clk``
     - FF
     - 429
     - 129.9
     - 131.1
     - 7.6
     - 62.5
     - yes
   * - ``harq_top``
     - ``clk``
     - FF
     - 1317
     - 210.9
     - 206.9
     - 15.3
     - 62.5
     - yes
   * - ``harq_top``
     - ``reg_clk``
     - FF
     - 84
     - 200.9
     - 200.9
     - 3.0
     - 250.0
     - yes

Partitions in place
-------------------

The offset is the mean latency of a copy's registers less that of the top's own registers on
``clk``. The port budgets of the partition carry an offset of 150 ps. The port distance is
that of the copy's port registers from its own mean at SS.

.. list-table:: Partition copies in the assembled hierarchy
   :header-rows: 1

   * - copy
     - SS mean
     - SS skew
     - SS offset
     - FF mean
     - FF skew
     - FF offset
     - port distance
   * - ``u_part0``
     - 429.7
     - 28.2
     - 134.3
     - 288.2
     - 21.3
     - 81.3
     - 11.0
   * - ``u_part1``
     - 428.9
     - 28.2
     - 133.5
     - 278.4
     - 21.3
     - 71.5
     - 11.1
   * - ``u_part2``
     - 431.9
     - 28.2
     - 136.5
     - 285.1
     - 21.3
     - 78.2
     - 11.0
   * - ``u_part3``
     - 437.6
     - 28.2
     - 142.2
     - 282.8
     - 21.3
     - 75.9
     - 10.9
   * - ``u_part4``
     - 429.3
     - 28.2
     - 133.9
     - 285.3
     - 21.3
     - 78.4
     - 9.7
   * - ``u_part5``
     - 440.8
     - 28.2
     - 145.4
     - 295.9
     - 21.3
     - 89.0
     - 9.7
   * - ``u_part6``
     - 440.4
     - 28.2
     - 145.0
     - 286.3
     - 21.3
     - 79.4
     - 9.7
   * - ``u_part7``
     - 448.6
     - 28.2
     - 153.2
     - 301.6
     - 21.3
     - 94.7
     - 11.0

Memories
--------

Each memory clock pin is set against the registers that launch its inputs (up to 50 worst
paths to each input) and those that capture its outputs. The difference is the pin's latency
less the mean of those registers.

.. list-table:: Memory clock pins in the partition
   :header-rows: 1

   * - pin
     - corner
     - latency
     - launching
     - their range
     - pin less mean
     - capturing
     - their range
     - pin less mean
   * - ``u_mem_desc.u_ram/clk``
     - SS
     - 241.4
     - 57
     - 205.3 to 228.0
     - 26.2
     - 85
     - 208.8 to 232.6
     - 26.9
   * - ``u_mem_jobq.u_regfile/rclk``
     - SS
     - 244.2
     - 82
     - 205.3 to 224.4
     - 30.7
     - 99
     - 208.0 to 220.2
     - 31.1
   * - ``u_mem_jobq.u_regfile/wclk``
     - SS
     - 244.8
     - 82
     - 205.3 to 224.4
     - 31.3
     - 99
     - 208.0 to 220.2
     - 31.7
   * - ``u_mem_result.u_ram/clk``
     - SS
     - 234.5
     - 14
     - 205.3 to 233.2
     - 12.4
     - 66
     - 208.5 to 232.6
     - 20.6
   * - ``u_mem_desc.u_ram/clk``
     - FF
     - 152.6
     - 57
     - 124.6 to 137.1
     - 22.8
     - 85
     - 125.3 to 143.3
     - 23.6
   * - ``u_mem_jobq.u_regfile/rclk``
     - FF
     - 147.8
     - 79
     - 124.6 to 134.6
     - 18.9
     - 99
     - 123.8 to 131.0
     - 20.8
   * - ``u_mem_jobq.u_regfile/wclk``
     - FF
     - 148.4
     - 79
     - 124.6 to 134.6
     - 19.5
     - 99
     - 123.8 to 131.0
     - 21.4
   * - ``u_mem_result.u_ram/clk``
     - FF
     - 144.3
     - 14
     - 124.6 to 143.5
     - 7.9
     - 66
     - 126.0 to 143.3
     - 15.4

Clock trees
===========

This record is written by ``scripts/clock_trees.py`` from the clock figures of run ``flat-3``,
and is rewritten with every run of the clock report.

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
     - 194.6
     - 208.1
     - 234.4
     - 39.8
   * - ``harq_top``
     - ``clk``
     - SS
     - 7594
     - 261.7
     - 277.9
     - 300.1
     - 38.4
   * - ``harq_top``
     - ``reg_clk``
     - SS
     - 92
     - 281.6
     - 284.8
     - 288.6
     - 7.0
   * - ``harq_part``
     - ``clk``
     - FF
     - 6264
     - 114.4
     - 125.3
     - 140.5
     - 26.1
   * - ``harq_top``
     - ``clk``
     - FF
     - 7594
     - 174.4
     - 187.0
     - 207.5
     - 33.1
   * - ``harq_top``
     - ``reg_clk``
     - FF
     - 92
     - 183.5
     - 186.7
     - 190.4
     - 6.9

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
     - 430
     - 205.2
     - 208.1
     - 11.8
     - 62.5
     - yes
   * - ``harq_top``
     - ``clk``
     - SS
     - 1317
     - 288.8
     - 277.9
     - 22.2
     - 62.5
     - yes
   * - ``harq_top``
     - ``reg_clk``
     - SS
     - 84
     - 284.9
     - 284.8
     - 3.8
     - 250.0
     - yes
   * - ``harq_part``
     - ``clk``
     - FF
     - 430
     - 123.4
     - 125.3
     - 10.9
     - 62.5
     - yes
   * - ``harq_top``
     - ``clk``
     - FF
     - 1317
     - 196.7
     - 187.0
     - 20.5
     - 62.5
     - yes
   * - ``harq_top``
     - ``reg_clk``
     - FF
     - 84
     - 186.8
     - 186.7
     - 3.8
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
     - 408.8
     - 39.8
     - 130.9
     - 262.7
     - 26.1
     - 75.7
     - 11.8
   * - ``u_part1``
     - 421.3
     - 39.8
     - 143.4
     - 270.6
     - 26.1
     - 83.6
     - 11.8
   * - ``u_part2``
     - 417.3
     - 39.8
     - 139.4
     - 267.7
     - 26.1
     - 80.7
     - 11.8
   * - ``u_part3``
     - 416.9
     - 39.8
     - 139.0
     - 267.3
     - 26.1
     - 80.3
     - 11.8
   * - ``u_part4``
     - 411.4
     - 39.8
     - 133.5
     - 262.4
     - 26.1
     - 75.4
     - 11.8
   * - ``u_part5``
     - 413.1
     - 39.8
     - 135.2
     - 259.4
     - 26.1
     - 72.4
     - 11.8
   * - ``u_part6``
     - 428.7
     - 39.8
     - 150.8
     - 274.6
     - 26.1
     - 87.6
     - 11.8
   * - ``u_part7``
     - 409.3
     - 39.8
     - 131.4
     - 262.2
     - 26.1
     - 75.2
     - 11.8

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
     - 246.8
     - 59
     - 198.0 to 223.8
     - 41.4
     - 85
     - 198.8 to 223.9
     - 40.6
   * - ``u_mem_jobq.u_regfile/rclk``
     - SS
     - 251.8
     - 81
     - 197.8 to 218.6
     - 47.2
     - 99
     - 199.5 to 206.9
     - 48.4
   * - ``u_mem_jobq.u_regfile/wclk``
     - SS
     - 251.2
     - 81
     - 197.8 to 218.6
     - 46.6
     - 99
     - 199.5 to 206.9
     - 47.8
   * - ``u_mem_result.u_ram/clk``
     - SS
     - 245.1
     - 16
     - 198.0 to 214.3
     - 36.8
     - 66
     - 196.3 to 223.9
     - 40.6
   * - ``u_mem_desc.u_ram/clk``
     - FF
     - 157.3
     - 59
     - 115.7 to 135.3
     - 33.1
     - 85
     - 117.3 to 135.3
     - 32.3
   * - ``u_mem_jobq.u_regfile/rclk``
     - FF
     - 156.2
     - 80
     - 115.1 to 128.2
     - 33.0
     - 99
     - 116.7 to 126.3
     - 32.0
   * - ``u_mem_jobq.u_regfile/wclk``
     - FF
     - 155.6
     - 80
     - 115.1 to 128.2
     - 32.4
     - 99
     - 116.7 to 126.3
     - 31.4
   * - ``u_mem_result.u_ram/clk``
     - FF
     - 155.6
     - 16
     - 115.7 to 126.8
     - 32.6
     - 66
     - 117.3 to 135.3
     - 32.2

Clock trees
===========

This record is written by ``scripts/clock_trees.py`` from the clock figures of run ``flat-6``,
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
     - 214.4
     - 224.3
     - 238.9
     - 24.4
   * - ``harq_top``
     - ``clk``
     - SS
     - 7594
     - 267.6
     - 283.0
     - 311.3
     - 43.7
   * - ``harq_top``
     - ``reg_clk``
     - SS
     - 92
     - 280.0
     - 281.7
     - 282.8
     - 2.8
   * - ``harq_part``
     - ``clk``
     - FF
     - 6264
     - 130.2
     - 137.4
     - 149.8
     - 19.6
   * - ``harq_top``
     - ``clk``
     - FF
     - 7594
     - 175.4
     - 188.7
     - 209.7
     - 34.2
   * - ``harq_top``
     - ``reg_clk``
     - FF
     - 92
     - 183.3
     - 185.0
     - 186.7
     - 3.4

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
     - 222.6
     - 224.3
     - 9.8
     - 62.5
     - yes
   * - ``harq_top``
     - ``clk``
     - SS
     - 1316
     - 287.7
     - 283.0
     - 28.3
     - 62.5
     - yes
   * - ``harq_top``
     - ``reg_clk``
     - SS
     - 84
     - 281.8
     - 281.7
     - 1.7
     - 250.0
     - yes
   * - ``harq_part``
     - ``clk``
     - FF
     - 430
     - 137.1
     - 137.4
     - 6.4
     - 62.5
     - yes
   * - ``harq_top``
     - ``clk``
     - FF
     - 1316
     - 195.6
     - 188.7
     - 21.0
     - 62.5
     - yes
   * - ``harq_top``
     - ``reg_clk``
     - FF
     - 84
     - 185.1
     - 185.0
     - 1.7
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
     - 422.3
     - 24.4
     - 139.3
     - 269.9
     - 19.6
     - 81.2
     - 9.8
   * - ``u_part1``
     - 421.6
     - 24.4
     - 138.6
     - 270.7
     - 19.6
     - 82.0
     - 9.8
   * - ``u_part2``
     - 422.2
     - 24.4
     - 139.2
     - 274.6
     - 19.6
     - 85.9
     - 9.8
   * - ``u_part3``
     - 424.2
     - 24.4
     - 141.2
     - 273.2
     - 19.6
     - 84.5
     - 9.8
   * - ``u_part4``
     - 423.1
     - 24.4
     - 140.1
     - 266.7
     - 19.6
     - 78.0
     - 9.8
   * - ``u_part5``
     - 421.4
     - 24.4
     - 138.4
     - 267.1
     - 19.6
     - 78.4
     - 9.8
   * - ``u_part6``
     - 418.4
     - 24.4
     - 135.4
     - 266.0
     - 19.6
     - 77.3
     - 9.8
   * - ``u_part7``
     - 418.4
     - 24.4
     - 135.4
     - 276.2
     - 19.6
     - 87.5
     - 9.8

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
     - 240.3
     - 58
     - 217.5 to 237.7
     - 13.6
     - 85
     - 220.9 to 237.7
     - 14.5
   * - ``u_mem_jobq.u_regfile/rclk``
     - SS
     - 254.5
     - 86
     - 215.0 to 238.8
     - 32.1
     - 99
     - 219.4 to 227.5
     - 31.9
   * - ``u_mem_jobq.u_regfile/wclk``
     - SS
     - 255.1
     - 86
     - 215.0 to 238.8
     - 32.7
     - 99
     - 219.4 to 227.5
     - 32.5
   * - ``u_mem_result.u_ram/clk``
     - SS
     - 245.9
     - 17
     - 217.5 to 236.9
     - 15.8
     - 66
     - 219.5 to 236.7
     - 22.0
   * - ``u_mem_desc.u_ram/clk``
     - FF
     - 149.4
     - 58
     - 134.1 to 141.5
     - 11.6
     - 85
     - 134.0 to 141.5
     - 12.7
   * - ``u_mem_jobq.u_regfile/rclk``
     - FF
     - 159.7
     - 84
     - 131.8 to 142.4
     - 23.6
     - 99
     - 134.6 to 141.3
     - 22.4
   * - ``u_mem_jobq.u_regfile/wclk``
     - FF
     - 160.3
     - 84
     - 131.8 to 142.4
     - 24.2
     - 99
     - 134.6 to 141.3
     - 23.0
   * - ``u_mem_result.u_ram/clk``
     - FF
     - 157.2
     - 15
     - 135.1 to 145.6
     - 15.7
     - 66
     - 133.3 to 140.7
     - 21.5

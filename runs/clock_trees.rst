Clock trees
===========

This record is written by ``scripts/clock_trees.py`` from the clock figures of run ``timing-91a790e``,
and is copied into runs/ from the build on purpose, by make records.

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
     - 6991
     - 209.2
     - 219.6
     - 241.5
     - 32.3
   * - ``harq_top``
     - ``clk``
     - SS
     - 7609
     - 234.3
     - 252.3
     - 279.8
     - 45.4
   * - ``harq_top``
     - ``reg_clk``
     - SS
     - 101
     - 254.8
     - 256.7
     - 262.8
     - 8.0
   * - ``harq_part``
     - ``clk``
     - FF
     - 6991
     - 127.0
     - 134.1
     - 147.4
     - 20.4
   * - ``harq_top``
     - ``clk``
     - FF
     - 7609
     - 161.8
     - 178.1
     - 199.9
     - 38.1
   * - ``harq_top``
     - ``reg_clk``
     - FF
     - 101
     - 165.4
     - 168.0
     - 170.7
     - 5.2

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
     - 431
     - 216.5
     - 219.6
     - 9.6
     - 62.5
     - yes
   * - ``harq_top``
     - ``clk``
     - SS
     - 1316
     - 249.1
     - 252.3
     - 20.8
     - 62.5
     - yes
   * - ``harq_top``
     - ``reg_clk``
     - SS
     - 86
     - 256.9
     - 256.7
     - 6.0
     - 250.0
     - yes
   * - ``harq_part``
     - ``clk``
     - FF
     - 431
     - 132.4
     - 134.1
     - 7.2
     - 62.5
     - yes
   * - ``harq_top``
     - ``clk``
     - FF
     - 1316
     - 177.8
     - 178.1
     - 19.7
     - 62.5
     - yes
   * - ``harq_top``
     - ``reg_clk``
     - FF
     - 86
     - 168.1
     - 168.0
     - 2.7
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
     - 386.2
     - 32.3
     - 133.9
     - 261.7
     - 20.4
     - 83.6
     - 9.6
   * - ``u_part1``
     - 390.4
     - 32.3
     - 138.1
     - 261.0
     - 20.4
     - 82.9
     - 9.6
   * - ``u_part2``
     - 396.0
     - 32.3
     - 143.7
     - 266.6
     - 20.4
     - 88.5
     - 9.6
   * - ``u_part3``
     - 387.5
     - 32.3
     - 135.2
     - 251.8
     - 20.4
     - 73.7
     - 9.6
   * - ``u_part4``
     - 399.1
     - 32.3
     - 146.8
     - 266.3
     - 20.4
     - 88.2
     - 9.6
   * - ``u_part5``
     - 385.3
     - 32.3
     - 133.0
     - 255.6
     - 20.4
     - 77.5
     - 9.6
   * - ``u_part6``
     - 391.2
     - 32.3
     - 138.9
     - 262.6
     - 20.4
     - 84.5
     - 9.6
   * - ``u_part7``
     - 398.5
     - 32.3
     - 146.2
     - 262.1
     - 20.4
     - 84.0
     - 9.6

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
     - 223.9
     - 62
     - 213.6 to 229.3
     - 2.5
     - 89
     - 215.0 to 229.3
     - 3.7
   * - ``u_mem_jobq.u_regfile/rclk``
     - SS
     - 255.5
     - 78
     - 213.6 to 229.8
     - 37.3
     - 99
     - 210.6 to 221.6
     - 39.8
   * - ``u_mem_jobq.u_regfile/wclk``
     - SS
     - 254.9
     - 78
     - 213.6 to 229.8
     - 36.7
     - 99
     - 210.6 to 221.6
     - 39.2
   * - ``u_mem_result.u_ram/clk``
     - SS
     - 246.7
     - 15
     - 213.6 to 236.5
     - 20.4
     - 66
     - 215.0 to 227.7
     - 27.4
   * - ``u_mem_desc.u_ram/clk``
     - FF
     - 136.1
     - 59
     - 132.0 to 138.6
     - 1.3
     - 89
     - 130.5 to 138.6
     - 2.0
   * - ``u_mem_jobq.u_regfile/rclk``
     - FF
     - 160.5
     - 78
     - 129.0 to 140.2
     - 27.3
     - 99
     - 127.8 to 134.9
     - 28.4
   * - ``u_mem_jobq.u_regfile/wclk``
     - FF
     - 159.9
     - 78
     - 129.0 to 140.2
     - 26.7
     - 99
     - 127.8 to 134.9
     - 27.8
   * - ``u_mem_result.u_ram/clk``
     - FF
     - 157.6
     - 14
     - 132.0 to 141.6
     - 21.3
     - 66
     - 130.7 to 138.4
     - 23.9

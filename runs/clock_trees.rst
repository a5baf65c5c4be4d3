Clock trees
===========

This record is written by ``scripts/clock_trees.py`` from the clock figures of run ``flat-8``,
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
     - 6928
     - 211.1
     - 220.9
     - 240.3
     - 29.2
   * - ``harq_top``
     - ``clk``
     - SS
     - 7609
     - 246.0
     - 269.4
     - 293.4
     - 47.4
   * - ``harq_top``
     - ``reg_clk``
     - SS
     - 101
     - 268.2
     - 271.0
     - 273.5
     - 5.3
   * - ``harq_part``
     - ``clk``
     - FF
     - 6928
     - 125.7
     - 133.3
     - 146.4
     - 20.6
   * - ``harq_top``
     - ``clk``
     - FF
     - 7609
     - 164.5
     - 185.3
     - 206.6
     - 42.2
   * - ``harq_top``
     - ``reg_clk``
     - FF
     - 101
     - 174.5
     - 177.4
     - 180.4
     - 5.9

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
     - 434
     - 217.6
     - 220.9
     - 9.5
     - 62.5
     - yes
   * - ``harq_top``
     - ``clk``
     - SS
     - 1317
     - 270.7
     - 269.4
     - 24.0
     - 62.5
     - yes
   * - ``harq_top``
     - ``reg_clk``
     - SS
     - 86
     - 270.8
     - 271.0
     - 2.8
     - 250.0
     - yes
   * - ``harq_part``
     - ``clk``
     - FF
     - 434
     - 131.1
     - 133.3
     - 7.0
     - 62.5
     - yes
   * - ``harq_top``
     - ``clk``
     - FF
     - 1317
     - 186.3
     - 185.3
     - 21.3
     - 62.5
     - yes
   * - ``harq_top``
     - ``reg_clk``
     - FF
     - 86
     - 177.1
     - 177.4
     - 2.9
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
     - 411.4
     - 29.2
     - 142.0
     - 271.4
     - 20.6
     - 86.1
     - 9.5
   * - ``u_part1``
     - 404.7
     - 29.2
     - 135.3
     - 261.5
     - 20.6
     - 76.2
     - 9.5
   * - ``u_part2``
     - 407.6
     - 29.2
     - 138.2
     - 260.8
     - 20.6
     - 75.5
     - 9.5
   * - ``u_part3``
     - 400.9
     - 29.2
     - 131.5
     - 260.5
     - 20.6
     - 75.2
     - 9.5
   * - ``u_part4``
     - 406.9
     - 29.2
     - 137.5
     - 263.9
     - 20.6
     - 78.6
     - 9.5
   * - ``u_part5``
     - 398.2
     - 29.2
     - 128.8
     - 261.8
     - 20.6
     - 76.5
     - 9.5
   * - ``u_part6``
     - 394.3
     - 29.2
     - 124.9
     - 250.9
     - 20.6
     - 65.6
     - 9.5
   * - ``u_part7``
     - 410.6
     - 29.2
     - 141.2
     - 263.9
     - 20.6
     - 78.6
     - 9.5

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
     - 260.2
     - 68
     - 214.8 to 230.4
     - 38.7
     - 141
     - 214.8 to 232.5
     - 38.9
   * - ``u_mem_jobq.u_regfile/rclk``
     - SS
     - 263.4
     - 93
     - 211.8 to 227.7
     - 43.5
     - 101
     - 212.3 to 225.0
     - 47.2
   * - ``u_mem_jobq.u_regfile/wclk``
     - SS
     - 263.3
     - 93
     - 211.8 to 227.7
     - 43.4
     - 101
     - 212.3 to 225.0
     - 47.1
   * - ``u_mem_result.u_ram/clk``
     - SS
     - 258.3
     - 11
     - 217.1 to 234.0
     - 29.5
     - 96
     - 214.8 to 230.3
     - 37.5
   * - ``u_mem_desc.u_ram/clk``
     - FF
     - 166.6
     - 66
     - 130.2 to 140.3
     - 32.0
     - 141
     - 130.2 to 142.2
     - 32.2
   * - ``u_mem_jobq.u_regfile/rclk``
     - FF
     - 164.1
     - 92
     - 127.4 to 137.9
     - 31.6
     - 101
     - 128.5 to 132.7
     - 33.3
   * - ``u_mem_jobq.u_regfile/wclk``
     - FF
     - 164.1
     - 92
     - 127.4 to 137.9
     - 31.6
     - 101
     - 128.5 to 132.7
     - 33.3
   * - ``u_mem_result.u_ram/clk``
     - FF
     - 164.8
     - 8
     - 131.0 to 140.3
     - 27.7
     - 96
     - 129.0 to 140.2
     - 31.2

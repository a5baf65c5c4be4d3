Clock trees
===========

This record is written by ``scripts/clock_trees.py`` from the clock figures of run ``flat-11``,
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
     - 6952
     - 216.4
     - 227.8
     - 241.5
     - 25.2
   * - ``harq_top``
     - ``clk``
     - SS
     - 7609
     - 249.0
     - 266.9
     - 282.6
     - 33.6
   * - ``harq_top``
     - ``reg_clk``
     - SS
     - 101
     - 263.1
     - 266.8
     - 272.2
     - 9.1
   * - ``harq_part``
     - ``clk``
     - FF
     - 6952
     - 128.8
     - 138.4
     - 148.0
     - 19.2
   * - ``harq_top``
     - ``clk``
     - FF
     - 7609
     - 170.3
     - 185.9
     - 197.2
     - 27.0
   * - ``harq_top``
     - ``reg_clk``
     - FF
     - 101
     - 169.4
     - 174.6
     - 177.7
     - 8.4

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
     - 436
     - 225.2
     - 227.8
     - 10.0
     - 62.5
     - yes
   * - ``harq_top``
     - ``clk``
     - SS
     - 1317
     - 264.7
     - 266.9
     - 17.9
     - 62.5
     - yes
   * - ``harq_top``
     - ``reg_clk``
     - SS
     - 86
     - 266.6
     - 266.8
     - 5.4
     - 250.0
     - yes
   * - ``harq_part``
     - ``clk``
     - FF
     - 436
     - 137.6
     - 138.4
     - 9.7
     - 62.5
     - yes
   * - ``harq_top``
     - ``clk``
     - FF
     - 1317
     - 183.4
     - 185.9
     - 15.6
     - 62.5
     - yes
   * - ``harq_top``
     - ``reg_clk``
     - FF
     - 86
     - 174.3
     - 174.6
     - 5.2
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
     - 409.9
     - 25.2
     - 143.0
     - 267.6
     - 19.2
     - 81.7
     - 10.0
   * - ``u_part1``
     - 410.7
     - 25.2
     - 143.8
     - 261.4
     - 19.2
     - 75.5
     - 10.0
   * - ``u_part2``
     - 405.1
     - 25.2
     - 138.2
     - 267.6
     - 19.2
     - 81.7
     - 10.0
   * - ``u_part3``
     - 411.1
     - 25.2
     - 144.2
     - 266.9
     - 19.2
     - 81.0
     - 10.0
   * - ``u_part4``
     - 407.8
     - 25.2
     - 140.9
     - 270.6
     - 19.2
     - 84.7
     - 10.0
   * - ``u_part5``
     - 411.2
     - 25.2
     - 144.3
     - 267.1
     - 19.2
     - 81.2
     - 10.0
   * - ``u_part6``
     - 411.0
     - 25.2
     - 144.1
     - 267.4
     - 19.2
     - 81.5
     - 10.0
   * - ``u_part7``
     - 412.4
     - 25.2
     - 145.5
     - 268.8
     - 19.2
     - 82.9
     - 10.0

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
     - 254.7
     - 74
     - 217.3 to 234.5
     - 24.1
     - 141
     - 224.7 to 234.6
     - 24.1
   * - ``u_mem_jobq.u_regfile/rclk``
     - SS
     - 258.5
     - 36
     - 217.3 to 235.6
     - 29.8
     - 101
     - 218.5 to 237.4
     - 32.1
   * - ``u_mem_jobq.u_regfile/wclk``
     - SS
     - 258.5
     - 36
     - 217.3 to 235.6
     - 29.8
     - 101
     - 218.5 to 237.4
     - 32.1
   * - ``u_mem_result.u_ram/clk``
     - SS
     - 255.9
     - 19
     - 217.3 to 237.9
     - 23.6
     - 96
     - 224.6 to 234.6
     - 25.6
   * - ``u_mem_desc.u_ram/clk``
     - FF
     - 158.3
     - 73
     - 133.4 to 143.3
     - 19.5
     - 141
     - 135.4 to 143.4
     - 17.9
   * - ``u_mem_jobq.u_regfile/rclk``
     - FF
     - 155.8
     - 34
     - 133.0 to 142.3
     - 17.9
     - 101
     - 133.0 to 140.6
     - 19.5
   * - ``u_mem_jobq.u_regfile/wclk``
     - FF
     - 155.9
     - 34
     - 133.0 to 142.3
     - 18.0
     - 101
     - 133.0 to 140.6
     - 19.6
   * - ``u_mem_result.u_ram/clk``
     - FF
     - 159.7
     - 17
     - 133.4 to 143.3
     - 19.7
     - 96
     - 135.7 to 143.4
     - 18.5

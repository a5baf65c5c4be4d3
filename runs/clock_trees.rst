Clock trees
===========

This record is written by ``scripts/clock_trees.py`` from the clock figures of run ``flat-10``,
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
     - 6936
     - 197.5
     - 210.0
     - 231.7
     - 34.2
   * - ``harq_top``
     - ``clk``
     - SS
     - 7609
     - 243.2
     - 260.1
     - 277.8
     - 34.6
   * - ``harq_top``
     - ``reg_clk``
     - SS
     - 101
     - 265.9
     - 269.4
     - 273.8
     - 8.0
   * - ``harq_part``
     - ``clk``
     - FF
     - 6936
     - 116.5
     - 126.7
     - 140.2
     - 23.7
   * - ``harq_top``
     - ``clk``
     - FF
     - 7609
     - 162.7
     - 174.6
     - 184.9
     - 22.2
   * - ``harq_top``
     - ``reg_clk``
     - FF
     - 101
     - 172.0
     - 176.6
     - 179.1
     - 7.1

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
     - 206.4
     - 210.0
     - 11.1
     - 62.5
     - yes
   * - ``harq_top``
     - ``clk``
     - SS
     - 1317
     - 260.6
     - 260.1
     - 17.7
     - 62.5
     - yes
   * - ``harq_top``
     - ``reg_clk``
     - SS
     - 86
     - 269.2
     - 269.4
     - 4.5
     - 250.0
     - yes
   * - ``harq_part``
     - ``clk``
     - FF
     - 431
     - 124.6
     - 126.7
     - 9.3
     - 62.5
     - yes
   * - ``harq_top``
     - ``clk``
     - FF
     - 1317
     - 175.3
     - 174.6
     - 11.9
     - 62.5
     - yes
   * - ``harq_top``
     - ``reg_clk``
     - FF
     - 86
     - 176.3
     - 176.6
     - 4.6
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
     - 399.7
     - 34.2
     - 139.6
     - 255.5
     - 23.7
     - 80.9
     - 11.1
   * - ``u_part1``
     - 396.2
     - 34.2
     - 136.1
     - 244.5
     - 23.7
     - 69.9
     - 11.1
   * - ``u_part2``
     - 403.9
     - 34.2
     - 143.8
     - 257.5
     - 23.7
     - 82.9
     - 11.1
   * - ``u_part3``
     - 405.6
     - 34.2
     - 145.5
     - 259.1
     - 23.7
     - 84.5
     - 11.1
   * - ``u_part4``
     - 399.1
     - 34.2
     - 139.0
     - 257.5
     - 23.7
     - 82.9
     - 11.1
   * - ``u_part5``
     - 402.3
     - 34.2
     - 142.2
     - 257.7
     - 23.7
     - 83.1
     - 11.1
   * - ``u_part6``
     - 402.6
     - 34.2
     - 142.5
     - 259.5
     - 23.7
     - 84.9
     - 11.1
   * - ``u_part7``
     - 402.1
     - 34.2
     - 142.0
     - 256.5
     - 23.7
     - 81.9
     - 11.1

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
     - 232.4
     - 68
     - 202.0 to 222.6
     - 20.5
     - 141
     - 202.8 to 221.7
     - 21.3
   * - ``u_mem_jobq.u_regfile/rclk``
     - SS
     - 242.1
     - 98
     - 198.0 to 223.1
     - 33.9
     - 101
     - 202.8 to 215.8
     - 35.2
   * - ``u_mem_jobq.u_regfile/wclk``
     - SS
     - 242.7
     - 98
     - 198.0 to 223.1
     - 34.5
     - 101
     - 202.8 to 215.8
     - 35.8
   * - ``u_mem_result.u_ram/clk``
     - SS
     - 234.1
     - 9
     - 202.0 to 221.2
     - 17.5
     - 96
     - 204.3 to 221.6
     - 23.2
   * - ``u_mem_desc.u_ram/clk``
     - FF
     - 145.5
     - 68
     - 121.3 to 133.0
     - 17.9
     - 141
     - 122.2 to 130.5
     - 17.8
   * - ``u_mem_jobq.u_regfile/rclk``
     - FF
     - 150.7
     - 98
     - 117.0 to 130.9
     - 25.3
     - 101
     - 121.9 to 126.2
     - 26.9
   * - ``u_mem_jobq.u_regfile/wclk``
     - FF
     - 151.2
     - 98
     - 117.0 to 130.9
     - 25.8
     - 101
     - 121.9 to 126.2
     - 27.4
   * - ``u_mem_result.u_ram/clk``
     - FF
     - 148.4
     - 6
     - 128.7 to 132.8
     - 18.5
     - 96
     - 125.4 to 129.9
     - 20.4

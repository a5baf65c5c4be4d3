Integration notes
=================

``harq_top`` is a hard block of the modem chip in ASAP7, routed to GDS, with
its eight carrier partitions (``harq_part``, ``u_part0`` to ``u_part7``)
placed inside it as hard blocks of their own. It runs on two clocks, the core
clock ``clk`` at 800 MHz and the register port clock ``reg_clk`` at 200 MHz,
asynchronous to each other, and takes its supply from the chip's grid on its
M9 straps. The chip sees only the top's pins: every partition pin faces the
top's own strip.

Every figure below names the run that made it, as listed in the table of
runs. The tables included from ``doc/generated/`` are written by
``make pin-order`` from the final DEF and by ``make port-budgets`` from the
constraints, and each names its sources in its first line. They are built
under ``build/docs/generated`` and copied here by ``make records``.

Outline and placement
---------------------

The block is a rectangle with its long side west to east. The partitions
stand in one row, orientation R0, on a 60.48 um strip of standard cells
along the south edge that holds the top's own logic and every bus that runs
west to east. Its signal pins stand on its four edges, and it has no
supply pins: the chip's grid meets its mesh.

.. include:: generated/outline_harq_top.rst

The derivation of the outline, the strip and the channels is given in the
top-level floorplan. The partition's own outline is given with its pins in
the pin order.

Pins
----

Each interface stands on the edge that faces its partner outside the
block, as the requirements place them: LLR in, grant and occupancy release
on the west, LLR out and the decoder ports on the east, feedback on the
north, and the register port, clocks, resets and scan on the south. The
table above gives the interfaces on each edge.

West and east pins alternate between M4 and M6 and are spread evenly over
their stretches of the edge. North pins alternate between M5 and M7 about
0.384 um apart, and south pins stand on M5, 0.576 um apart. The table above
gives the smallest step on each edge, and the pin order lists the layer and
position of every bit.

Supply
------

The top's power grid ends in a mesh of 1.6 um straps on M8 (horizontal) and
M9 (vertical), VDD and VSS in turn (``flow/top/pdn.tcl``). The M9 straps
are 10.8 um apart for each net, and the M8 pitch is the one near 10.8 um
that centres a pair over the north margin. The straps of the layout are
listed in the supply table above. Below the mesh, M5 straps feed the strip
and M7 straps over each partition land on its M6 supply pins.

The chip's grid must land on the M9 straps from above. The sign-off's
analysis feeds each net at the block's bump points: a 16 um pad every
50 um in x and y for each rail, VDD at (25 + 50 *i*, 25 + 50 *j*) um and VSS
25 um east of it, each feeding every M9 strap of its net under the pad at
three points 6 um apart (``flow/top_bumps.py``, committed as
``signoff/harq_top.bumps.toml``). The chip must feed the mesh at least that
densely. The analysis takes the supply at those points as ideal, so the
chip's own drop above them is outside the block's budget.

The block's static IR drop is limited to 3% of the supply for each rail. It
is shared out as 2% for the top, from the bump points to the partitions'
supply pins, and 1% inside each partition, from its M6 pins to its cells,
because the drops of the two levels add.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - static drop, worst rail
     - power on the workload
     - run
   * - ``harq_top``
     - 2%
     - 0.70% (4.92 mV)
     - 219.3 mW, of which 204.1 mW in the eight partitions
     - ``signoff-top-8``
   * - ``harq_part``
     - 1%
     - 0.44% (3.07 mV)
     - 25.5 mW, of which 18.0 mW in the memories
     - ``signoff-part-8``

Both were analysed at the typical corner (0.7 V), with the activity of the
bench's sustained workload and 3 mW added for each active memory.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - serves
   * - ``clk``
     - south edge, centre
     - 1.25 ns (800 MHz)
     - all logic but the port side of the register interface
   * - ``reg_clk``
     - south edge, beside ``clk``
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - the register port
   * - scan shift
     - both pins, driven in step
     - 10 ns (100 MHz)
     - the scan chains

``clk`` is distributed along the strip as one tree that feeds the top's
registers and, through a buffer of its own each, the eight partitions'
clock pins. The partitions' registers run 133 to 147 ps behind the top's at
SS, which the partition port budgets carry as 150 ps. ``reg_clk`` has a tree of its own,
balanced to the mean of the core registers so that shift can pass between
the two. The latency is the arrival of the rising edge at the registers'
clock pins, from the block's clock pin, midway between early and late
with the 5% derates.

.. list-table:: Clock latency at the registers (ps), run ``timing-91a790e`` on the layouts of ``fc3b70f``
   :header-rows: 1

   * - registers
     - clock
     - SS, mean (range)
     - FF, mean (range)
   * - ``harq_top``, own
     - ``clk``
     - 252.3 (234.3 to 279.8)
     - 178.1 (161.8 to 199.9)
   * - ``harq_top``, own
     - ``reg_clk``
     - 256.7 (254.8 to 262.8)
     - 168.0 (165.4 to 170.7)
   * - ``u_part0`` to ``u_part7``
     - ``clk``
     - 385.3 to 399.1 (means of the copies)
     - 251.8 to 266.6 (means of the copies)

The tree figures of each run are in the clock tree record.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain.
Both are asynchronous and active low at the pin, each has its own two-stage
synchronizer, and each must be held for at least four cycles of its clock
with that clock running.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``rst_n``
     - Every ``clk`` register of the top and the partitions returns to its
       reset value, and work in flight is lost. ``grant_ready`` and
       ``occ_ready`` stay low for at least 256 + ``DRAIN_CYCLES`` cycles,
       while the partitions clear their descriptor and result banks and
       results are discarded. The occupancy budgets restart at zero and
       must be written before a job can leave. The register port keeps
       working.
   * - ``reg_rst_n``
     - The register port drops an access in flight without acknowledging
       it, and takes a new request once the core side is idle. Grants,
       jobs, results, feedback and configuration go on untouched.

The combining memory controller and the decoders must be reset together
with ``rst_n``, because the occupancy budgets restart from zero. The
outcome at each port is given in the interface description (section Resets
at the ports), and the rules in the specification (section Clocks and
resets).

Port budgets
------------

The block's input and output delays are shares of each clock's period,
counted from the mean clock arrival at the block's registers, as the
requirements give them. The tables are written from the modes of the top's
sign-off configuration. The port budgets of the partitions, which stay
inside the block, are given in the partition port budgets.

.. include:: generated/budgets_harq_top.rst

``rst_n`` and ``reg_rst_n`` reach only their synchronizers, so they carry a
bound of one core period instead of a budget in ``func`` and ``mbist``.
``test_mode`` and ``scan_en`` must be 0 in functional operation and during
BIST.

Register map
------------

The register port is a four-phase request and acknowledge on ``reg_clk``
with a 16-bit byte address and 32-bit data. The block decodes
``reg_addr[11:0]`` and needs ``reg_addr[15:12]`` at 0: ``reg_addr[11:8]`` is
0 for the top's registers and *p* + 1 for partition *p*, so the block takes
addresses 0x0000 to 0x08FF. The chip's register bus must map a window of
4 KB onto the port with ``reg_addr[15:12]`` at 0. Any other address in the
window reads 0, ignores a write and is acknowledged. The registers are
listed in the specification (section Register port), and the BIST sequence
in the memory BIST map.

Routing over the block
----------------------

The block routes its signals and clocks on M1 to M7, with supply straps on
M1, M2, M5 and M7, and the partitions inside it use M1 to M6, so the chip
must treat M1 to M7 as blocked over the whole die. M8 and M9 carry only the
supply mesh, whose straps take 1.6 um of every 5.4 um on each layer
and are located by the supply table. The sign-off's limits hold the block
to these layers (top routing layer M7, top supply layer M9).

Hand-off views
--------------

``make handoff`` copies the views of each level of the design that ships,
the last ECO's partition and the top that holds it, from its final
database into ``build/handoff/harq_top/`` and ``build/handoff/harq_part/``,
with a MANIFEST that lists each file, its purpose and its SHA-256, and the
verdicts of the check of the timing views against the final netlist and of
the check of the self-contained constraints against the copies.

.. list-table::
   :header-rows: 1

   * - view
     - file in each level's folder
   * - layout, the top's with each partition's own layout in place
     - ``LEVEL.gds``
   * - LEF abstract
     - ``LEVEL.lef``
   * - timing views, one corner each, written without a driving cell
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
   * - final netlist and its parasitics
     - ``LEVEL.v``, ``LEVEL.spef``
   * - constraints of ``func``, ``shift`` and ``mbist``, with the files that
       they source
     - ``sdc/``
   * - the same constraints at SS, TT and FF in plain SDC, with the
       reference register of the port budgets resolved, checked to give the
       copies' slack
     - ``sdc/LEVEL_MODE_CORNER.sdc``
   * - pins, scan chains, memory BIST
     - the documents Pin order, Scan chains and Memory BIST map

The chip integrates ``harq_top`` by its LEF and Liberty. The top's views
are held to its netlist with parasitics within 2 ps at each corner; the
result of the signed build is in the hand-off record.

Estimates
---------

The kit's memories come with one timing view, at the typical corner. Every
figure on a path into or out of a memory is therefore an estimate: the
sign-off derates the memories by 10% instead of 5%, and the layout keeps a
margin of 60 ps on the paths into them. Power and IR drop count each
memory at 3 mW on top of its view's own figure, and the activity comes from
the bench's workload rather than from the chip's traffic, so both are
estimates as well. The block is not yet signed off, and its open items are
listed in the README and in ``signoff/pending``.

Pin order
=========

Every signal pin of ``harq_top`` stands on the edge that faces its partner
outside the block, and the pins of each interface follow the data flow along
that edge. The partition ``harq_part`` has all its signal pins on its south
edge, which faces the top's strip, and its supply pins on M6 over its whole
area. The rules behind the placement are given in the top-level floorplan
(section Pins) and in the partition's pin script, ``flow/part/pins.tcl``.

.. list-table::
   :header-rows: 1

   * - edge of ``harq_top``
     - interfaces
     - layers
   * - west
     - LLR in across the strip, then grant and occupancy release above it
     - M4 and M6 in turn
   * - east
     - LLR out across the strip, then each decoder's jobs and results in a
       band of its own, decoder 0 lowest
     - M4 and M6 in turn
   * - north
     - feedback, centred on the centre channel, where its output register
       stands
     - M5 and M7 in turn
   * - south
     - clock, resets and test controls at the centre, the register port east
       of them, and the scan pins of each partition's chains under that
       partition
     - M5

The tables below are written by ``scripts/pin_order.py`` from the final DEF
of each level (``make pin-order``), and each names the layout run it was
read from. A position is the centre of the pin along its edge, from the
die's south-west corner: x on the south and north edges, y on the west and
east edges. The script stops without a table when a signal pin is not
placed, does not touch exactly one edge of the die, or does not belong to
exactly one interface, so every pin in the DEF appears below.

The interfaces are those of the interface description for ``harq_top`` and
those of the specification's partition ports, grouped as in the partition's
port constraints, for ``harq_part``.

``harq_top``
------------

.. include:: generated/outline_harq_top.rst

.. include:: generated/pins_harq_top.rst

``harq_part``
-------------

.. include:: generated/outline_harq_part.rst

.. include:: generated/pins_harq_part.rst

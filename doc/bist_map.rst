Memory BIST map
===============

Each partition runs March C- on its three memories in parallel, so one start
over the register port tests all 24 macros of ``harq_top`` at once. The
march is up w0; up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0);
down r0, ten operations a word. The engine in each partition
(``mbist_eng``) walks the 256 addresses of the two banks, one operation a
cycle, and the 64-word job queue takes the operations on its addresses 0
to 63 in the same walk. Every macro is therefore done after the same
2,560 cycles, and ``BIST_CYCLES`` adds the start and status pipeline of the
top. The collar of each memory is the multiplexer in its wrapper, selected
while the engine runs.

Macro *n* is macro *m* of partition *p*, with *n* = 3 *p* + *m*, and its
result is bit *n* of ``BIST_FAIL``: 1 when a read returned a word other than
the one the march wrote, 0 when every read matched. The bit is valid once
``STATUS`` shows the run done, and reads 0 until its partition's march
ends. The start
is refused unless the block is ready and idle. The register addresses are
those of the port's 16-bit address, with bits 11:8 at 0 for the top's
registers. What else the block does during a run is given in the
specification (section Memory BIST).

Map
---

``scripts/bist_map.py`` writes the tables (``make bist-map``). It takes the
order of the memories from the RTL: the engine's fail bit of each memory,
the wrapper that takes that bit's BIST ports, and the macro inside the
wrapper. It follows each partition's fail bits through the top's BIST
controller to ``BIST_FAIL``, and reads the register addresses and the
``STATUS`` bits from the register file. It stops without a table when the
specification, the RTL and the gate-level BIST bench give different
addresses or macro names, when the partition netlist lacks one of the
macros under its RTL name, or when the top netlist does not hold every
partition of the RTL.

.. include:: generated/bist_map.rst

Check against the gate-level runs
---------------------------------

The gate-level BIST bench (``make gate-mbist``) runs the sequence above on
the final netlists of both levels and prints each macro's index, partition,
bank and result, and the value of ``BIST_FAIL``. It runs twice at each of the
two corners (SS and FF): with every memory model sound
(``build/gate/<corner>/mbist.bench``), and with a model of the result bank
that holds bit 9 of word 77 at 1 in ``u_part5`` alone
(``build/gate/<corner>/mbist_stuck.bench``). These bench logs hold the
bench's lines and those of the timing judge without the simulator's own
messages.

``make bist-map-check`` holds the map against all four logs. For each log it
checks that every macro of the map is reported once, with the partition and
bank that the map gives it, that a macro reads fail exactly when the map's
fail bit is set in the ``BIST_FAIL`` value that the bench read, that the
sound run has no failing macro and the faulty run fails exactly the result
bank of ``u_part5``, and that ``BIST_CYCLES`` is at least the march's
2,560 cycles. ``BIST_CYCLES`` is counted in core cycles, so it must be the
same in every log.

A missing log of either run at either corner fails the check. Each log must
hold the bench's pass line, naming the corner that the log stands for, and
the pass line of the timing checks. Besides the bench's own lines, the check
takes only the figures of the timing checks. Any other line, such as a line
of the simulator's own, fails it. Its report is
``build/docs/bist_map_check.txt``. The corners and the log paths are set by
``DOCS_CORNERS``, ``DOCS_MBIST_LOG`` and ``DOCS_MBIST_STUCK_LOG`` in
``scripts/docs.mk``, where ``%`` stands for the corner.

The check covers the index, partition and bank of every macro, and the
start and read sequence as the bench performs it. A fault is put into one
macro only, so the runs confirm the fail bit of macro 16 from the netlist.
For the other 23 macros the bit order rests on the RTL as the map reads it.
The march runs on the project's behavioural memory models, because the kit
has no netlist of its memories.

Results
-------

The map in this document was written from the final netlists of run
``layout-b9e2e1c-tree``, and the check passed against the gate-level BIST
runs of the same netlists. Every macro passed in the sound run, with
``BIST_FAIL`` at 0x000000, and the faulty run failed macro 16 alone, with
``BIST_FAIL`` at 0x010000. Both read ``BIST_CYCLES`` as 2,565, which is the
march's 2,560 cycles and the 5 cycles of the start and status pipeline.

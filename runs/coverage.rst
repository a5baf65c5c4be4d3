Coverage
========

The check counts the RTL's lines and branches (both arms of every ``if`` and
``?:``, every case item) reached by all runs of a level's bench together,
with each module counted once however many instances it has. Both levels
need 90% of each.

Runs
----

Runs ``coverage-top-1`` and ``coverage-part-1`` on the working tree, with the
RTL of ``3a832fe`` (``signoff run CONFIG --only coverage``). The top's run used a
copy of its configuration with ``signoff/harq_top.coverage.toml`` included.
The top has the twelve runs of its bench. The partition has the one run that
its design file lists, the workload, seen through the eight instances in the
top.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - lines
     - branches
     - points left out
   * - ``coverage-top-1``
     - ``harq_top``
     - 99.8% (1,486 of 1,489)
     - 99.1% (565 of 570)
     - 16 of 881
   * - ``coverage-part-1``
     - ``harq_part``
     - 97.0% (748 of 771)
     - 95.2% (295 of 310)
     - none

Most of the partition's misses lie in the BIST sequence, which the workload
does not start. The top's runs reach all of them but the saturating counter
of ``part_regs``.

Exclusions
----------

``signoff/harq_top.coverage.toml`` leaves out two groups of points. The
partition needs none.

.. list-table::
   :header-rows: 1

   * - module
     - points
     - reason
   * - ``rst_ctl``
     - 14, the ``test_mode`` arms of the reset selects
     - ``test_mode`` is 1 only in scan test, where the pins drive the resets
       directly. Functional operation and BIST require it at 0.
   * - ``mbist_ctl``
     - 2, ``BIST_CYCLES`` stopping at 65535
     - The march has a fixed length of 2,560 cycles, so no run reaches the
       limit.

Points not reached
------------------

These points of the top's run are reachable and have no test yet. Both
levels pass without them.

.. list-table::
   :header-rows: 1

   * - place
     - what reaches it
   * - ``occ_budget.sv`` lines 65 to 67
     - a budget write smaller than the charge of a job dispatched in the same
       cycle. The specification does not say what the count and
       ``OCC_ERROR`` become then, so the bench cannot check it.
   * - ``occ_budget.sv`` line 69, saturating arm
     - a release that passes 65535 in the cycle of a charge to the same
       budget. The bench sees the charge only when the job leaves its port,
       so it cannot place the two in one cycle.
   * - ``part_regs.sv`` line 72 and ``reg_file.sv`` lines 280 and 281,
       saturating arms
     - 65,535 stale results, expired jobs or discarded results. The stale
       and discarded counts could be reached with injected results in about
       16,400 cycles each, which would add about a fifth to the bench's
       time.

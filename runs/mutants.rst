Mutants
=======

Run ``mutants-1`` at commit ``94d1686`` (``make mutants``, 37 minutes on four
threads) drew 30 mutants over all modules and 20 more in control logic. The
control draw passed with 15 of 20 caught (75%, at least 70 needed). The draw
over all modules failed with 21 of 30 caught (70%, at least 85 needed), and
one more was proved equivalent::

    FAIL  mutants      1 of 2 items passed, 2197 s
            fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)

The failure is listed in ``tb/pending`` until the bench catches more. The
design is not changed to remove a mutant. Each survivor and the test that
it asks for:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - test needed
   * - 0
     - bit 6 of ``TIMEOUTS`` in one partition stuck at 0
     - read ``TIMEOUTS`` of every partition after more than 64 timeouts
   * - 5
     - expiry candidate of ready-list entry 7 stuck at 0
     - fill one partition's ready list with unsent jobs that all expire
   * - 6
     - code block 28 of a CBG never expanded first
     - CBGs of 29 to 32 code blocks whose earlier blocks passed
   * - 10
     - a slot's cut-off always counted as reached
     - check that no CBG times out before its cut-off in a partition with
       grants of far deadlines
   * - 12
     - feedback buffer head selection when one word is queued
     - feedback back-pressure with one word per partition
   * - 14
     - bit 14 of the rebuilt feedback deadline stuck at 0
     - deadlines with bit 14 set, checked in the feedback word
   * - 16
     - ``grant_q`` reports empty
     - a grant that waits in ``grant_q`` behind a busy transport block, then
       an idle check and a BIST start
   * - 19
     - bit 19 of ``BIST_FAIL`` inverted on a start
     - BIST with a failing macro in partition 6, read back per macro
   * - 20
     - job queue read enable held on during BIST
     - gate-level BIST with a model that corrupts on a stray read

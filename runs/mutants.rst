Mutants
=======

Run ``mutants-1`` at commit ``94d1686`` (``make mutants``, 37 minutes on four
threads) drew 30 mutants over all modules and 20 more in control logic. The
control draw passed with 15 of 20 caught (75%, at least 70 needed). The draw
over all modules failed with 21 of 30 caught (70%, at least 85 needed), and
one more was proved equivalent::

    FAIL  mutants      1 of 2 items passed, 2197 s
            fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)

The design is not changed to remove a mutant. Each survivor and the test that
it asked for:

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

Tests added
-----------

Every mutant sits in one instance, so a test on one carrier reaches only one
partition's copy. An interim run (``mutants-2``, working tree) caught only
mutant 0 of the nine, with 22 of 30 over all modules, because the first new
tests each used a single carrier. The tests that followed run on every
carrier:

.. list-table::
   :header-rows: 1

   * - mutant
     - what the mutant does, read from the mutated netlist
     - test, and the run that catches it
   * - 0
     - ``TIMEOUTS`` of partition 4 loses bit 6
     - 72 CBGs past their cut-off on arrival in every partition, then the
       audit reads ``TIMEOUTS`` (``expiry``)
   * - 5
     - entry 7 of partition 2's ready list never expires
     - every carrier's budget at 0 and a grant of 32 jobs that expire
       together on each (``expiry``)
   * - 6
     - in partition 2 a CBG whose first code block with work is 28 loses it
     - on every carrier, 32 code blocks of which 28 and 30 fail, then the
       retransmission (``retx``)
   * - 10
     - slot 6 of partition 0 never reaches its cut-off
     - all 16 slots of every partition held past their cut-off with their
       results withheld (``expiry``)
   * - 12
     - the top's feedback buffer picks the wrong head
     - all 128 slots closing at their cut-offs together, so that every
       partition offers feedback at once (``expiry``), and the traffic runs
       once ``reg_clk`` drifts (``urgent``)
   * - 14
     - partition 5 clears bit 14 of the rebuilt deadline
     - the code block 28 test with deadlines 16,444 ticks ahead (``retx``)
   * - 19
     - ``BIST_FAIL`` bit 19 toggles in every cycle but the start
     - ``BIST_FAIL`` read while BIST runs, and ``reg_clk`` at 5.03 ns so that
       its phase to ``clk`` drifts (``bist``, ``regs``)

Mutant 19 needed the clock change as well. With ``reg_clk`` at exactly four
``clk`` periods every read sampled the toggling bit at the same parity and
saw 0. Three more checks catch control mutants of the same draw:

- every slot of every partition in use, with a grant waiting for a slot
  (106, which lets the waiting grant take a used slot);
- then new data for the transport block of each slot, which must wait
  although a slot is free, with deadlines 352 ticks ahead (97, which clears
  bit 8 of slot 15's stored cut-off);
- ``BIST_CYCLES`` held to 2,560 cycles plus 32 for the start and done
  stages (92, which slows partition 1's march to 2,821 cycles).

Run mutants-3
-------------

Run ``mutants-3`` on the working tree, with the RTL of ``3a832fe``
(``signoff run -j 4 signoff/harq_top.toml --only mutants``, 16 minutes on
four threads), passed both draws. Its one failed item was the row of ``tb/pending``, which had
nothing left to cover and has been removed::

    all pass 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    pending/* fail nothing fails under the pending row harq_top:mutants: remove the row

.. list-table::
   :header-rows: 1

   * - draw
     - ``mutants-1``
     - ``mutants-3``
     - bar
   * - all modules
     - 21 of 30 (70%)
     - 28 of 30 (93%)
     - 85%
   * - control logic
     - 15 of 20 (75%)
     - 18 of 20 (90%)
     - 70%

The run took 16 minutes against 37, because the bench now compiles in about
two minutes instead of sixteen. Mutant 24 (a ``job_disp`` empty term) was
again proved equivalent. A variable of the ``retx`` run was renamed after
this run, with no change to what the run does.

Survivors left
--------------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why it survives
   * - 16
     - ``empty`` of partition 0's grant queue stuck at 1
     - It only feeds the partition's idle flag. A queued grant with every
       other part of the partition idle lasts one cycle, while the grant
       passes the input register, and no port or register read can be aimed
       at that cycle.
   * - 20
     - read enable of partition 6's job queue macro held at 1
     - The extra reads change no output. The job queue and the BIST compare
       take read data only in the cycle after their own reads, and the
       memory model has no read side effects. The check's analysis did not
       settle it in its time.
   * - 96 (control)
     - ``dec_any`` of partition 0 stuck at 1, so a decision without work is
       passed to the expander
     - A CBG reaches the decision without work only when all its code
       blocks passed while it stayed unacknowledged, and no run produced
       that state.
   * - 98 (control)
     - one term of the open-CBG table's two-free-entries test lost in
       partition 3
     - It shows only when exactly two entries are free and both lie where
       the term was lost. The second opening then waits for a further free
       entry, a stall that no port shows. A test would fill the table to 30
       entries with results held and send a grant of two CBGs.

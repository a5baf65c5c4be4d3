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
     - ``dec_any`` of partition 0 stuck at 1 in the decision's valid term,
       so a decision without work is passed to the expander
     - No output changes. The decision register still empties through its
       own release, which reads ``dec_any``, and the expander takes a
       decision without work only while it is idle and stays idle after it.
       Its data registers are rewritten at the next real load before they
       are read. A copy of the RTL with exactly this change in ``u_part0``
       gave the same job, result and feedback traces as the unchanged RTL
       in three probe sequences, one of them loading the empty decision.
   * - 98 (control)
     - one term of the open-CBG table's two-free-entries test lost in
       partition 3
     - It shows only when exactly two entries are free, both in one aligned
       pair, while an opening is in flight. The next descriptor read then
       waits one cycle, until that opening is written. The specification
       bounds only a grant's first job, which this read never is, and gives
       the CBG rate only as a maximum.

Survivors 96 and 98 were examined again on the top's draw of commit
``e5bf298`` (``signoff run -j 4 signoff/harq_top.toml --only mutants``, 1,021
s), which gave 27 of 30 over all modules with one more proved equivalent,
and 18 of 20 in control logic, with survivors 16, 20 and 25 and control 96
and 98. The partition's draw of the same commit gave 26 of 30 and 18 of 20
(survivors 4, 23, 24 and 25, control 98 and 105). No test was added, since
neither change has an outcome that the specification fixes.

Defects found by the probes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The probes for survivor 96 ran in a scratch copy of the design, outside the
bench, and found two faults of the frozen design. The first is mended by the
ECO ``new_data`` (``runs/eco_new_data.rst``), whose bench has a case for it in
the retransmission run. The second is mended by the ECO ``late_grant``
(``runs/eco_late_grant.rst``) for a grant at the head of the grant queue, with
cases in the expiry run. The cases that it leaves are listed there and in the
specification's Late grants.

1. **New data combined onto older pass bits.** A decision without work
   arises in one legal sequence: grant 1 with NDI 0 and two CBGs whose
   code blocks all pass, grant 2 of the same transport block with NDI 1
   and one CBG, grant 3 with NDI 0 and two CBGs. CBG 1's descriptor still
   holds NDI 0 from grant 1, so the decision rule (specification,
   Descriptor read-modify-write) combines grant 3's CBG 1 onto the pass
   bits of grant 1's data. The probe saw one job (CBG 0 only) and a
   feedback word that acknowledges both CBGs, so new data was acknowledged
   without a decode. The specification's rules settled by the protocol
   models clear every all-passed bit of the transport block on new data,
   which this outcome contradicts. The message model keeps two CBGs in
   every grant and did not reach the case. A fix decides new data once per
   transport block, for example from the NDI of CBG 0, which every grant
   with new data transmits, and flushes every CBG of that grant.
2. **Feedback after its deadline behind a blocked expander.** With one
   partition's budget at 0, a grant of 64 jobs with a far cut-off fills its
   job queue and ready list, a grant of new data with two CBGs of 32 code
   blocks follows, and its second decision waits for the expander. A third
   grant of one CBG cannot start its descriptor walk until then, and its
   feedback word left at tick ``027b`` against a deadline of ``0078``,
   about 8,200 cycles late (the bench's deadline check failed the probe).
   The specification requires the word to leave before the feedback
   deadline. The cut-off of a grant that has not started is not watched.

Register reset of the crossing
------------------------------

A draw of the top with the ``rst_bypass`` wrapper in place left survivor 25
over all modules: ``pipe_rst`` of ``u_rst_ctl.u_reg_core_bypass`` stuck at 0,
so that ``reg_rst_n`` no longer resets the ``clk`` side of ``u_reg_if``. The
change was made by hand in a copy of the RTL (``.pipe_rst(1'b0)`` on that
instance) and the bench was built in Verilator as the sign-off builds it.
All twelve runs pass with it, ``rst_reg`` included. The ``clk`` side still
goes idle on its own once the port side's reset drops the crossing request,
and the port side still waits for that idle state, so no acknowledge or read
data of a cut access reaches a later one. The first access after the release
was acknowledged after the same number of cycles in both designs.

The only difference at the ports is whether a write cut in its first cycles
takes effect. A probe run in the copy, which is not part of the bench, raised
a write, asserted ``reg_rst_n`` 1 ns after the ``reg_clk`` edge given as the
gap, and read the register back, 20 writes per gap:

.. list-table::
   :header-rows: 1

   * - gap (``reg_clk`` edges)
     - writes performed, RTL
     - writes performed, mutant
   * - 0
     - 0
     - 0
   * - 1
     - 0
     - 20
   * - 2
     - 0
     - 20
   * - 3
     - 17
     - 20
   * - 4 to 9
     - 20
     - 20

No write was acknowledged before the reset below gap 8. The cut writes of
``rst_reg`` fall on gaps 1 and 2, where ``DRAIN_CYCLES`` reads 501 with the
RTL and 300 with the mutant, and partition 7's ``SB_BASE`` keeps its old value
with the RTL and reads ``00abcdef`` with the mutant. A write held across a
core reset and then cut by ``reg_rst_n`` differs in the same way, when the
register reset comes 28 to 34 ``clk`` cycles after ``rst_n`` is released.

The bench accepts both outcomes, and no check that the documents fix can tell
the two designs apart. The specification (Clocks and resets) says that the
``clk`` side drops an access in flight, and the interface description
(Resets at the ports) that it is dropped without an acknowledge. Neither
gives the cycle from which an access counts as taken by the ``clk`` side. The
RTL itself performs cut writes from gap 3 on without acknowledging them, and a
design that passes the port side's synchronized reset on to the ``clk`` side,
as the specification words it, would perform a write at gap 2 as well. Its
``clk`` side would see the request about one ``reg_clk`` cycle before that
reset exists (worked out from the synchronizer stages, not simulated).
Survivor 25 therefore stays. It can be caught once the specification fixes,
for example, that a write whose ``reg_req`` rose fewer than three ``reg_clk``
cycles before ``reg_rst_n`` was asserted never takes effect. ``rst_reg`` would
then require 501 and the old ``SB_BASE``, which the mutant fails. The bench
was not changed, and its sign-off check on the working tree passed
(``signoff run -j 2 signoff/harq_top.toml --only lock,design,bench``, 16 of
16 items, 382 s).

Partition draw
--------------

The partition's own sign-off configuration draws 30 mutants over the
partition's modules and 20 more in their control logic, and runs the same
twelve bench runs with the partition as ``dut.u_part0`` to ``dut.u_part7``.
A mutant of this draw sits in the module ``harq_part``, so it is present in
all eight partitions at once. Run ``signoff-part-2`` (commit ``d56ec8a``)
caught 23 of 30 over all modules (77%, at least 85 needed) and 18 of 20 in
control logic (90%, at least 70 needed).

Each survivor was rerun on its own against the draw's mutated netlist, with
the bench rebuilt around it. Three of the seven break a guaranteed
behaviour that no run had reached:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - what it breaks, and why the runs missed it
     - test added, and what the run reports
   * - 7
     - bit 8 of the descriptor walk's slot hold stuck at 1
     - Slot 8 stays in use while any decision waits for the expander, so a
       finished grant in slot 8 keeps its transport block busy. No run kept
       a decision waiting while another grant finished.
     - Every carrier's budget at 0 until the last CBG of a grant of 4 x 32
       jobs waits in each partition, then two grants without work for one
       transport block. The second must finish within 300 cycles and
       partition ``STATUS`` must show eight slots in use (``budget``, where
       the second grant gets no feedback and ``STATUS`` reads
       ``000b0901``).
   * - 20
     - code block 4 taken as work in the expander's first-block search
     - A decision whose work starts above code block 4, with block 4
       passed, has its first job renamed to the block number ORed with 4.
       The existing test started at block 28, which already has that bit.
     - A 16-block CBG whose block 8 fails on every carrier, then its
       retransmission (``retx``, which sees a job for block 12 that
       matches no grant and then stops at its watchdog).
   * - 27
     - entry 2 no longer holds back entry 1 in the ready list's expiry pick
     - When entry 2 is the oldest expired entry and entry 1 the next, both
       are dropped in one cycle with one count. ``EXPIRED`` then misses a
       job and the slot keeps a token, so it is never freed. Every earlier
       run refilled the entries in ascending order.
     - Single jobs with cut-offs 3, 5 and 4 ticks ahead in entries 0 to 2
       and a grant of 12 jobs at 6 ticks behind them, with the budgets at
       0. The long grant's later jobs land in entries 0, 2 and 1 and expire
       together. Partition ``STATUS`` must then read ``00000003``
       (``expiry``, where it reads ``00000101``).

Run mutants-part-2
~~~~~~~~~~~~~~~~~~

Run ``mutants-part-2`` on the working tree, with the RTL of ``619e5d9``
(``signoff run -j 4 signoff/harq_part.toml --only mutants``, 7 minutes on
four threads), passed both draws. Its failed item is the row of
``signoff/pending`` for this check, which has nothing left to cover::

    all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    pending/* fail nothing fails under the pending row harq_part:mutants: remove the row

.. list-table::
   :header-rows: 1

   * - draw
     - ``signoff-part-2``
     - ``mutants-part-2``
     - bar
   * - all modules
     - 23 of 30 (77%)
     - 26 of 30 (87%)
     - 85%
   * - control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)
     - 70%

The control survivor that ``signoff-part-2`` numbered 105 is numbered 104
in this run, with the same change. With the added steps the twelve runs
take 15 seconds together in Verilator.

The top's draw was run again on the same tree as ``mutants-4``
(``signoff run -j 4 signoff/harq_top.toml --only mutants``, 17 minutes on
four threads). It kept the figures of ``mutants-3``, 28 of 30 over all
modules with one more proved equivalent and 18 of 20 in control logic, with
the same four survivors (16, 20, 96 and 98 of that draw).

Survivors left in the partition draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

None of these shows at the ports of ``harq_top``, which is where the bench
drives the partitions, and each passed all twelve runs in
``mutants-part-2``.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why it survives
   * - 4
     - bit 1 of the partition's ``bist_fail`` comes out of reset at 1
     - The top takes a partition's failure bits only when its done bit
       rises again during an accepted run, and the start clears
       ``bist_fail`` at the same edge as it drops the done bit. The reset
       value therefore never reaches ``BIST_FAIL``. The specification gives
       no value for the partition's port before its first run.
   * - 23
     - ``fb_valid`` of the feedback builder not cleared by reset
     - The partition then repeats its last send into the first cycle of its
       reset. The partitions enter reset one cycle before the top's centre
       logic, so the stray valid reaches ``fb_merge`` while that is in
       reset itself, and its count's reset wins. In a copy of the RTL with
       this change, ``rst_core`` with seed 1 produced the stray valid in
       partitions 2 and 3 and passed.
   * - 24
     - the tie flop of ready-list entries 4 and 6 comes out of reset at 1
     - The flop is read only while one of the two entries is marked sent,
       so that entry has been inserted since reset, and every insertion
       into either entry rewrites the flop. The reset value is never read.
   * - 25
     - the test for an earlier job than those sent always true
     - With four jobs sent the partition offers its earliest unsent job in
       every cycle. The top puts it in the fifth place and evicts it again,
       unless a head leaves in that cycle, when it fills the gap early. Only
       the timing changes: every run passed, and ``workload`` dispatched
       4,214 jobs where the unchanged design dispatched 4,002, at one job a
       cycle in both. The specification fixes neither the refill delay nor
       the evictions, so no port check can tell the two apart.
   * - 98 (control)
     - read enable of the job queue macro held at 1
     - As mutant 20 of the top draw: the extra reads change no output.
   * - 104 (control)
     - the tie flop of ready-list entries 0 and 4 follows the token at the
       input instead of entry 4
     - It matters only while an urgent job waits unsent in entry 0 or 4
       with a later job sent from the other. The ready list sends an urgent
       job in its first cycle, when the flop still holds the value written
       at the insertion. A test with an urgent job in entry 0, a later job
       sent from entry 4 and three earlier jobs that never fit was tried
       and did not catch it, and was left out. The change would show only
       where the urgent job's first offer is held back by a job already in
       flight to the fifth place, which no run produces.

Runs mutants-part-4 and mutants-top-5
-------------------------------------

The whole sign-off runs ``signoff-part-9`` and ``signoff-top-8`` passed both
bars, but left three control survivors in the partition draw and five
survivors in the top draw that were not yet explained here. Each was read
from the draw's note and tried in the bench, which was built as the sign-off
builds it, around the draw's own mutated design and switched to one mutant at
a time. One bench case was added. The draws were then measured again on the
new bench (``signoff run -j 3 CONFIG --only lock,design,bench,mutants``),
with the draws unchanged. Both passed every item run, the partition's
mutants in 712 s and the top's in 1,597 s::

    mutants-part-4
    PASS  bench        15 of 15 items passed, 324 s
    all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

    mutants-top-5
    PASS  bench        16 of 16 items passed, 476 s
    all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control pass 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

Only partition mutant 97 changed its verdict. Coverage and the gate-level
runs were not run on the new bench.

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
     - bar
   * - partition, all modules
     - 26 of 30 (``signoff-part-9``)
     - 26 of 30 (``mutants-part-4``)
     - 85%
   * - partition, control logic
     - 16 of 20 (``signoff-part-9``)
     - 17 of 20 (``mutants-part-4``)
     - 70%
   * - top, all modules
     - 27 of 30 (``signoff-top-8``)
     - 27 of 30 (``mutants-top-5``)
     - 85%
   * - top, control logic
     - 16 of 20 (``signoff-top-8``)
     - 16 of 20 (``mutants-top-5``)
     - 70%

Test added
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - test, and what the run reports with the mutant
   * - partition 97 (control)
     - bit 0 of slot 9's count of CBGs still to close is set when a cut walk
       reports its unread CBGs. A cut with an even number of CBGs still open
       then leaves the slot one close short, and the grant's feedback word
       never leaves.
     - Nine grants of carrier 4 hold slots 0 to 8 and 30 open CBGs with the
       carrier's budget at 0. A tenth grant in slot 9 opens CBGs 0 and 1,
       waits for room in the open-CBG table and is cut at its cut-off, with
       CBGs 2 and 3 unread. Its word must leave with all four CBGs timed
       out (``expiry``). With the mutant the run reports ``cut_walk_two_open:
       no feedback for grant c4 p9 tb1 ... within 3000 cycles``. No earlier run
       cut a walk in slot 9 with an even count of CBGs still to close, since
       all twelve passed with the mutant.

The case lengthens the ``expiry`` run from 40,347 to 41,164 cycles. In the
bench check of ``mutants-part-4`` the twelve runs took 34.2 s together in the
simulator, against 42.1 s for the unchanged bench in the partition's last
whole run, on a busier machine. The 40 s budget therefore depends on the
load as much as on the bench.

Survivors explained
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why it survives
   * - top 8
     - In the register port's reset guard, bit 2 of the hold count after a
       core reset is ignored, so an acknowledge can enter the four-cycle
       guard two ``reg_clk`` cycles after the port side stops seeing
       ``rst_n`` instead of six.
     - No outcome at the ports changes. The core reset clears the core
       side's acknowledge seven ``clk`` cycles after the assertion, through
       the synchronizer and the reset pipeline, and the port side's copy
       falls at most about two ``reg_clk`` cycles after that side's own view
       of the reset ends (worked out from the synchronizer stages). An
       acknowledge cut by the reset can therefore still be seen for a cycle
       when the shortened hold ends, and the guard then sends the access
       back to wait, because it needs the acknowledge for four more cycles. A
       probe outside the bench swept ``reg_write_cut_by_reset`` over
       ``rst_n`` asserted 15 to 75 cycles after ``reg_req`` and held 2, 3, 5,
       8 or 12 cycles, on ``DRAIN_CYCLES`` and a partition's ``SB_BASE``
       (610 writes). The sweep crosses the end of the write. From 36 cycles
       on (``DRAIN_CYCLES``) and from 40 (``SB_BASE``) every write counted as
       finished before the reset, which cleared it. The read-back
       values, and the cycles in which the read-backs were acknowledged,
       matched those of the unchanged design at every point.
   * - top 107 (control)
     - The guard count starts at 0 instead of 1, so ``reg_ack`` rises one
       ``reg_clk`` cycle later on every access.
     - The interface description gives the acknowledge as a few
       ``reg_clk`` cycles after the request, with no exact count, and a
       longer guard only widens the margin of the rules on a reset
       asserted before ``reg_ack`` rises. ``rst_core`` with the mutant acknowledged
       the cut writes 70 to 78 cycles after the release, against 66 to 74,
       and passed.
   * - top 96 (control)
     - one term of the open-CBG table's two-free-entries test lost in
       partition 3
     - As survivor 98 of ``mutants-3`` above: the next descriptor read
       waits one cycle, and no timing that it changes is specified.
   * - top 102 (control)
     - ``dec_any`` of partition 0 stuck at 1 in the decision's valid term
     - As survivor 96 of ``mutants-3`` above: the expander takes a decision
       without work only while idle, and no output changes.
   * - partition 101 (control)
     - the BIST engine's read enable of the job queue macro held at 1
     - As survivor 20 of the top draw: the extra reads during BIST change no
       output, because the model of the macro has no read side effects and
       the compare takes read data only in the cycle after its own reads.

Survivors still open
~~~~~~~~~~~~~~~~~~~~

Both of these break a rule that the specification fixes, so each needs a
bench case. Neither case was written in this round.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - what it breaks, and the case needed
   * - top 106 (control)
     - Entry 0 of partition 5's open-CBG table takes its freed and
       keeps-held flags from every opening of another entry, not only its
       own.
     - A late passing result that cleared the CBG's held state is
       forgotten when another CBG opens before entry 0 closes, so the CBG
       closes as held and its next transmission is charged only the growth
       of its footprint (specification, Occupancy charging, which charges
       a CBG that a late pass cleared in full). The case needs, on
       carrier 5 and with entry 0 free, a CBG that fails one code block and
       gets a late passing result of its earlier generation while open,
       another grant opening before it closes, and a retransmission whose
       charge is read from ``CARRIER_FREE`` after its dispatch.
   * - partition 107 (control)
     - The equal-cut-off flop of ready-list entries 0 and 4 follows the
       incoming token's cut-off in every cycle without an insertion into
       entry 0.
     - While four jobs are sent, an unsent job in entry 0 that is earlier
       than the sent job in entry 4 but no other sent job is taken as equal
       to it whenever the next incoming token has its cut-off, as the
       grant's own next job has. The partition then holds back a job that
       the specification (Head buffers and the job hand-over) says it
       sends, and
       an urgent job can expire. The case needs four sent jobs that do not
       fit, the three in entries 1 to 3 no later than the urgent job, the
       one in entry 4 later, and an urgent grant of two code blocks whose
       first lands in entry 0.

Draws of the mended RTL
-----------------------

The mend of repeated results and of the buffer state per code block
(``runs/buffer_state.rst``) replaced most of ``cbg_track``, so both draws
changed. Top mutant 106 of the earlier draw named the freed and keeps-held
flags, which no longer exist. On the RTL of ``e290adb`` and the bench of
``7240556``:

.. list-table::
   :header-rows: 1

   * - run
     - whole draw
     - control draw
   * - ``signoff-part-10``
     - 25 of 30 (83.3%, bar 85%)
     - 17 of 20
   * - ``signoff-top-9``
     - 24 of 30 (80.0%, bar 85%)
     - passed

Survivors in the new logic, each a rule of the specification (Occupancy
charging; Results and the open-CBG table) that a bench case must drive:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - case needed
   * - partition 15, top 4 (``u_part1``)
     - a pass that does not merge no longer marks its CBG missing
     - a late pass, then a transmission that must decode that code block
       again, on the carrier of the mutated instance
   * - partition 97 (control), top 104 (``u_part5``)
     - the grew flag, or the level choice of the record, follows other
       entries
     - a grown opening that loses its held job, then a transmission at the
       grown footprint, which must be charged from the prior level
   * - partition 22, 1, 21
     - code blocks 20, 30 and 31 of a result or of a dropped decision
     - CBGs of 21 and 32 code blocks with a late result and a walk cut at
       its cut-off
   * - top 6 (``u_part2``)
     - the first code block of a decision is expanded twice when it is code
       block 27 without a held buffer
     - none: no decision starts there (see below)
   * - top 95, 98, 105
     - an entry's expiry, the room for two openings, a decision without
       work sent to the expansion
     - not yet analysed

The other survivors (partition 4, 102, 104; top 8, 21, 24, 26) lie in
logic that this change left alone. Those that the sections above explain
keep their reasons, and the top's are explained below. Partition 107
of the earlier draw still wants its case.

Bench cases written against these survivors (``drop_leaves_missing``,
``lost_growth_charged``, ``kept_growth_charged``, ``late_pass_beside_open``
and others) catch partition 1, 15 and 22 and top 4 and 104. On the bench of
``1f5cea2`` and the layouts ``relayout-part-9`` and ``relayout-top-8``:

.. list-table::
   :header-rows: 1

   * - run
     - whole draw
     - control draw
   * - ``signoff-part-11``
     - 28 of 30 (93.3%), survivors 4 and 21
     - 18 of 20
   * - ``signoff-top-10``
     - 25 of 30 (83.3%, bar 85%), survivors 6, 8, 21, 24 and 26
     - 16 of 20
   * - ``signoff-part-13``
     - 28 of 30 (93.3%), survivors 5 and 21
     - 18 of 20, survivors 102 and 104, one more proved equivalent
   * - ``signoff-top-11``
     - 24 of 30 (80.0%, bar 85%), survivors 4, 6, 8, 21, 24 and 26
     - 16 of 20, survivors 95, 97, 99 and 106

No bench case can catch the five survivors of the top's draw:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no case catches it
   * - 6 (``u_part2``)
     - ``dec_first[59]`` stuck at 0 in ``dec_rest``
     - A decision's work either lies wholly in held code blocks (a combine
       with pass bits) or contains code block 0 (a flush, or a word of held
       bits), so the first code block of a decision is held or is code
       block 0, and bits 33 to 63 of ``dec_first`` are never set. Proved by
       ``make mutant-proofs`` on ``desc_rmw`` and ``cbg_expand``.
   * - 8
     - ``cut_hold[2]`` stuck at 0 in the register port's wait after a core
       reset
     - At the specified clocks the acknowledge that a core reset cuts has
       passed the register side's synchronizer at least one ``reg_clk``
       cycle before the shortened wait ends, and a new acknowledge waits for
       the core's hold-off after its reset, so the wait's upper bit changes
       no access. Not proved.
   * - 21 (``u_part6``)
     - the job queue's macro reads in every cycle
     - The job queue takes the read data only in the cycle after its own
       read, and BIST compares only after its own reads, so the extra reads
       change no output. Read from the RTL and not proved.
   * - 24
     - ``skid_valid[0]`` stuck at 0 in ``job_disp``'s empty flag
     - A skid entry is filled only while its port's output register is
       full and is emptied into it, so the skid term of the flag is
       redundant. Proved by ``make mutant-proofs`` on ``job_disp``.
   * - 26
     - the core side of the register port never takes the pipelined
       ``reg_rst_n``
     - Without it, that side drops an access only when the request falls,
       a few cycles later, so an access that reaches it in that window is
       performed, still without an acknowledge. The interface leaves open
       whether an access cut by ``reg_rst_n`` takes effect.

The sign-off decides none of them at the top's size (its note: "survivors
were not tried for differences that no output uses: the design is too
large"), so the top's draw stands in ``signoff/pending`` as a tool row.
Each proof of ``make mutant-proofs`` also runs on a broken copy of its
module (a skid buffer out of reset full, a code-block mask without code
block 0, an expander that takes every code block as first) and finds a
counterexample there. Control survivors 95, 98, 105 and 109 of the top
were not analysed.

The draw of ``signoff-top-11`` is the same as that of ``signoff-top-10``
but for survivor 4 (``u_part2``) and control survivor 97 (``u_part3``).
Each acts on one flag of the all-passed clear at a start of new data, now
a loop over the 256 flags: survivor 4 inverts ``!held_map[i]`` for flag 39
(process 2, transport block 0, CBG 7), and survivor 97 never clears flag
56 (process 3, transport block 1, CBG 0). No case sends new data without a
CBG that had passed under the older data on those flags. The case
``retx:new_data_clears_passed`` sends such new data on carriers 2 and 3 for
process 15, transport block 1, and fails with either mutant applied to
every flag in a copy of the RTL (seven errors on the mutated carrier), but
it does not touch flags 39 and 56, so the CI run at ``4a7d907`` still drew
24 of 30 with survivor 4. A case that clears every flag of a carrier is
wanted. Survivors 6, 8, 21, 24 and 26 are those of the table above, and
``make mutant-proofs`` passed again on the RTL of ``d79b992``. Even with
survivor 4 caught the draw would reach 25 of 30 against 26, so the tool
row stands. Control survivors 95, 99 and 106 of the top and 5, 21, 102 and
104 of the partition were not analysed.

Draws of the ready list's rotation
----------------------------------

On the RTL of ``6d0c337`` and the bench of ``1fda0c9``, whose case
``retx:new_data_clears_passed`` now sets and clears every all-passed flag
of carriers 2 and 3:

.. list-table::
   :header-rows: 1

   * - run
     - whole draw
     - control draw
   * - ``signoff-part-14``
     - 27 of 30 (90.0%), survivors 5, 21 and 28
     - 18 of 20, survivors 102 and 104, one more proved equivalent
   * - ``signoff-top-12``
     - 25 of 30 (83.3%, bar 85%), survivors 6, 8, 21, 24 and 26
     - 15 of 20, survivors 95, 99, 104, 106 and 109

The extended case catches survivor 4 of ``signoff-top-11``. The top's five
survivors are those of the table above; survivor 21 is now the job queue's
read enable held at 1 in ``u_part6``'s memory wrapper, the same extra
reads. ``make mutant-proofs`` passed again on the RTL of ``6d0c337``. At
25 of 30 against 26, the tool row stands.

After these runs the bench gained two cases (``5c7486f``, ``51b96b9``),
each shown to fail on a copy of the RTL with the mutant applied and to
pass on ``rtl/``; no sign-off draw has run with them yet:

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - case, or why no case catches it
   * - partition 28
     - one current-data bit cleared whenever any transport block starts new
       data
     - ``retx:new_data_keeps_current``: every CBG of carrier 2's 32
       transport blocks held, new data on each other block in turn, then
       every CBG granted again, which must combine; fails for each of the
       256 bits
   * - partition 21, top control 104
     - bit 31 of an entry's clear at a cut walk; the pairing of free
       open-CBG entries in ``u_part5``
     - ``single:open_table_full``: carrier 5's 32 open-CBG entries filled
       with CBGs of 32 code blocks, one entry freed, then a grant of two
       CBGs
   * - partition control 102
     - a late word of any transport block holds back the queued grant
     - ``single:open_table_full`` with the late-word store full and a grant
       of another transport block queued; when the grant stands in the
       input register instead, the mutant delays it by one cycle only, which
       no check can place
   * - top control 95
     - ``entry_open[4]`` stuck at 1 in an entry's expiry
     - none: every reader of the expiry also requires the entry open
   * - top control 106
     - a decision without work sent to the expansion
     - none: no decision is without work (a CBG whose code blocks all
       passed has no work unless ``cbgfi`` is 1, which flushes), and such
       a decision would load nothing
   * - partition 5
     - a partition's BIST fail bits out of reset at 010
     - none at the top's ports: the top reads them only when that
       partition's march ends, after the start has cleared them
   * - partition control 104
     - the job queue memory read while BIST runs
     - none: no reader takes data from those reads
   * - top control 99, 109
     - a CBG read one cycle later when exactly two aligned entries are
       free; every ``reg_ack`` one ``reg_clk`` cycle later
     - none without a fixed latency, which the interface does not state

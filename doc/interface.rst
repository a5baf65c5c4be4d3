HARQ decode job arbiter interface
=================================

This document gives what is seen at the ports and registers of ``harq_top``,
fully enough to verify the block from its pins. Word layouts, register maps
and the rules behind the outcomes are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - edge
     - protocol
   * - grant
     - ``grant_valid``, ``grant_ready``, ``grant_data[79:0]``
     - ``clk``
     - west
     - valid/ready
   * - occupancy release
     - ``occ_valid``, ``occ_ready``, ``occ_data[31:0]``
     - ``clk``
     - west
     - valid/ready
   * - LLR in
     - ``llr_in_valid``, ``llr_in[271:0]``
     - ``clk``
     - west
     - valid only
   * - LLR out
     - ``llr_out_valid``, ``llr_out[271:0]``
     - ``clk``
     - east
     - valid only
   * - decoder jobs
     - ``jobK_valid``, ``jobK_ready``, ``jobK_data[95:0]``, K = 0 to 3
     - ``clk``
     - east
     - valid/ready
   * - decoder results
     - ``resK_valid``, ``resK_data[47:0]``, K = 0 to 3
     - ``clk``
     - east
     - valid only
   * - feedback
     - ``fb_valid``, ``fb_ready``, ``fb_data[63:0]``
     - ``clk``
     - north
     - valid/ready
   * - register port
     - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``
     - ``reg_clk``
     - south
     - four-phase request/acknowledge
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[63:0]``, ``scan_out[63:0]``
     - ``clk``
     - south
     - scan
   * - clocks and resets
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
     -
     - south
     - resets asynchronous, active low

A valid/ready transfer takes place at a rising edge of ``clk`` at which both
are 1. A sender must hold valid and data until the transfer. Every output is
driven by a register, and ``grant_ready`` and ``occ_ready`` are register
outputs that do not depend on ``grant_valid`` or ``occ_valid`` in the same
cycle. A result is taken at every edge at which its valid bit is 1.

``scan_en`` and ``test_mode`` must be 0 in functional operation and during
BIST.

Normal transactions
-------------------

Grant
   A grant taken at the port produces, for each transmitted CBG with work,
   one job for each of its code blocks with work, and finally one feedback
   word. A grant whose CBGs all passed earlier produces no job and one
   feedback word with those CBGs acknowledged.
   Passes count only for the grant's own data. A CBG is combined only onto
   a flush by a grant of the same data. A CBG that the grant of new data did
   not carry, also where that grant was taken as new data because its
   transport block was forgotten (specification, Late grants), therefore
   gets flush jobs (``combine`` 0) from the next grant that carries it, and
   its ``ack`` bit is 0 until a decode of that data passes.
   A grant of new data for a process and transport block may be sent only
   once the feedback words of every earlier grant of that transport block
   have been received, as the HARQ protocol has it; the block's feedback
   can acknowledge undecoded data when that rule is broken and a grant goes
   late (specification, Grant acceptance).

Jobs
   Each job leaves on exactly one decoder port, once, unless it is dropped
   because its cut-off was reached. Which port carries a job is free among
   the ports with room. Jobs leave in earliest-cut-off order among the jobs
   that are at the heads of the per-carrier head buffers and fit their
   budgets, the lower carrier first among equal cut-offs. Jobs of one
   carrier with equal cut-offs leave in the order of their charge, smaller
   first, and of equal charges in the order in which they entered the
   partition's ready list, which is the order in which the partition made
   them unless the list was full (specification, Expansion and the ready
   list). A job may wait
   at its port for as long as ``jobK_ready`` stays low. Until the decoder
   has taken it and returned its first result, the next grant of its process
   and transport block is not started, and a result that a decoder sends
   again for another job never counts for this one (Collisions).

Results
   A result must carry the fields of its job. Each decoder returns a job's
   result, and any repeat of it, within *D* cycles of taking the job, which
   the throughput figures and the generations of the specification assume.
   A result merges into its CBG's feedback only while the CBG is open, and
   any other result is discarded and counted in ``STALE_RESULTS``. This
   includes the result of a job that a decoder took after its CBG's cut-off,
   which never sets an ``ack`` bit while retransmissions keep the spacing of
   *D* cycles after the previous feedback word. The first result of a job
   that comes after the close still counts for the CBG's next transmission.
   A failure leaves the buffer held. A pass frees the buffer but counts as
   no pass, so the next transmission decodes every code block of the CBG
   again and charges this one as a code block without a buffer (Collisions,
   and specification, Generations and late results).

Feedback
   One word per grant, sent when every transmitted CBG of the grant has
   closed. While ``fb_ready`` stays high, the word leaves within 400 cycles
   after the later of the grant's cut-off and three cycles after its
   handshake, so ``CUTOFF_LEAD`` of at least 400 cycles in whole ticks gives
   the word of every grant taken at least three cycles before its cut-off by
   its deadline. ``CUTOFF_LEAD`` resets to 0 and must be written after
   ``rst_n`` before the first grant. A grant that is still in its
   partition's grant queue at its cut-off is not decoded, and its word marks
   its CBGs with work in ``timeout``. A grant's time in the block's input
   skid buffer, behind a grant for a carrier whose grant queue is full, is
   not bounded. A scheduler that sends a carrier a new grant only while at
   most three of its grants are without a feedback word never meets that
   case (specification, Feedback bound). Feedback words
   of different carriers leave in a free order, round-robin under
   contention. Words of one carrier's grants that were walked or had no work
   leave in the order in which they completed, and late grants' words in
   the order in which they left the grant queue, the two kinds taking turns
   (which kind goes first is free).
   A late grant's word can leave before that of an older grant of the same
   transport block.

Occupancy release
   A release adds its units to the carrier's and to the global free count.
   The combining memory controller must follow the release rule of the
   specification (free a code-block buffer when a decode of it passes CRC,
   and release then the total charge of the jobs that used it).

LLR bus
   ``llr_out`` and ``llr_out_valid`` show in cycle *c* + 3 what ``llr_in``
   and ``llr_in_valid`` held in cycle *c*. When ``llr_in_valid`` was 0,
   ``llr_out_valid`` is 0 three cycles later and ``llr_out`` keeps its last
   value.

Register port
   An access starts when ``reg_req`` rises with ``reg_write``, ``reg_addr``
   and ``reg_wdata`` stable. ``reg_ack`` rises a few ``reg_clk`` cycles later
   with ``reg_rdata`` valid (0 for a write). ``reg_ack`` falls after
   ``reg_req`` falls. The access takes effect before ``reg_ack`` rises. A
   partition register takes a few more cycles than a top register. Only one
   access can be in progress.

BIST start
   A write of 1 to ``BIST_CTRL`` takes ``grant_ready`` and ``occ_ready`` low
   before its ``reg_ack`` rises. If the start is refused (``STATUS`` bit 2),
   both are low for exactly five cycles and are high again before ``reg_ack``
   rises. If it is taken, they stay low until the run ends. A grant or release
   whose handshake comes before the ports fall is served as usual, and the
   grant gets its one feedback word. Such a grant or release refuses the start
   while it is in the block, and one that finished a few cycles before the
   ports fell can refuse it as well. A grant presented while the ports are
   low is taken once they rise.

Collisions and their outcomes
-----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a charge and a release for one carrier in one cycle
     - both apply: free + release - charge, with the release saturating at
       65535 and setting the sticky error bit
   * - a register write to a budget in the cycle of a dispatch that charges it
     - the written value replaces the count and the charge is taken from it;
       a release in that cycle is added to it
   * - two results for one CBG in one cycle (different code blocks)
     - both merge
   * - two results for one code block in one cycle, or one twice
     - the pass bits are ORed, the highest iteration count is kept, and the
       code block counts as received once; a result that arrives in the cycle
       after its CBG's last outstanding result still merges, and a later one
       is discarded and counted in ``STALE_RESULTS``, but a later pass counts
       as no pass as in Results, so it can leave the CBG's ``ack`` bit 0 and
       its next transmission decodes every code block; only the first result
       of the job counts toward starting the next grant of the transport
       block
   * - a grant for a process and transport block whose earlier grant has not
       finished (a descriptor in flight, queued jobs, a job at a decoder
       port or being decoded, or feedback not sent)
     - the grant waits at the head of its partition's grant queue until the
       earlier grant's feedback word has left and every job of it has been
       dropped or has its first result, and the
       grants behind it wait too, except that any grant in the queue whose
       cut-off is reached leaves as a late grant; a late grant that leaves
       ahead of an older grant of its transport block is taken as new data
   * - a result and the cut-off of its CBG in one cycle
     - the CBG closes; the result is discarded and counted in
       ``STALE_RESULTS``, and the CBG's feedback bit is a NACK with its
       ``timeout`` bit set if a result was still missing; the result still
       counts for the CBG's next transmission as one that came after the
       close (Results)
   * - a job's cut-off and its dispatch in one cycle
     - the job is dropped, not dispatched and not charged
   * - a CBG closes at its cut-off with a result missing and is sent again
     - Each code block is charged by the state of its own buffer once every
       job of the earlier opening has its first result or was dropped. A
       code block whose result passed while the CBG was open is passed and
       gets no job in a combine. One whose last result failed, also after
       the close, or whose job was dropped while its buffer was held, is
       held. Where a pass came after the close, a job was dropped while its
       code block held no buffer, or the earlier opening raised the
       footprint and lost the job of a held code block, every code block
       gets a job, the passed ones too, and those not held are charged as
       code blocks without a buffer. A held code block is charged its growth
       over the level to which the earlier opening brought the buffers, or,
       where that opening raised the footprint and lost the job of a held
       code block, over the level before it (specification, Occupancy
       charging).
   * - a job that never fits its budget
     - it waits at the head of its carrier's head buffer until its cut-off,
       then it is dropped and counted in ``EXPIRED_DROPS``
   * - a grant whose held code blocks spend the carrier's budget, with jobs
       that are charged in full made ahead of its held jobs (a CBG without a
       buffer before a held CBG)
     - each held job takes the place of a later job in a full ready list and
       overtakes the jobs of larger charge, so it is dispatched first, and
       its pass releases the budget for the others; a held job waits only
       behind 65 + ``READY_DEPTH`` jobs that do not fit, or behind a full
       list of such jobs with earlier cut-offs, until their cut-off
       (specification, Expansion and the ready list)
   * - a grant of new data with fewer code blocks than a CBG whose buffer
       above that count is held
     - the buffer stays held and gets no job; the CBG is acknowledged once
       its code blocks within the count pass; the next grant whose count
       covers the buffer charges it as held, and until then the CBG's
       decisions keep the held level *L* as the footprint, so a buffer of
       the CBG that grows above *L* is charged its growth again by later
       grants (specification, Occupancy charging)
   * - an urgent job on a carrier whose head buffer holds four later jobs
     - once its token is in the ready list, whose ``READY_DEPTH`` entries
       include the jobs sent to the top, the urgent job is sent to the head
       buffer and the latest job there goes back to the partition, which
       sends it again later; a full ready list takes the urgent token in
       place of its latest unsent entry, which goes back to the job queue
   * - a result for a CBG that was reopened (new generation)
     - discarded and counted in ``STALE_RESULTS``
   * - a BIST start while the block is busy or not ready
     - refused, ``STATUS`` bit 2 set; if the block is ready and no BIST runs,
       ``grant_ready`` and ``occ_ready`` are low for five cycles, and traffic
       continues otherwise untouched
   * - a grant handshake in the last cycle before ``grant_ready`` falls for a
       BIST start
     - the start is refused and the grant is served
   * - results while BIST runs or during the drain time
     - discarded and counted in ``DISCARDED_RESULTS``
   * - a write to ``SB_BASE`` or ``CB_SHIFT`` while CBGs are open
     - flushes decided after the write use the new values; combining jobs
       keep the base and the stride of their CBG's flush; the registers
       must be written only while the partition is idle and holds no
       buffer (specification, Partition registers), since a flush at the new
       addresses charges a held code block only its growth

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - event
     - seen at the ports
   * - ``rst_n`` asserted
     - within eight cycles ``grant_ready``, ``occ_ready``, every
       ``jobK_valid``, ``fb_valid`` and ``llr_out_valid`` are 0, because the
       assertion passes the reset synchronizer and the reset pipeline to the
       partitions; transfers in those cycles may still take place; jobs,
       grants and feedback in flight are lost
   * - ``rst_n`` released
     - ``grant_ready`` and ``occ_ready`` stay 0 for at least 256 +
       ``DRAIN_CYCLES`` cycles (bank clear and drain time); results in that
       time are discarded and counted; budgets read 0; every register holds
       its reset value; a grant presented in the first cycle after the
       release is taken only when ``grant_ready`` rises
   * - register access across ``rst_n``
     - an access in progress when ``rst_n`` is asserted is acknowledged once
       the core is out of reset and a further 31 cycles have passed, never
       while ``rst_n`` is low, and a write is then in its register; the
       access may be performed twice; an assertion less than three
       ``reg_clk`` cycles before ``reg_ack`` rises (five if ``rst_n`` is low
       for less than two ``reg_clk`` cycles) can miss the access, which then
       counts as finished before the reset, so ``reg_ack`` rises at once and
       the reset clears a written register
   * - ``reg_rst_n`` asserted
     - ``reg_ack`` and ``reg_rdata`` are 0; an access in progress is dropped
       without an acknowledge; grants, jobs, results and feedback go on
   * - ``reg_rst_n`` released
     - a request presented in the first ``reg_clk`` cycle after the release
       is acknowledged once the core side has finished the dropped access,
       and is performed once

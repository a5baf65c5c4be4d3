Design review
=============

The plan was read against the requirements by reviewers who had no part in
it, who worked concrete cases through it. Each row gives the failing case,
its severity, the fix taken into the specification, and the test or run that
covers it. Rows R1 to R12 come from the review of the first plan, rows S1 to
S6 from a second reading of the plan, rows L1 to L9 from the review of the
late-grant start rules (specification, Late grants and Feedback bound),
rows M1 to M7 from the review of the rules that mend the six faults of
jobs held at a decoder port, descriptors of older data, the BIST start after
a grant, a register write cut by ``rst_n``, the buffers held after a cut-off
and the code-block stride, and row M8 gives the costs that the mend of M2
leaves. Rows N1 to N3 come from the review of the change that keeps held
buffers above a smaller code-block count and orders equal cut-offs by
charge, which mends two stalls that the message model found. The later reviews worked the cases of the change through the
specification alone. Bench runs are named as in
``designs/harq_top.json``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A partition job is 93 bits but the queue macro is 64 bits wide, so two
       words a job would halve the queue's rate.
     - serious
     - The queue and the ready list hold 50-bit tokens; the shared fields of
       a grant stay in ``grant_tab`` and the job is rebuilt in the head
       register.
     - ``test=workload`` checks every field of every job against the bench's
       model; synthesis shows one queue word a job.
   * - R2
     - A compare matrix registered only when a head changes is stale after a
       pop, so either a later deadline goes first or the pick idles every
       other cycle.
     - serious
     - The pick compares the current heads in every cycle, from registered
       head-buffer state, and charges in the same cycle.
     - ``test=urgent`` (dispatch order across partitions), ``test=workload``
       (``jobs_per_cycle``).
   * - R3
     - One-block CBGs cost two cycles each on the single-port bank, and a
       16-entry open-CBG table capped a carrier at 16/(10 + D) jobs a cycle.
     - serious
     - 32 open CBGs; decoder latency D stated as an interface assumption;
       the single-carrier rate stated (specification, Decoder interface
       assumption).
     - ``test=workload``, ``test=single``.
   * - R4
     - BIST started with jobs queued zeroes the words while the pointers still
       count entries, and results during BIST write the bank under test.
     - serious
     - A start is taken only while the block is idle, else refused with a
       status bit; results during BIST are discarded and counted; BIST resets
       the queue pointers and the CBG state.
     - ``test=bist``.
   * - R5
     - A late job or a pre-reset result merges into a CBG reopened by a new
       grant, giving a needless NACK or a false ACK.
     - serious
     - 2-bit generation per CBG carried in the job and echoed in the result;
       mismatches discarded and counted; expired jobs dropped uncharged; a
       drain time after ``rst_n``.
     - ``test=expiry``, ``test=rst_core``.
   * - R6
     - ``rst_n`` alone clears the occupancy counters while the combining
       memory still holds charged units.
     - serious
     - Budgets come out of reset at zero free and must be loaded; counters
       saturate with a sticky error bit; the integration notes ask for the
       controller and decoders to be reset with ``rst_n``.
     - ``test=rst_core``, ``test=budget``.
   * - R7
     - The empty skid buffer takes a grant in the first cycle after reset while
       the partitions still clear their banks.
     - minor
     - ``grant_ready`` and ``occ_ready`` stay low until every partition has
       cleared its banks and the drain time has passed.
     - ``test=rst_core``.
   * - R8
     - ``reg_rst_n`` alone during a read lets the next access receive the old
       acknowledge and data; a write is acknowledged and lost.
     - serious
     - The synchronized ``reg_rst_n`` makes the ``clk`` side drop the access
       without acknowledging, and ``reg_ack`` stays low until that side is
       idle.
     - ``test=rst_reg``.
   * - R9
     - A 60 um spine between two rows of partitions was in effect a channel
       five times the 12 um cap, and the LLR bus never met the partition row.
     - serious
     - One row of eight partitions with 12 um channels and a 60 um strip
       along the south edge for the top's cells and every west-east bus.
     - CI floorplan check; layout picture in the README.
   * - R10
     - Balancing the top's tree to the partitions' flops puts launch latency
       near 470 ps, against about 590 ps left by the 50% output budgets.
     - serious
     - The top's registers are balanced among themselves under 400 ps at SS;
       the boundary offset is carried in the partition port budgets.
     - Top-level timing sign-off and the flat timing script (not yet run).
   * - R11
     - Result lanes driven in one hop from the east edge to the western
       partitions need 530 to 620 ps.
     - minor
     - A register stage at the centre of the strip.
     - Placed and routed timing of the top.
   * - R12
     - A fit test that reserves the largest footprint in flight hangs a
       carrier whose budget is less than twice its footprint.
     - minor
     - The fit is exact against the budget left after every earlier charge.
     - ``test=budget`` with a budget of one footprint.
   * - S1
     - A grant slot is reused while tokens of the old grant are still queued,
       so an old token is rebuilt with the new grant's fields and its result
       can merge into the new grant.
     - serious
     - A slot is freed only when its feedback has left and no open-CBG entry
       of it remains, and an entry stays until every job of its opening has
       its first result or is dropped; one live grant per process and
       transport block.
     - ``test=expiry`` (slot reuse with queued tokens, and with results sent
       twice).
   * - S2
     - A job that expires in its head buffer is never dropped, and one that
       never fits blocks every carrier through the shared grant skid buffer.
     - serious
     - Every head is checked against its cut-off in every cycle and dropped
       uncharged whether or not it fits.
     - ``test=expiry`` (a job whose charge never fits).
   * - S3
     - A retransmission is charged again for soft memory it already holds, so
       with a budget of one footprint it never fits, or the budget shows free
       space that the memory does not have.
     - serious
     - Occupancy counts held memory; the controller releases each buffer's
       total charge when it frees the buffer; a job on a held buffer is
       charged only the buffer's growth.
     - ``test=budget`` (retransmission into a budget of one footprint).
   * - S4
     - Feedback for a CBG with a missing result is built only after the
       feedback deadline, so the word and its good ACKs are late.
     - serious
     - CBGs close and jobs are dropped at a cut-off, the feedback deadline
       less ``CUTOFF_LEAD``, which covers the feedback path.
     - ``test=expiry`` (feedback before its deadline).
   * - S5
     - An urgent job waits behind a full head buffer of later jobs while other
       carriers keep winning, and expires.
     - serious
     - Sorted head buffers with a fifth entry; a partition keeps each job
       until the top reports it dispatched, and an earlier job makes the top
       evict its latest entry back to the partition.
     - ``test=urgent``.
   * - S6
     - A retransmission whose first CBGs passed spends two cycles on each of
       them, and its first job misses the 12-cycle bound.
     - serious
     - All-passed bits per CBG and the last NDI per transport block are kept
       in flops, so CBGs without work are skipped at no cost.
     - ``test=retx`` (first seven CBGs passed).
   * - L1
     - The feedback bound's table added steps of two different paths, and a
       late word can wait behind 16 slot words and 3 late words for room in
       the late-word store, not 40 cycles.
     - minor
     - The bound is given per path, the walked grant's path setting it, and
       a late word's wait for the store is counted from the words ahead.
     - ``test=expiry`` cases ``late_without_slot`` and
       ``late_behind_head`` (words by their deadlines).
   * - L2
     - Up to three words of a partition are already on their way to the top
       when a slot is freed, so a word can wait 23 turns of the merge and
       leave 294 cycles after its cut-off, past a bound of 280.
     - serious
     - The bound counts those three words. With slot words and late words
       taking turns, which the late-word store's design then asked for, it
       is 400 cycles.
     - every case of ``test=expiry`` checks its words against their
       deadlines with ``CUTOFF_LEAD`` of 512 cycles.
   * - L3
     - Closes served lowest entry first let normal closes of one-block CBGs
       starve a close at a cut-off, so its word waits without bound.
     - serious
     - Closes are served round-robin from the entry after the last one
       served.
     - ``test=expiry`` case ``close_among_steady``.
   * - L4
     - With the cycle of a start's update of the transport block's state
       unstated, a late grant built in the cycle after a start of new data,
       or a walk that marks the block seen after a forget, acknowledges data
       that was never decoded.
     - serious
     - A start alone writes the seen bit and the NDI, seen from the next
       cycle; closes set all-passed bits only; a grant of the same transport
       block does not start in the cycle after a late grant leaves.
     - ``test=expiry`` cases ``late_after_start`` and
       ``late_new_beside_walk``; the pipeline model.
   * - L5
     - A head whose cut-off is reached in the cycle a slot frees either
       starts and forgets its transport block or goes late and keeps it, so
       later jobs' ``combine`` and ACK bits differ.
     - minor
     - The outcome is fixed by the cycle (the head starts, and its walk is
       cut), and a cut walk of the same data no longer forgets the block.
     - ``test=expiry`` cases ``cut_walk_same_data`` and
       ``late_as_slot_frees``.
   * - L6
     - The account of the skid-buffer wait left out the late-word store and
       the walker, and its scheduler rule named nothing seen at the ports.
     - minor
     - The text gives every cause, and the rule counts grants without a
       feedback word. The wait stays unbounded inside the block.
     - ``test=expiry`` case ``skid_buffer_wait``, which checks what the
       block guarantees and is listed in ``signoff/pending``.
   * - L7
     - ``CUTOFF_LEAD`` and ``TICK_DIV`` may be written in traffic, and
       ``CUTOFF_LEAD`` resets below the bound.
     - minor
     - Both are written only while the block is idle, and ``CUTOFF_LEAD``
       after ``rst_n`` before the first grant.
     - specification only; no bench case writes them in traffic.
   * - L8
     - The interface counted the bound from an event that the pins do not
       show, and promised every deadline.
     - minor
     - The bound counts from the grant's handshake plus three cycles, and the
       promise is limited to grants taken three cycles before their cut-off.
     - ``test=expiry`` case ``taken_before_cutoff``.
   * - L9
     - Texts left from before the change: the collision row of a busy
       transport block, the start conditions, the BIST idle list,
       ``GRANTS``, ``TIMEOUTS`` and the order of words of one cycle.
     - minor
     - Each text is brought into line with the new rules.
     - ``test=expiry`` case ``late_word_order`` (``GRANTS``) and the
       expiry run's register audit (``TIMEOUTS``); ``test=bist``.
   * - M1
     - A flush job waits at a stalled decoder port past its CBG's close; once
       the decoder takes it, or once a decoder sends another result of the
       grant twice, the grant's slot is freed and the next grant of the
       transport block starts, and its combine for the same buffer reaches
       another decoder while the flush is still being decoded.
     - serious
     - Each job is resolved once, by its first result or its drop, and its
       open-CBG entry, and with it the slot, stays until every job of the
       opening is resolved; a result sent again resolves no other job
       (specification, Results and the open-CBG table).
     - ``test=expiry`` case ``stalled_port_result`` and the expiry run's
       cases of results sent twice.
   * - M2
     - A CBG of two code blocks in a budget of two footprints: one job is
       dispatched and fails, the other is dropped at the cut-off, so the CBG
       is not held, and each later transmission charges the held buffer
       again and waits for good.
     - serious
     - The partition tracks which code blocks hold a buffer, through the
       result bank word and one flop per CBG that says whether the word
       holds pass bits or held bits, with the level of the held buffers in
       the descriptor, so a held buffer is charged its growth after any loss
       of jobs, and more only after an opening that grew the level and lost
       a held job (M8). Held code blocks are expanded first, so their jobs
       reach the head buffer ahead of the CBG's jobs charged in full
       (specification, Occupancy charging, and Expansion and the ready
       list).
     - ``test=budget`` (one job dispatched and one dropped in a budget of one
       footprint).
   * - M3
     - BIST clears the buffer state of every CBG while the budgets keep
       their counts, so a buffer held before BIST is charged again after it.
     - serious
     - After BIST the controller frees every buffer and the budgets are
       written again, as after ``rst_n`` (specification, Memory BIST).
     - specification only.
   * - M4
     - ``SB_BASE`` or ``CB_SHIFT`` written while a code block is held: the
       next flush of it goes to the new address and is charged only its
       growth, and ``CB_SHIFT`` above 11 wraps the CBG base.
     - serious
     - Both are written only while the partition is idle and no code block
       is held, and ``CB_SHIFT`` is 11 at most (specification, Partition
       registers).
     - ``test=retx`` case ``cb_shift_write`` (writes while CBGs are held,
       for the addresses only).
   * - M5
     - A combine of a held CBG whose footprint grows is dropped before
       dispatch, the CBG stays held, and the next transmission is charged
       nothing for the growth.
     - minor
     - A held code block whose job is dropped stays held at its earlier
       level, and an opening that grew the level and lost such a job leaves
       held bits that charge from the earlier level (specification,
       Occupancy charging).
     - ``test=budget`` (a growing combine that is dropped, then
       retransmissions at the earlier footprint).
   * - M6
     - A decoder that holds ``jobK_ready`` low keeps its job's open-CBG entry
       and grant slot, so the next grant of that transport block waits at
       the head of the grant queue and the grants behind it go late.
     - minor
     - None: the wait is bounded only by the decoder, and grants behind it
       leave as late grants by the feedback bound.
     - ``test=expiry`` case ``stalled_port_result``.
   * - M7
     - ``rst_n`` asserted within the synchronizer latency before ``reg_ack``
       rises: the register side cannot yet see the reset, so the write is
       acknowledged and then cleared.
     - serious
     - The clock side acknowledges only once the reset pipeline is clear and
       the register side holds ``reg_ack`` for six ``reg_clk`` cycles after
       it sees the reset. A window of three ``reg_clk`` cycles before
       ``reg_ack`` (five for a reset shorter than two) remains, which the
       specification states (Reset of the core domain alone).
     - ``test=rst_core`` case ``reg_write_cut_by_reset``.
   * - M8
     - A CBG with a missing code block, or one whose opening grew the level
       and lost the job of a held code block, needs its pass bits and its
       held bits, while the result bank word holds one bit a code block and
       the open-CBG entry one flag for a missing code block.
     - minor
     - None: the word keeps the held bits, so every code block is decoded
       again, the passed ones too, and a pass that does not merge leaves
       held bits. Held bits take the descriptor's footprint as their level,
       or its prior after an opening that grew the level and lost a held
       job, a choice kept in the CBG's all-passed flop. After such an
       opening the buffers that did grow are charged from the earlier level,
       at most *F* - *L* high, and a carrier budget of two footprints or
       more that the CBG's buffers have spent can leave their jobs waiting
       out their cut-offs at every transmission above *L*. A code block
       without a buffer is charged the larger of *F* and *L* while its CBG
       holds one. The controller's release repays both (specification,
       Occupancy charging).
     - ``test=budget`` (the cases of M2 and M5, which leave held bits); the
       wait of a grown buffer charged from the earlier level is
       ``test=open_stalls`` case ``grown_buffer_charged_once``, a listed
       failing case (``make bench-open``); held bits at the footprint after
       an opening that grew the level have no case.
   * - N1
     - A budget of one footprint and a grant of eight CBGs of two code
       blocks, whose CBG 7 holds the budget's only buffer: the ready list's
       eight entries fill with the full-charge jobs of CBGs 0 to 3, so the
       held token never leaves the job queue, and every grant of new data
       of that transport block waits until its cut-off.
     - serious
     - The walk reads the CBGs that had not all passed at the grant's start
       first (specification, CBGs with work), so a grant of new data makes
       its held jobs first.
     - ``test=budget`` case ``held_cbg_deep``.
   * - N2
     - A kept buffer above the count makes its CBG hold a buffer, so a grant
       of fewer code blocks charges each of them the larger of *F* and *L*:
       with a budget of 300, a kept buffer of 200 and *F* = 100, each job is
       charged 200 and waits, where it was charged 100 and dispatched
       before.
     - minor
     - None: it is the rule that keeps every held buffer at one level, and
       the controller's release repays it. The specification states the cost
       (Occupancy charging).
     - ``test=open_stalls`` case ``kept_buffer_new_data_charge``, a listed
       failing case (``make bench-open``).
   * - N3
     - A retransmission whose CBG 0 of eight or more code blocks is missing
       with no buffer, and whose CBG 1, carried alone by an earlier
       retransmission, holds a budget of one footprint: neither has passed,
       so the walk reads CBG 0 first, its jobs fill the ready list, and CBG
       1's held token stays in the job queue until the cut-off, at every
       such retransmission. A CBG whose code blocks within its count passed
       and that keeps a buffer above it is read with the passed CBGs, so a
       grant of new data can leave its held job behind eight full charges
       in the same way, once.
     - serious
     - While the ready list is full, the job queue's first token takes the
       place of the latest unsent entry when it is earlier, and that entry's
       token, or else the first token, goes back to the queue's tail, so the
       list comes to hold the earliest waiting tokens (specification,
       Expansion and the ready list). A held job still waits behind
       65 + ``READY_DEPTH`` tokens that do not fit, or behind a full list of
       such jobs with earlier cut-offs until their cut-off.
     - ``test=open_stalls`` case ``held_behind_ready_depth``.

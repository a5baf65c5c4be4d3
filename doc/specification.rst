HARQ decode job arbiter specification
=====================================

The HARQ decode job arbiter sits between the downlink scheduler of a
multi-carrier 5G handset modem and four external LDPC decoders. It takes
downlink grants for up to eight component carriers, keeps the HARQ soft-buffer
state of every carrier, turns each transmitted code block group (CBG) into
code-block decode jobs, hands those jobs to the decoders in earliest-deadline
order within soft-memory occupancy budgets, and merges the decoder results
into HARQ-ACK feedback. It also carries the demapper's LLR bus from west to
east in three register stages.

The block is built in ASAP7 at 800 MHz as eight instances of one hardened
carrier partition, ``harq_part`` (``u_part0`` to ``u_part7``, carrier index
equal to the suffix), under a top level, ``harq_top``. The partitions are
identical and do not know their carrier index. The top adds the carrier field
to jobs and feedback and removes it from grants and results.

What is seen at the ports and registers, with the outcome of every collision,
is given in the interface description. This document gives the function,
formats, limits and structure.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - serves
   * - ``clk``
     - ``clk``
     - 1.25 ns
     - all logic but the register-port side of ``reg_if``
   * - ``reg_clk``
     - ``reg_clk``
     - 5.0 ns, asynchronous to ``clk``
     - the register port (``reg_if``)
   * - scan clocks
     - ``clk``, ``reg_clk``
     - 10 ns
     - scan shift (``scan_en`` = 1, ``test_mode`` = 1)

The timing modes are ``func``, ``shift`` and ``mbist`` (BIST collars selected,
800 MHz).

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain.
Both are asynchronous and active low at the pin. Each reaches every clock
domain through a two-stage synchronizer of its own, and every functional flop
uses a synchronous reset, because the
ASAP7 scan flops have no asynchronous reset. The clock must run while a reset
is asserted, and a reset must be held for at least four cycles of its clock.
The synchronized core reset is pipelined to the partitions (``rst``, active
high). While ``test_mode`` is 1 every reset is taken straight from its pin
so that scan can control it. The select is a wrapper of kit cells
(``rst_bypass``), so that with ``test_mode`` low the pin reaches only its
synchronizer.

Reset of the core domain alone (``rst_n``)
   Every ``clk`` register of the top and the partitions returns to its reset
   value, including the ``clk`` side of the register-port crossing. Grants,
   jobs, results and feedback in flight are lost. ``grant_ready`` and
   ``occ_ready`` stay low, and results are discarded, until every partition
   has cleared its descriptor and result banks (256 cycles) and the drain time
   ``DRAIN_CYCLES`` has passed. The occupancy budgets come out of reset at zero
   free and must be loaded before a job can be dispatched. The register port
   keeps working from its own domain. A register access in progress when
   ``rst_n`` is asserted is performed once the core has left reset and 31
   more cycles have passed, and only then acknowledged, so a write is in its
   register when ``reg_ack`` rises. It can be performed twice but is
   acknowledged once. To this end the ``clk`` side acknowledges an access two
   cycles after it took effect, and only while neither the reset synchronizer
   nor the reset pipeline holds a reset. The ``reg_clk`` side synchronizes
   ``rst_n`` on its own and holds back ``reg_ack`` while it sees the reset and
   for six ``reg_clk`` cycles after, so that an acknowledge cut by the reset
   has passed its synchronizer. It also holds the core's acknowledge for four
   ``reg_clk`` cycles before ``reg_ack`` rises, so that a reset asserted while
   that acknowledge crossed is seen first, and the access waits for the core
   to perform it again. An assertion less than three ``reg_clk``
   cycles before ``reg_ack`` rises can still miss the access, which then
   counts as finished before the reset, and the reset clears a written
   register. An assertion shorter than two ``reg_clk`` cycles can pass the
   ``reg_clk`` side unseen, and for it that margin is five ``reg_clk`` cycles.

Reset of the register domain alone (``reg_rst_n``)
   ``reg_ack`` and ``reg_rdata`` go low. The synchronized reset is passed to
   the ``clk`` side of the crossing, which drops an access in flight without
   acknowledging it (a partition access that was already sent completes
   inside the partition, and its answer is thrown away). After the reset
   ``reg_ack`` stays low, and a new request waits, until the ``clk`` side is
   idle again. Grants, jobs, results, feedback and all configuration keep
   running and keep their values.

The combining memory controller and the decoders must be reset together with
``rst_n``, because the occupancy budgets restart from zero.

Formats
-------

Bit 0 is the least significant bit. Reserved input bits are ignored. Reserved
output bits are driven low. The SystemVerilog package ``harq_pkg`` holds the
same layouts as packed structures.

Grant (``grant_data``, 80 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``carrier``
     - component carrier, selects partition ``u_part<carrier>``
   * - 6:3
     - ``process``
     - HARQ process, 0 to 15
   * - 7
     - ``tb``
     - transport block, 0 or 1
   * - 8
     - ``ndi``
     - new data indicator
   * - 10:9
     - ``rv``
     - redundancy version
   * - 18:11
     - ``cbgti``
     - CBG transmission mask, bit i for CBG i
   * - 19
     - ``cbgfi``
     - CBG flush indicator: the transmitted CBGs are flushed, not combined
   * - 22:20
     - ``cbg_count_m1``
     - CBGs in the transport block, less one
   * - 27:23
     - ``cb_count_m1``
     - code blocks in each CBG, less one (1 to 32 code blocks)
   * - 43:28
     - ``deadline``
     - HARQ-ACK feedback deadline, in ticks of ``now``
   * - 53:44
     - ``footprint``
     - soft-memory units of one code-block buffer
   * - 54
     - ``bg``
     - LDPC base graph (0 for BG1, 1 for BG2)
   * - 63:55
     - ``zc``
     - lifting size
   * - 68:64
     - ``max_iter``
     - decoder iteration limit
   * - 78:69
     - ``filler``
     - filler bits in each code block
   * - 79
     - reserved
     -

Bits of ``cbgti`` at or above ``cbg_count_m1`` + 1 are ignored.

Decoder job (``jobK_data``, 96 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``carrier``
     - carrier of the grant
   * - 6:3
     - ``process``
     - HARQ process
   * - 7
     - ``tb``
     - transport block
   * - 10:8
     - ``cbg``
     - CBG index
   * - 15:11
     - ``cb``
     - code block within the CBG
   * - 17:16
     - ``gen``
     - generation of the CBG, to be echoed in the result
   * - 18
     - ``combine``
     - 1 to combine with the buffer, 0 to flush it first
   * - 20:19
     - ``rv``
     - redundancy version
   * - 44:21
     - ``sb_addr``
     - soft-buffer address of the code block
   * - 60:45
     - ``deadline``
     - cut-off tick (feedback deadline less ``CUTOFF_LEAD``)
   * - 70:61
     - ``charge``
     - units charged to the budgets for this job
   * - 71
     - ``bg``
     - base graph
   * - 80:72
     - ``zc``
     - lifting size
   * - 85:81
     - ``max_iter``
     - iteration limit
   * - 95:86
     - ``filler``
     - filler bits

Decoder result (``resK_data``, 48 bits, valid only)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``carrier``
     - as in the job
   * - 6:3
     - ``process``
     - as in the job
   * - 7
     - ``tb``
     - as in the job
   * - 10:8
     - ``cbg``
     - as in the job
   * - 15:11
     - ``cb``
     - as in the job
   * - 17:16
     - ``gen``
     - as in the job
   * - 18
     - ``crc_pass``
     - code-block CRC passed
   * - 23:19
     - ``iterations``
     - iterations used (early termination count)
   * - 47:24
     - reserved
     -

HARQ-ACK feedback (``fb_data``, 64 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``carrier``
     - carrier of the grant
   * - 6:3
     - ``process``
     - HARQ process
   * - 7
     - ``tb``
     - transport block
   * - 8
     - ``ndi``
     - NDI of the grant
   * - 16:9
     - ``ack``
     - bit i is 1 when every code block of CBG i has passed, in this or an
       earlier transmission of the same data, counting only results since the
       CBG's last opening that decoded every code block (a flush, or an
       opening of a CBG whose word holds held bits, Occupancy charging) and
       since the block last took the transport block as new data, and none
       is missing (Results and the open-CBG table); 0 above
       ``cbg_count_m1`` and where ``timeout`` is 1
   * - 24:17
     - ``timeout``
     - bit i is 1 when CBG i was transmitted and closed at its cut-off with a
       result missing, or had work in a late grant (Late grants)
   * - 27:25
     - ``cbg_count_m1``
     - as in the grant
   * - 43:28
     - ``deadline``
     - feedback deadline of the grant
   * - 48:44
     - ``max_iter``
     - highest ``iterations`` among the results merged for this grant
   * - 63:49
     - reserved
     -

Occupancy release (``occ_data``, 32 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``carrier``
     - carrier whose units are released
   * - 18:3
     - ``units``
     - units released, added to the carrier and the global budget
   * - 31:19
     - reserved
     -

Normal operation
----------------

Ticks and deadlines
~~~~~~~~~~~~~~~~~~~

``now`` is a 16-bit tick counter in the top. It advances by one every
``TICK_DIV`` + 1 cycles and is sent to the partitions. Ticks are compared as
serial numbers: tick *a* is earlier than tick *b* when (*a* - *b*) mod 2^16 is
2^15 or more, and a tick *d* has been reached when (``now`` - *d*) mod 2^16 is
less than 2^15. Every deadline must lie less than 2^15 ticks ahead of ``now``.

When a partition accepts a grant it computes the grant's cut-off, ``deadline``
- ``CUTOFF_LEAD`` (mod 2^16). Every job of the grant carries the cut-off as
its ``deadline``. The cut-off orders jobs, drops late jobs and closes CBGs, so
that the feedback word leaves before the feedback deadline. ``CUTOFF_LEAD``
must be at least the feedback bound of 400 cycles, rounded up to whole ticks
(Feedback bound).

Grant acceptance
~~~~~~~~~~~~~~~~

A grant enters at the west edge into a two-entry skid buffer. The top decodes
its carrier, removes the carrier and reserved bits, and passes it to that
partition when the partition has a free entry in its four-entry grant queue
(``grant_q``). Grants leave the skid buffer in order, so a grant whose
partition has no room holds back the grants behind it.

A partition starts the grant at the head of ``grant_q`` when all of the
following hold:

- a grant slot (one of 16) is free;
- no other grant slot holds the same process and transport block;
- the walker is idle, and for a grant with CBGs with work, the descriptor
  bank can take a read and the open-CBG table has room for the first CBG;
- the head is not late, no late grant leaves ``grant_q`` in that cycle, and
  no late grant of the same process and transport block waits to be judged
  or in the late-word store (Late grants).

A grant for a process and transport block that still holds a slot therefore
waits until the earlier grant's feedback word has left and every job that
the earlier grant made has been dropped or has its first result (Results and
the open-CBG table), or until it is late. Two grants of one transport block are
never in the descriptor pipeline together, so a grant never meets a
descriptor still in flight, and a grant's jobs never reach a decoder while
a job of the earlier grant waits at a decoder port or is being decoded.

A grant's start alone marks its transport block as seen with the grant's
NDI, and clears the transport block's all-passed bits and current-data bits
(Descriptor read-modify-write) when the grant carries new data. The change
is seen from the next cycle. A close sets or clears the all-passed bit of
its own CBG only, a flush sets the current-data bit of its own CBG only, and
a late grant or a cut walk can only mark the transport block as not seen
(forget it).

The scheduler sends a grant of new data for a process and transport block
only once it holds the feedback words of every earlier grant of that
transport block, as the HARQ protocol has a process wait for its HARQ-ACK.
Retransmissions of the same data that carry other CBGs may follow one
another without waiting. A CBG is granted again at least *D* cycles after the
feedback word of the grant that last carried it (Decoder interface
assumption). Without the rule on new data, a late grant that overtakes an
older grant of its transport block can lead to a CBG being acknowledged for
data that was not decoded (Rules settled by the protocol models).

The slot keeps the fields that all jobs of the grant share (``grant_tab``).

Late grants
~~~~~~~~~~~

Every entry of ``grant_q`` is watched, not only the head. A grant that has
stood in ``grant_q`` for a cycle, with its cut-off reached in that cycle and
without starting, is late. In each cycle the oldest late grant leaves
``grant_q`` if the late-word store (four words) has room. A late grant takes
no grant slot and waits for no other grant, for the walker or for the
open-CBG table. A head that could start in the same cycle waits for the
next. A late grant is not walked. It reads and writes no descriptor, opens
no CBG and makes no job. In the next cycle it is judged against its
transport block's flop state and its word enters the late-word store.

The word is built as for CBGs that close at their cut-off with a result
missing. Every transmitted CBG with work has its ``timeout`` bit set and its
``ack`` bit clear. This holds for a CBG that passed before and has work only
because ``cbgfi`` is 1. Every other CBG has the ``ack`` bit that a grant of
the same data would have. The pass bits are read when the word is sent, as
for a slot's word, and no grant of the transport block starts while its
late word waits in the store, so the bits read belong to the late grant's
data or to a grant of it that started earlier. ``max_iter`` is 0.

A late grant of the same data leaves the transport block's flop state as it
was. A late grant of new data forgets the transport block. It marks the
transport block as not seen, so that the next grant of it is taken as new
data. That grant clears the pass bits and the current-data bits at its
start and flushes every CBG that it carries, whatever NDI the descriptors
hold. A CBG that it does not carry is flushed by the first later grant that
carries it. The soft buffers then hold nothing of the late grant's
transmission, which the word reports as not decoded.

A late grant can leave ``grant_q`` ahead of an older grant of the same
process and transport block. Because the flop state does not show the older
grant yet, the late grant is then taken as new data whatever its NDI. Every
transmitted CBG has work, the word acknowledges no CBG, and the transport
block is forgotten. A grant of the same process and transport block does not
start from the cycle after a late grant leaves until its word has left, so
that it sees the state that the late grant leaves. A late grant whose
transport block's earlier grant still holds a slot is judged against the
flop state as it stands, in which a CBG of the earlier grant that has not
closed has work, except a CBG that had passed and is open again because of
``cbgfi``. That CBG keeps its all-passed bit until it closes, and a late
grant of the same data without ``cbgfi`` acknowledges it.

A grant that has started its walk is never late. A head whose cut-off is
reached in the cycle in which it can start is not late yet, so it starts,
and its walk then ends as below. Once its cut-off is reached the walk reads
no further CBG. A decision of it that waits in the decision register is
dropped instead of expanded. Its descriptor is still written back, and its
CBG, opened beside the decision, closes at once with its ``timeout`` bit
set. The jobs of the dropped decision are never made and count as dropped,
all at once, so the code blocks held at the decision stay held and the
others become missing (Occupancy charging). The CBGs with work that the walk
has not read close at once with their ``timeout`` bits set, without a
descriptor read or an entry in the open-CBG table, so that a walk waiting
for room in that table also ends at the cut-off. They are counted in
``TIMEOUTS`` as CBGs closed at their cut-off. Their descriptors are not
read, so their generations are not bumped. When a flush decision is dropped,
or when a grant of new data has a decision dropped or a CBG left unread, the
transport block is forgotten as for a late grant of new data, because a
descriptor written back as a flush, or one of older data, no longer matches
the soft buffer. A dropped combine or an unread CBG of the same data leaves
the transport block's state as it was, since that descriptor still matches.
Jobs already made expire as in Expiry.

CBGs with work
~~~~~~~~~~~~~~

A transmitted CBG has work unless all of the following hold, in which case it
is acknowledged at once and its descriptor is left alone:

- the transport block has been seen before with the same NDI (flop state per
  process and transport block);
- ``cbgfi`` is 0;
- every code block of the CBG has passed (flop state per CBG).

A CBG with work is combined only if its descriptor belongs to the current
data of its transport block (Descriptor read-modify-write). A CBG that the
grant of new data did not carry is therefore flushed and decoded in full by
the first later grant of that data that carries it.

The partition works through the CBGs with work in two sets, each in
ascending order: first those whose all-passed bit is clear at the grant's
start, then the others. The sets are taken before a start of new data
clears the all-passed bits, so a grant of new data reads first the CBGs
that had not all passed under the older data, which are the ones that can
hold a buffer (Expansion and the ready list). For a grant of the same data
with ``cbgfi`` 0 every CBG with work has a clear bit, so it is read in
ascending order; with ``cbgfi`` 1 the CBGs that had all passed come last.
Passed CBGs cost no cycles.

Descriptor read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``desc_rmw`` reads the descriptor and the result bitmap of each CBG with work
at index {process, tb, cbg} (8 bits). The macros' outputs, the BIST collar
multiplexer and the decision reach the decision register in the cycle after
the read, and the descriptor is written back in the next cycle. Each CBG
therefore costs two cycles of the descriptor bank.

.. list-table:: Descriptor word (descriptor bank, 64 bits)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``valid``
     - the CBG has been opened since the last clear
   * - 1
     - ``ndi``
     - NDI of the last transmission
   * - 3:2
     - ``gen``
     - generation, bumped at every opening
   * - 5:4
     - ``rv``
     - RV of the last transmission
   * - 9:6
     - ``tx_count``
     - transmissions since the last flush, saturating at 15
   * - 14:10
     - ``cb_count_m1``
     - code blocks less one, from the flushing grant
   * - 24:15
     - ``footprint``
     - level at which the last decision counts the CBG's buffers, in units
       (Occupancy charging)
   * - 48:25
     - ``sb_base``
     - soft-buffer base of the CBG, set at a flush
   * - 52:49
     - ``cb_shift``
     - ``CB_SHIFT`` taken at the flush, the stride of the CBG's code blocks
   * - 62:53
     - ``prior``
     - level that the last decision took for the held buffers
   * - 63
     - reserved
     - written as 0

The result bank word at the same index holds one bit for each code block of
the CBG, pass bits or held bits as the CBG's ``held_map`` flop says
(Occupancy charging).

The partition keeps one current-data bit for each CBG (256 in flops). The
bit is 1 when the CBG's descriptor belongs to the current data of its
transport block. A flush sets it as its CBG opens, and the start of a grant
of new data clears the bits of the transport block's eight CBGs. The first
start after the transport block is forgotten is taken as new data (Late
grants), so it clears them as well. The bank clear after ``rst_n`` and BIST
clear every bit. The bits of a grant's CBGs are taken from their flops as
its walk starts, and each CBG's bit is registered beside its descriptor
read, so the decision keeps its one cycle.

The decision is a combine when all of the following hold, and a flush
otherwise:

- the grant does not carry new data for its transport block (as in CBGs
  with work), and ``cbgfi`` is 0;
- the CBG's current-data bit is 1;
- the descriptor is valid, and its NDI and ``cb_count_m1`` equal the
  grant's.

A CBG that the grant of new data did not carry, or that no grant has read
since its transport block was forgotten, can hold the descriptor and pass
bits of older data with the same NDI. Its current-data bit is 0, so it is
flushed, not combined onto them.

.. list-table:: Decision
   :header-rows: 1

   * - item
     - flush
     - combine
   * - code blocks with work
     - every code block of the CBG
     - those that have not passed, or every code block when the word holds
       held bits
   * - ``sb_base``
     - ``SB_BASE`` + ({process, tb, cbg} << (5 + ``CB_SHIFT``))
     - the descriptor's
   * - ``cb_shift``
     - ``CB_SHIFT``
     - the descriptor's
   * - ``gen``
     - descriptor's + 1 (mod 4)
     - descriptor's + 1 (mod 4)
   * - ``tx_count``
     - 1
     - descriptor's + 1, saturating
   * - ``footprint`` and ``prior`` written back
     - see occupancy charging
     - see occupancy charging

A code block's soft-buffer address is ``sb_base`` + (``cb`` << the
``CB_SHIFT`` of its CBG's flush), the stride that the descriptor holds as
``cb_shift``. ``SB_BASE`` and ``CB_SHIFT`` are read at the flush decision,
and the decision register carries the base and the stride to the expander,
so a register write between a decision and its jobs changes no address.

Occupancy charging
~~~~~~~~~~~~~~~~~~

Occupancy counts soft memory that is held, from the first job that uses a
code-block buffer until the combining memory controller frees it. The
controller frees a code-block buffer when a decode of it passes CRC, and
otherwise keeps it for combining or for the next flush of the same buffer.
For each buffer it adds up the ``charge`` of the jobs that it accepted for
that buffer, and releases the total when it frees the buffer.

The partition follows each code block of a CBG in one of three states:

.. list-table::
   :header-rows: 1

   * - state
     - meaning
   * - passed
     - a decode of it passed while its CBG was open, so the controller holds
       no buffer for it
   * - held
     - a decode of it failed and none has passed since, so the controller
       holds its buffer
   * - missing
     - the controller holds no buffer for it, and it does not count as passed

The states of an opening's code blocks with work change when its open-CBG
entry is freed, after every job of the opening has been resolved (Results
and the open-CBG table). Code blocks without work keep their state.

.. list-table::
   :header-rows: 1

   * - job of the code block in the opening
     - new state
   * - a result passed and merged
     - passed
   * - its results failed
     - held
   * - a pass did not merge
     - missing
   * - dropped, the code block held at the decision
     - held, at the level that it had
   * - dropped, the code block not held at the decision
     - missing

A pass that merges outweighs a failure of the same code block, and a pass
that does not merge outweighs every other result of it.

The open-CBG entry keeps a single flag for a missing code block, and the
result bank word one bit a code block. One flop for each CBG (``held_map``,
256 in all) says what its word holds, and with it which code blocks hold a
buffer. The level *L* at which the held buffers stand is a field of the
descriptor. The final record of an opening writes the word and the flop:

.. list-table::
   :header-rows: 1

   * - ``held_map``
     - after an opening with
     - result bank word
     - code blocks held
     - level *L*
   * - 0
     - no code block missing, and no job of a held code block dropped in an
       opening that grew the level
     - pass bits
     - every code block whose pass bit is 0, if the descriptor is valid
     - descriptor's ``footprint``
   * - 1
     - a code block missing, or the job of a held code block dropped in an
       opening that grew the level
     - held bits
     - every code block whose held bit is 1
     - descriptor's ``prior`` after an opening that grew the level and lost
       the job of a held code block, else descriptor's ``footprint``

The word also covers the code blocks above the opening's count. The final
record keeps the state that such a code block had at the opening's decision,
so one that was held then reads held (0 in a word of pass bits, 1 in a word
of held bits) and every other one reads not held. A buffer kept in this
way stays held until a grant whose count covers it decodes it. It has no job
in the opening and takes no part in its close, so a CBG whose code blocks
within the count all passed is acknowledged. Its word then holds pass bits,
and ``held_map`` does not mask its all-passed flop.

A CBG holds a buffer when its word marks a code block held. One whose
descriptor is not valid, whose pass bits are all 1 or whose held bits are
all 0 holds none. In a word of held bits a code block that is not held may
have passed or be missing.

An opening grows the level when it has work on a held code block and
*F* > *L*, with *F* the grant's footprint. A held buffer whose job such an
opening drops stays at *L* while the buffers of its dispatched jobs reach
*F*, so that opening leaves held bits whatever else it left, and they take
*L* from ``prior``. Every other opening leaves its held buffers at the
descriptor's ``footprint`` or above it.

A CBG whose word holds held bits has not passed, so its all-passed flop
(Results and the open-CBG table) keeps this choice instead. The final record
that writes held bits sets the flop when *L* comes from ``prior`` and clears
it otherwise, in place of the value that the close wrote. Both readers of
all-passed (the test for CBGs with work and the feedback word's ``ack``)
see the flop masked with ``held_map``, so such a CBG reads as not passed. A
start of new data keeps the flop of a CBG whose word holds held bits.

A job is charged as follows:

.. list-table::
   :header-rows: 1

   * - code block
     - charge
   * - held
     - *F* - *L* when *F* > *L*, else 0
   * - not held, in a CBG that holds a buffer
     - the larger of *F* and *L*
   * - not held, in a CBG that holds none
     - *F*

Each decision writes the descriptor's ``footprint`` back as the larger of
*F* and *L* when the CBG holds a buffer, else *F*, and ``prior`` as the
level that it took (*L*, or *F* when the CBG holds none). A decision in a
CBG that holds a buffer above the grant's count writes *L* back as
``footprint`` whatever *F* is, because that buffer gets no job and stays at
*L*. Every held buffer therefore stands at *L* or above, a held buffer that
stands at *L* is charged exactly its growth, and the top's budget never
counts less than the controller holds. This holds after a close at
the cut-off with a result missing too, because a result that comes after
the close still sets its code block's state. A job charged 0 fits a budget
that the CBG has spent, and when it passes, the release of its total makes
room for the code blocks that hold no buffer.

These rules cost the following:

- With held bits every code block of the CBG is decoded again, the passed
  ones too, and the CBG is acknowledged only when each of them passes again.
  A pass that does not merge therefore costs a decode of every code block of
  its CBG at the next transmission.
- After an opening that grew the level and lost the job of a held code
  block, *L* is the level before that opening, so a buffer that the opening
  did grow to *F* is charged from *L* again, at most *F* - *L* high. Such
  an opening held two buffers at least and grew one of them. Once the CBG's
  held buffers have spent the carrier's budget, of two footprints for
  example, their jobs can wait at their head buffer until their cut-off,
  with the carrier's jobs behind them. A transmission that loses its held
  jobs in this way again grows the level, so *L* stays, and every later
  transmission with a footprint above *L* can wait in the same way, until
  one comes with a footprint of at most *L* or the budget is written.
- While a CBG keeps a buffer above the count, a held buffer within the count
  that an opening grows to *F* is still recorded at *L*, so later openings
  charge its growth again until it passes, and its jobs can wait in the
  same way.
- Both waits need a carrier budget larger than the footprint of the waiting
  grant. The opening that left two levels held a buffer at each, and the
  held job would fit at its exact charge only if the budget also covered
  its growth to the waiting grant's footprint, so a budget of one footprint
  is never affected.
- A kept buffer stays spent until a grant whose count covers it decodes it.
  While it spends a budget of one footprint, grants whose count leaves it
  out wait at their head buffer until their cut-off. Meanwhile its CBG holds
  a buffer, so the code blocks of such grants are charged the larger of *F*
  and *L*, and with *F* < *L* they can wait in the same way in a budget
  above one footprint.
- A code block without a buffer in a CBG that holds one is charged the
  larger of *F* and *L*, so that every held buffer stands at one level. This
  counts it *L* - *F* high when *F* < *L*.

The controller's release of the total repays each excess when it frees the
buffer, and a charge that counts high waits in its head buffer until it fits.

Expansion and the ready list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cbg_expand`` turns each decision into one job token a cycle, one for each
code block with work. The code blocks held at the decision go first, in
ascending order, and the others follow in ascending order, so that the held
jobs of a CBG reach the ready list ahead of its other jobs. A token (50
bits) holds the slot, CBG, code block, generation, combine flag, charge and
soft-buffer address, and a ``held`` bit that is 1 when the code block's
buffer was held at the decision. Tokens pass through the 64-entry
pending-job queue (``job_queue``, the 64x64 register file), which is
bypassed while it is empty, into the ready list.

The ready list holds ``READY_DEPTH`` entries in flops, each a token and its
cut-off, sorted by cut-off, then by charge, smaller first, and then by
arrival. A job is earlier than another when it comes first in this order,
both for the send rule and for the eviction (Head buffers and the job
hand-over). It takes one token a cycle. The earliest entry that has not been
sent to the top is rebuilt into a full job from its token and the slot's
fields in the head register, and offered to the top. Each job that is
dropped, at a head buffer or in the ready list, is reported to the open-CBG
table with its slot, CBG, code block and ``held`` bit, one drop a cycle. A
drop that the top reports goes first, and the ready list drops its earliest
expired entry only in a cycle in which the top reports no drop.

Within one grant, and with footprints of at least one unit, a held job
always has the smaller charge, so every held job of a grant goes ahead of
the grant's other jobs, and its pass can free the budget for them.

Tokens leave the job queue in arrival order while the ready list has a free
entry. While the list is full, the queue's first token is compared with the
latest entry that has not been sent to the top. A token that is earlier
takes that entry's place, and the entry's token goes to the tail of the job
queue. Otherwise the first token itself goes to the tail. The list therefore
comes to hold the earliest of the waiting tokens, whatever the order in which
they were made, and a held job is not kept out by a full list of jobs that do
not fit. A token sent back takes the queue's write port in a cycle in which
the expander has no token to write or the queue has no room for one. The
expander fills at most 63 words, so a token sent back always finds one. After
each change that can let a token in (a token written by the expander, a job
done or evicted at the top, or a replacement) the queue is passed through once
and then left alone, so a list whose jobs wait for budget does not keep the
queue busy.

Two waits remain. A held job whose token the expander has not yet written
waits while the queue holds 65 tokens and the list is full, that is behind
65 + ``READY_DEPTH`` jobs of the carrier that do not fit. A held job whose
cut-off is later than those of a full list of jobs that do not fit waits
until their cut-off, since the order puts the cut-off first.

Head buffers and the job hand-over
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top keeps a head buffer for each partition, sorted in the order of the
ready list, of four entries and one more for a replacement. A job sent to
the top stays in the partition's ready list, marked sent, until the top
reports it done (``job_done``), or evicted (``job_evict``), which makes it
unsent again. The done report says whether the job was dispatched or dropped
at its cut-off (``job_done_dispatched``). It frees the ready-list entry in
either case, and a drop is reported to the open-CBG table. The tag of a job
is {slot, cbg, cb}, unique among live jobs.

The partition sends its earliest unsent job when fewer than four of its
entries are marked sent, or when exactly four are and that job is earlier
than the latest sent one. When a head buffer then holds five entries, the top
evicts the latest and reports it. An urgent job therefore overtakes the later
jobs of its own carrier, and a partition never has more than five entries in
flight to the top.

Pick, budget and charge
~~~~~~~~~~~~~~~~~~~~~~~

In every cycle the top checks the head (earliest entry) of each head buffer:

- a head whose cut-off has been reached is removed, counted in
  ``EXPIRED_DROPS`` and reported as done, without a charge, whether or not it
  fits;
- a head fits when its ``charge`` is no more than the free units of its
  carrier and no more than the global free units.

Of the heads that fit and have not expired, the one with the earliest
cut-off is dispatched, the lower partition index first among equals, provided
a decoder port has room. Its charge is taken from its carrier's and the
global budget in the same cycle, so the next cycle's fit test sees it. The
pick is exact in every cycle and there is no idle cycle after a dispatch.

A job waits at the head of its buffer until it fits or its cut-off passes.
The jobs behind it wait too. Budgets are 16-bit counters of free units. A
release adds to the carrier's and the global counter. A counter that would
pass 65535 stops there and sets its sticky bit in ``OCC_ERROR``.

A register write of a budget, a release and a charge can meet on one counter
in one cycle. The counter then becomes the written value (or, with no
write, its old value) plus the release less the charge, taken in full
precision and then limited to the range 0 to 65535. A result outside that
range sets the counter's sticky bit. Only a write smaller than the charge
of the same cycle can go below 0, since a charge is never taken unless it
fits the old value.

Dispatch
~~~~~~~~

The dispatched job gets its carrier field and goes to one of the four
decoder ports, chosen round-robin among the ports that have room. Each port
has a two-entry skid buffer at the east edge whose output registers drive
``jobK_valid`` and ``jobK_data``. The block dispatches one job a cycle while
the partitions together have jobs that fit and the decoders accept them. One
job a cycle needs jobs from more than one partition, because one carrier
alone dispatches fewer (Decoder interface assumption).


Results and the open-CBG table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Results enter at the east edge into registers, pass a register stage at the
centre of the strip, and are broadcast as four lanes along the strip. The top
raises a lane's valid bit only at the partition of the result's carrier.
Results need no flow control: each partition merges up to four results a
cycle.

``cbg_track`` holds up to 32 open-CBG entries. An entry is opened by the
decision with the CBG's generation and its code blocks with work as
outstanding and failed, so that code blocks without work keep their pass
bits and a flush counts only its own results. A result merges into the open
entry whose process, transport block, CBG and generation match: it clears
the code block's outstanding bit, sets its pass bit on ``crc_pass`` and
keeps the highest ``iterations``. A result that does not merge is discarded
and counted in ``STALE_RESULTS``. A CBG closes when no code block is
outstanding, or when its cut-off is reached. Its ``timeout`` bit is taken at
the close, and is 1 when a code block was still outstanding or a job of the
opening had been dropped. The entry's first record reports the close to
``fb_build`` with that bit, and writes the CBG's all-passed bit, which is 1
when every code block with work has passed and none is missing (Occupancy
charging).

Each job of an opening is resolved once, by its first result, whatever its
CRC outcome, or by its drop at a head buffer or in the ready list. The entry
stays after its close until every job of it is resolved. A result of its
generation that comes in that time does not merge, but a first result still
resolves its job. A failure leaves its code block held. A pass leaves it
missing, because the controller frees the buffer but a pass that does not
merge sets no pass bit, and this holds too for a pass that repeats one that
merged. A result for a job that is already resolved, on another lane
in the same cycle or later, resolves no other job. A drop resolves its job
with the ``held`` bit of its token. Once every job is resolved, the entry's
final record writes the result bank word and ``held_map``, with held bits
also the level choice (Occupancy charging), and frees the entry. An entry
whose jobs are all resolved when its first record is taken up does both in
that record. A record that writes the result bank waits for an edge on
which the bank is not read. Entries with a record due are served
round-robin, from the entry after the one served last, so that a record
waits behind at most 31 others.

Feedback
~~~~~~~~

When every transmitted CBG of a grant has closed, ``fb_build`` queues one
feedback word. A grant without work has its word queued at its start, and a
late grant in the late-word store in the cycle after it leaves ``grant_q``.
A partition sends the words of its slots in the order in which they were
queued, and of two queued in one cycle the word of a closed or cut grant
goes first. Late words leave in their own order. While both kinds wait,
they take turns. Which kind goes first when both begin to wait is free.
A late word leaves its store when it leaves the partition. A slot is freed
once its word has left, no walk or expansion of it is in progress, and
every open-CBG entry of it has had its final record (Results and the
open-CBG table). To this end ``fb_build`` counts for each slot the entries
that still had jobs at their first record, and the final record of each
counts it down. ``fb_merge`` in the top forwards words from the eight
partitions round-robin, through the output register at the north end of the
centre channel, one word a cycle while ``fb_ready`` is high. The merge's
output queue and the block's output register hold four words, which leave in
the order in which they entered.

Feedback bound
~~~~~~~~~~~~~~

While ``fb_ready`` stays high, the feedback word of every grant leaves the
block within 400 cycles after the later of two events: the grant's cut-off,
and three cycles after the grant's handshake at the grant port, which is
when it reaches its partition unless the skid buffer holds it (below). The
bound is the longer of the two paths that a grant's word can take.

.. list-table:: Walked grant
   :header-rows: 1

   * - step
     - cycles
   * - every CBG of the grant that is open closes at the cut-off, and its
       first record is served within 32 records, one every three cycles at
       most because reads take the result bank first
     - 96
   * - the CBGs that the walk left unread are reported, and the word is
       queued
     - 4
   * - the word leaves the partition after at most 15 words of other slots,
       one late word before each slot word and before its own, and 3 words
       already on their way to the top (the partition's output register and
       the top's two-word buffer), 35 turns of the merge of eight
       partitions, each at most 8 cycles
     - 280
   * - the merge, its output queue and the output register of the block
     - 12
   * - total, rounded up
     - 400

A late grant is marked one cycle after its cut-off, leaves ``grant_q`` when
the late-word store has room, and enters the store a cycle later. At most 7
late words go before it (4 in the store and 3 older ones in ``grant_q``),
each after at most one slot word, and 3 words are on their way to the top,
so its word leaves within about 170 cycles, and the walked path sets the
bound. ``CUTOFF_LEAD`` of at least 400 cycles, rounded up to whole ticks,
therefore gives the word of every grant taken at least three cycles before
its cut-off by its deadline, for any traffic of its own carrier and of the
others, as long as the skid buffer does not hold it.

The bound assumes that ``CUTOFF_LEAD`` and ``TICK_DIV`` stay as they were
when the grant was taken. ``CUTOFF_LEAD`` resets to 0, below the bound, so
it must be written after ``rst_n`` before the first grant, as the budgets
are. Both registers should be written only while the block is idle.

The bound does not cover the time that a grant spends in the top's skid
buffer. A grant for a carrier with room waits there behind a grant for a
partition whose ``grant_q`` is full (Grant acceptance). That partition takes
a grant when its head starts or when a late grant leaves. A late grant
leaves once the late-word store has room, so the wait ends by the earliest
cut-off among the four grants in that ``grant_q`` plus up to about 170
cycles. That time is set by the other carrier's traffic, not by the waiting
grant's deadline. Grants reach the block in one ordered stream, and a grant
cannot pass an earlier one into a partition that has no room, so this wait
is not bounded inside the block. A ``grant_q`` fills only while its grants
wait to start, for a grant slot, for their transport block's earlier grant,
for the walker (two cycles a CBG with work) or for room in the open-CBG
table, and no port shows when a grant starts. A scheduler keeps a carrier
clear of the case by sending it a new grant only while at most three of its
grants are without a feedback word, so that its ``grant_q`` never fills.

The LLR pass-through
~~~~~~~~~~~~~~~~~~~~

``llr_in`` and ``llr_in_valid`` pass three register stages, at the west end,
the centre and the east end of the strip, to ``llr_out`` and
``llr_out_valid``. A word presented at the input in cycle *c* is at the
output in cycle *c* + 3. The valid bit travels with the data and enables the stages'
clock gates, so the data of a cycle without valid is not carried and
``llr_out`` holds its last value.

Errors and limits
-----------------

Generations and late results
   Each opening of a CBG bumps its 2-bit generation. A result from an earlier
   opening, or one that arrives after its CBG closed, does not merge and is
   discarded and counted. A result that reaches the partition in the cycle
   in which its CBG's cut-off is reached is discarded too, because the close
   takes effect in that cycle. At the partition's pins, a result presented
   with the first ``now`` that reaches the cut-off still merges, and one
   presented a cycle later is discarded. A result of the CBG's own opening
   that comes after its close still resolves its job and sets its code
   block's state, but a pass of it never counts as one (Results and the
   open-CBG table).

   A job can wait at a decoder port for as long as the decoder holds
   ``jobK_ready`` low, and the next grant of its transport block waits until
   the decoder has taken it and returned its first result (Grant
   acceptance). A repeated result of another job does not end that wait. A
   result that comes later still is one that a decoder sent again, within
   *D* of taking its job. The CBG is granted again at least *D* after the
   word of the grant that last carried it, so such a result meets at most
   the next opening of its CBG, whose generation differs, and is discarded.

Expiry
   A job whose cut-off has been reached is dropped where it is, without a
   charge: at the top head buffers (counted in ``EXPIRED_DROPS``) or at the
   partition's ready list (counted in ``EXPIRED``). Its CBG then closes at
   the same cut-off with a result missing and its feedback bit in ``timeout``.
   A token that waits in the job queue is dropped when it reaches the ready
   list, and its open-CBG entry and slot stay in use until then.
   A grant that has not started its walk by its cut-off is handled as in
   Late grants. It is counted in ``GRANTS`` when it leaves ``grant_q``, as
   any grant is when it starts, and in none of the expiry counters.

Oversized jobs and missing releases
   A job whose charge never fits waits at the head of its buffer until its
   cut-off, and is then dropped, so traffic behind it goes on.

Budgets
   A write to a budget register replaces the free count. A charge or release
   in the same cycle is applied to the written value.

Drain time
   For ``DRAIN_CYCLES`` cycles after every partition has cleared its banks
   following ``rst_n``, results are discarded and counted in
   ``DISCARDED_RESULTS``, so that results from before the reset cannot reach
   the new state. The drain takes ``DRAIN_CYCLES`` as it stands when the bank
   clear ends.

Decoder interface assumption
   Each decoder returns the result of a job, and any repeat of it, within *D*
   cycles of accepting it.
   A CBG stays open for about 10 cycles of pipeline plus *D*, so the 32 open
   CBGs of a partition carry at most about 32 *k* / (10 + *D*) jobs a cycle
   for CBGs of *k* code blocks. Eight busy carriers therefore sustain one job
   a cycle for CBGs of one code block while *D* is at most about 240 cycles.
   One carrier alone dispatches at most 0.8 job a cycle. Its partition keeps
   at most four jobs sent to the top (Head buffers and the job hand-over), and
   the entry of a sent job is freed about five cycles after it was sent, so
   the carrier gets four jobs in five cycles. With CBGs of one code block it
   dispatches at most 0.5 job a cycle, because the descriptor bank takes two
   cycles a CBG. The testbench measured the rates below with one carrier,
   decoders always ready with a fixed latency *D*, every decode passing, ample
   budgets and up to 14 grants of eight CBGs in flight.

   .. list-table:: One carrier alone
      :header-rows: 1

      * - code blocks a CBG (*k*)
        - *D* (cycles)
        - jobs a cycle
      * - 1
        - 20
        - 0.500
      * - 2
        - 60
        - 0.667
      * - 4
        - 100
        - 0.800
      * - 7
        - 200
        - 0.800
      * - 4, 8, 16 and 32
        - 20
        - 0.800

Rules settled by the protocol models
------------------------------------

The message model and the descriptor pipeline model (``make model``) found
the cases below. Each rule is part of this specification, and each case is
a bench case.

.. list-table::
   :header-rows: 1

   * - case found
     - rule
   * - a flush job expires before dispatch and the same data is sent again,
       so the combining job names a buffer that the controller never received
     - the combining memory controller decodes a combining job for a buffer
       that it does not hold as a flush; the job is charged as one without a
       buffer, because its code block is missing
   * - a held CBG is flushed by data with more code blocks
     - above the count of the opening that wrote the word, a code block
       reads held only if it was held at that opening's decision; a new code
       block is charged as one without a buffer
   * - a flush of new data with fewer code blocks leaves a held buffer above
       its count, and every later grant charges that buffer in full against
       the budget that it spends
     - the final record keeps a code block above the count that was held at
       the decision, and a decision in a CBG that keeps one writes *L* back
       as the footprint (Occupancy charging)
   * - a kept buffer written as a held bit, or recorded at ``prior`` because
       it stays at *L* below a grown footprint, gives a CBG that passed a
       word of held bits, whose ``held_map`` masks the all-passed flop
     - a kept buffer takes the polarity of the word, and the footprint stays
       at *L* while it is kept, so that only a missing code block or a lost
       held job in an opening that grew the level leaves held bits
   * - a job charged in full stands at the head buffer ahead of a held job
       of the same grant and another CBG, whose pass alone could free the
       budget
     - the ready list and the head buffers order equal cut-offs by charge,
       smaller first (Expansion and the ready list)
   * - a grant repeats the NDI with another ``cb_count_m1``, and a passed CBG
       is skipped with an ACK
     - a grant that repeats the NDI of its transport block must keep its
       ``cb_count_m1`` and ``cbg_count_m1``
   * - new data names only some CBGs, and a later grant's CBG is skipped on
       the older data's pass bits
     - a grant with new data (first grant of the transport block, NDI
       toggled) must set ``cbgti`` for every CBG up to ``cbg_count_m1``; on
       new data every all-passed bit of the transport block is cleared
   * - new data carries fewer CBGs than the grant before it, and later new
       data with the older NDI combines a CBG beyond that count onto the
       older data's pass bits, so the CBG is acknowledged without a decode
     - a CBG is combined only if its current-data bit is 1, so a grant of
       new data flushes every CBG that it carries and a later grant of that
       data flushes a CBG that it did not carry
   * - a CBG is reopened while a job of its previous opening is still in the
       decoder, so one buffer is decoded twice
     - the scheduler spaces the grants of one CBG by at least *D* cycles
       (Grant acceptance); a result that still arrives late is discarded by
       its generation
   * - two CBGs close at one cut-off and the feedback word leaves with a
       bitmap write pending
     - a CBG counts as closed for feedback only after its flop update, and
       its slot is freed only after its bitmap write
   * - a read is issued for a CBG while the open-CBG table has room only for
       the decision already in flight
     - a descriptor read is issued only while the table has a free entry for
       it, counting the decision in flight
   * - a late grant of new data leaves ``grant_q`` ahead of an older grant of
       its transport block, the older grant then starts as new data and
       passes, and a third grant, new data with the older grant's NDI, goes
       late and is acknowledged on the older grant's pass bits
     - the scheduler sends a grant of new data for a process and transport
       block only once it holds the feedback words of every earlier grant
       of that transport block, as the HARQ protocol has a process wait for
       its HARQ-ACK (ECO ``late_feedback``)

A CBG whose decision comes after its cut-off is opened and closed at once
with its ``timeout`` bit set. One ``cb_count_m1`` applies to every CBG of a
grant.

Throughput and latency
----------------------

The block sends one job a cycle while the partitions together have jobs that
fit, and merges every result that arrives, up to four a cycle. One job a
cycle needs jobs from more than one partition (Dispatch).

.. list-table:: Uncontended grant-to-job latency
   :header-rows: 1

   * - register boundary
     - cycle
   * - west skid buffer
     - 1
   * - strip stage
     - 2
   * - partition grant input register
     - 3
   * - descriptor and bitmap read (macro output)
     - 4
   * - decision register
     - 5
   * - ``cbg_expand`` token register
     - 6
   * - ready-list entry (queue bypassed)
     - 7
   * - partition head register (job rebuilt)
     - 8
   * - top head buffer
     - 9
   * - dispatch register, budget charged
     - 10
   * - east skid buffer, ``jobK_valid`` high
     - 11

The first job is valid at the decoder port 11 cycles after the grant
handshake, against a bound of 12, when the grant's first transmitted CBG has
work, or when earlier CBGs are skipped because they passed.

Register port
-------------

The register port runs on ``reg_clk`` with a four-phase handshake. The
requester sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
``reg_req``, and holds them until ``reg_ack`` is high. The block performs the
access, sets ``reg_rdata`` for a read (zero for a write) and raises
``reg_ack``. The requester then drops ``reg_req``, and the block drops
``reg_ack``. A new request may start once ``reg_ack`` is low.

``reg_addr[15:12]`` must be 0. ``reg_addr[11:8]`` selects the top (0) or
partition *p* (*p* + 1), and ``reg_addr[7:0]`` is the byte address inside it;
bits 1:0 are ignored. Every other address reads 0, ignores writes and is
acknowledged.

.. list-table:: Top registers (``reg_addr[11:8]`` = 0)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - read
     - 0x48415251
     - block identifier
   * - 0x04
     - ``STATUS``
     - read
     - 0
     - bit 0 ready (banks cleared and drain time over), bit 1 BIST busy,
       bit 2 BIST refused (sticky until the next ``BIST_CTRL`` write),
       bit 3 BIST done (until the next start), bit 4 idle, bit 5 any
       ``OCC_ERROR`` bit
   * - 0x08
     - ``TICK_DIV``
     - read, write
     - 799
     - cycles per tick less one, 16 bits; a write keeps the divider's count,
       and the next tick comes when the count reaches the new value, at once
       if it is already past it
   * - 0x0C
     - ``NOW``
     - read
     - 0
     - current tick
   * - 0x10
     - ``DRAIN_CYCLES``
     - read, write
     - 1024
     - drain time after reset, 16 bits
   * - 0x14
     - ``GLOBAL_FREE``
     - read, write
     - 0
     - global free units, 16 bits
   * - 0x18
     - ``OCC_ERROR``
     - read, write 1 to clear
     - 0
     - bit *c* carrier *c* budget saturated, bit 8 global budget saturated
   * - 0x1C
     - ``EXPIRED_DROPS``
     - read, write clears
     - 0
     - jobs dropped at the head buffers, saturating at 65535
   * - 0x20
     - ``DISCARDED_RESULTS``
     - read, write clears
     - 0
     - results discarded during drain time or BIST, saturating
   * - 0x24
     - ``BIST_CTRL``
     - write, reads 0
     - 0
     - bit 0 starts BIST
   * - 0x28
     - ``BIST_FAIL``
     - read
     - 0
     - bit 3 *p* + *m* is 1 when macro *m* of partition *p* failed (*m* = 0
       descriptor bank, 1 result bank, 2 job queue)
   * - 0x2C
     - ``BIST_CYCLES``
     - read
     - 0
     - cycles from the accepted start to the end of the last partition's run
   * - 0x40 + 4 *c*
     - ``CARRIER_FREE``
     - read, write
     - 0
     - free units of carrier *c*, 16 bits

.. list-table:: Partition registers (``reg_addr[11:8]`` = *p* + 1)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``SB_BASE``
     - read, write
     - 0
     - soft-buffer base of the carrier, 24 bits
   * - 0x04
     - ``CB_SHIFT``
     - read, write
     - 0
     - log2 of the soft-buffer stride of one code block, 4 bits
   * - 0x08
     - ``CUTOFF_LEAD``
     - read, write
     - 0
     - ticks between a job's cut-off and its feedback deadline, 16 bits
   * - 0x0C
     - ``STATUS``
     - read
     - 0
     - bit 0 banks cleared, bit 1 idle, bits 12:8 slots in use, bits 21:16
       open-CBG entries in use
   * - 0x10
     - ``STALE_RESULTS``
     - read, write clears
     - 0
     - results that matched no open CBG, saturating
   * - 0x14
     - ``EXPIRED``
     - read, write clears
     - 0
     - jobs dropped at the ready list, saturating
   * - 0x18
     - ``TIMEOUTS``
     - read, write clears
     - 0
     - CBGs closed at their cut-off with a result missing, saturating
   * - 0x1C
     - ``GRANTS``
     - read, write clears
     - 0
     - grants that started or left ``grant_q`` as late, saturating

``SB_BASE`` and ``CB_SHIFT`` apply to flushes decided after the write. A
combining job keeps the base and the stride of its CBG's flush. A flush
charges a held code block only the growth of its buffer (Occupancy
charging), which is right only if it lands on the buffer that the controller
holds, so both registers must be written only while the partition is idle
and no code block is held: after ``rst_n``, or after BIST with the combining
memory controller's buffers freed. ``CB_SHIFT`` must be 11 at most, because
the base of a CBG, {process, tb, cbg} << (5 + ``CB_SHIFT``), has 24 bits.
``CUTOFF_LEAD`` must be written only while the partition is idle, because
the feedback deadline of a held grant is rebuilt from its cut-off and the
current ``CUTOFF_LEAD``, and the cut-off of a grant in ``grant_q`` is taken
from it in every cycle. A late word keeps the deadline of its grant.

Memory BIST
-----------

Writing 1 to ``BIST_CTRL`` bit 0 requests the BIST of all 24 macros. The
request first takes ``grant_ready`` and ``occ_ready`` low, and the start is
decided five cycles later, once a grant or release taken in the last cycle
before the ports closed has reached the registered idle flags (the input
routes' empty flags, the gathered flag and the idle flag, one cycle each). The
start is taken if the block is ready and idle: every grant queue, slot,
late-word store, open-CBG entry, job queue, ready list, head buffer, skid
buffer and feedback buffer empty. Otherwise the start is refused, ``STATUS``
bit 2 is set and the two ports open again. The ports are therefore low for
exactly five cycles around a refused request. A grant taken before they closed
either has finished by the decision or refuses the start and is served, and a
grant presented while they are low is taken after the refusal or after the
run. The decision is made before ``reg_ack`` of the write rises. A request
while BIST runs is refused at once.

Each partition runs March C- on its three macros in parallel: up w0; up
(r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); down r0. On the 256-word
banks that takes 2,560 cycles. While BIST runs, ``grant_ready`` and
``occ_ready`` are low and results are discarded and counted. At the end
``STATUS`` bit 3 is set, ``BIST_FAIL`` holds one bit for each macro and
``BIST_CYCLES`` the run's length, which is less than 4,000 cycles. The start
clears ``BIST_FAIL`` and ``BIST_CYCLES``. While the run goes on,
``BIST_CYCLES`` reads the cycles counted so far, and each partition's three
bits of ``BIST_FAIL`` read 0 until that partition's march ends. The length
is the 2,560 cycles of the march plus the start and status pipeline (5
cycles in this design). BIST leaves every word zero, the queue pointers
reset and the CBG state cleared, as after the bank clear that follows
``rst_n``, so the block resumes as if reset apart from its registers. The
budget registers keep their counts, while every CBG is left holding no
buffer, so before grants resume after BIST the combining memory controller
must free every buffer and the budgets must be written again, as after
``rst_n``.

Test
----

Full scan with clock gates that take ``scan_en`` as their test enable. There
are 64 chains of at most 1,000 flops. Partition *p* owns chains 7 *p* to
7 *p* + 6 on ``scan_in`` and ``scan_out`` bits of the same numbers, and the
top owns chains 56 to 63. Only synchronizer stages stay off the chains. While
``test_mode`` is 1 the macros are disabled, so scan capture neither reads nor
writes them. In the RTL the scan outputs are driven low; the chains are
stitched in the layout. The ``reg_clk`` flops of the top start the chain
nearest to them, so that every chain ends on a ``clk`` flop.

Partition ports
---------------

Every partition port stands on the south edge and is registered inside the
partition. Valid/ready pairs between top and partition use credits: the
sender holds a credit counter set to the receiver's buffer depth at reset,
and the receiver pulses the ready signal once for each entry that leaves its
buffer.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high
   * - ``now``
     - in
     - 16
     - current tick
   * - ``grant_valid``, ``grant_data``
     - in
     - 1, 76
     - a grant without carrier and reserved bits (``part_grant_t``)
   * - ``grant_ready``
     - out
     - 1
     - credit: a grant left ``grant_q`` (depth 4)
   * - ``job_valid``, ``job_data``
     - out
     - 1, 97
     - a job sent to the head buffer: slot above the job without carrier
       (``part_job_t``)
   * - ``job_done``, ``job_done_tag``, ``job_done_dispatched``
     - in
     - 1, 12, 1
     - the tagged job left the head buffer, dispatched (1) or dropped at its
       cut-off (0)
   * - ``job_evict``, ``job_evict_tag``
     - in
     - 1, 12
     - the tagged job was evicted and is unsent again
   * - ``res_valid``, ``res_data``
     - in
     - 4, 84
     - four result lanes of 21 bits, each bits 23:3 of the result word
       (``part_result_t``), lane *k* in bits 21 *k* + 20 to 21 *k*
   * - ``fb_valid``, ``fb_data``
     - out
     - 1, 46
     - a feedback word without carrier (``part_fb_t``)
   * - ``fb_ready``
     - in
     - 1
     - credit: a word left the top's buffer for this partition (depth 2)
   * - ``cfg_sel``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 32
     - a one-cycle register request
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - a one-cycle answer, read data valid with it
   * - ``bist_start``
     - in
     - 1
     - one-cycle BIST start
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 3
     - BIST finished (held until the next start); failing macros
   * - ``init_done``
     - out
     - 1
     - banks cleared after reset
   * - ``idle``
     - out
     - 1
     - every queue, slot, table and entry in flight empty
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 1, 1, 7
     - test
   * - ``scan_out``
     - out
     - 7
     - test

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - grant queue
     - 4 entries per partition
   * - grant slots
     - 16 per partition
   * - open-CBG table
     - 32 entries per partition
   * - ready list
     - ``READY_DEPTH`` entries, 8 (16 planned, 8 to 24 allowed; 8 brings the
       partition nearest its cell estimate)
   * - head buffer
     - 4 entries and one for replacement, per partition
   * - decoder skid buffers
     - 2 entries per port
   * - feedback buffer in the top
     - 2 words per partition

Cell counts
~~~~~~~~~~~

The plan estimated 26,000 cells for each partition and 17,000 for the top.
Synthesis of the RTL described here gives 42,552 partition cells, 6,928 of
them registers, at ``READY_DEPTH`` 8 and 27,974 top cells, 64% and 65% over
the estimates, and these counts replace them as the planned sizes. The
partition's excess is mostly the open-CBG table, whose 32 entries and four
result lanes a cycle the throughput needs, and the top's is the head buffers
and the pick across eight partitions. In the layout runs ``relayout-part-4``
and ``relayout-top-4`` layout adds about 19% to the partition and 55% to the
top, most of it repeaters on the strip buses and hold cells, and the eight
partitions and the top hold 427,000 standard cells, without taps and
fillers, against about 225,000 in the requirements.

The tables give each unit's cells in the synthesis and the final netlist of
those runs. Their partition was synthesized from an earlier RTL, with 40,410
cells and 6,991 flops. A cell between registers counts with the unit of the
nearest register or memory that it feeds, else of the nearest that feeds
it, and a cell that layout added goes by the same rule in the final
netlist. Memories, partitions, taps and fillers are left out.

.. list-table:: Partition cells by unit
   :header-rows: 1

   * - unit
     - function
     - cells, synthesis
     - flops
     - cells after layout
   * - ``u_cbg_track``
     - open-CBG table and result merge
     - 21,576
     - 3,256
     - 24,867
   * - ``u_fb_build``
     - feedback words
     - 6,138
     - 759
     - 6,579
   * - ``u_ready_list``
     - ready list, ``READY_DEPTH`` 8
     - 3,151
     - 703
     - 3,860
   * - ``u_desc_rmw``
     - descriptor read-modify-write
     - 3,238
     - 475
     - 3,515
   * - ``u_grant_tab``
     - grant slots
     - 1,414
     - 848
     - 2,051
   * - ``u_cbg_expand``
     - CBG expansion
     - 1,141
     - 185
     - 1,283
   * - ``u_grant_q``
     - grant queue
     - 894
     - 312
     - 1,440
   * - ``u_part_regs``
     - partition registers
     - 1,168
     - 141
     - 1,261
   * - ``u_mem_result``
     - result bitmap memory and its collar
     - 570
     - 0
     - 729
   * - ``u_job_queue``
     - pending-job queue
     - 356
     - 120
     - 427
   * - ``u_mbist_eng``
     - BIST engine
     - 270
     - 25
     - 298
   * - ``harq_part``
     - its own port registers
     - 230
     - 167
     - 1,103
   * - ``u_mem_jobq``
     - job queue memory and its collar
     - 151
     - 0
     - 372
   * - ``u_mem_desc``
     - descriptor memory and its collar
     - 113
     - 0
     - 209
   * - total
     - all units
     - 40,410
     - 6,991
     - 47,994

.. list-table:: Top cells by unit
   :header-rows: 1

   * - unit
     - function
     - cells, synthesis
     - flops
     - cells after layout
   * - ``u_job_arb``
     - head buffers and the earliest-deadline pick
     - 15,330
     - 3,773
     - 19,651
   * - ``u_fb_merge``
     - feedback merge
     - 2,583
     - 1,034
     - 4,228
   * - ``u_job_disp``
     - decoder job ports
     - 2,212
     - 780
     - 3,855
   * - ``u_occ_budget``
     - occupancy budgets
     - 2,550
     - 153
     - 2,725
   * - ``u_llr_pipe``
     - LLR stations
     - 1,644
     - 819
     - 5,521
   * - ``u_reg_file``
     - register file
     - 1,126
     - 266
     - 2,167
   * - ``u_grant_route``
     - grant skid buffer and routing
     - 788
     - 278
     - 1,766
   * - ``u_res_route``
     - result lanes
     - 500
     - 219
     - 1,439
   * - ``u_reg_if``
     - register port crossing
     - 426
     - 143
     - 678
   * - ``u_mbist_ctl``
     - BIST control
     - 325
     - 103
     - 478
   * - ``u_rst_ctl``
     - reset synchronizers and test bypass
     - 176
     - 48
     - 201
   * - ``u_time_base``
     - tick counter
     - 162
     - 32
     - 268
   * - ``u_occ_route``
     - occupancy release
     - 152
     - 62
     - 307
   * - (between ports and partitions)
     - port feeds of the partitions
     - 0
     - 0
     - 128
   * - total
     - all units
     - 27,974
     - 7,710
     - 43,412

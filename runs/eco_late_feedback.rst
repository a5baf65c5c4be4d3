ECO late_feedback
=================

Cause
-----

The ECO ``late_grant`` bounded the feedback word of the grant at the head
of a partition's grant queue only. Its own text listed three cases in which
a word could still leave after its deadline: a grant queued behind a head
that waits for the walker, with an earlier cut-off than the head's; a late
grant that waits for a free grant slot or for its transport block's earlier
slot; and a walk that waits for room in the open-CBG table. A reading of the
grant's whole path found a fourth: a grant for a carrier with room held in
the top's skid buffer behind a grant for a partition whose grant queue is
full.

Change
------

The rules are in the specification (Grant acceptance, Late grants, Feedback,
Feedback bound, Results and the open-CBG table):

- Every entry of ``grant_q`` carries a mark of its cut-off, taken a cycle
  earlier and moved with the entry. The oldest marked grant leaves the queue
  when the late-word store of ``fb_build`` has room. It takes no grant slot,
  so it waits for nothing but the store. In the next cycle it is judged
  against its transport block's flop state, and taken as new data if an
  older grant of its transport block stood ahead of it.
- The late-word store holds four words of the fields that the word needs.
  Its CBGs with work and its ACK bits are found from the pass bits when the
  word is sent, through the same multiplexer as a slot's word, and no grant
  of its transport block starts while it waits. Slot words and late words
  take turns while both wait.
- A walk reads no further CBG once its grant's cut-off is reached, and its
  unread CBGs are reported closed with ``timeout`` set and counted in
  ``TIMEOUTS``. A grant of new data whose walk is cut, and a dropped flush
  decision, forget the transport block, which now only marks it as not seen.
- Closes of the open-CBG table are served round-robin from the entry after
  the last one served, so a close at a cut-off waits behind at most 31
  others.
- The feedback bound is 400 cycles from the later of the cut-off and the
  grant's handshake plus three cycles, while ``fb_ready`` is high, and
  ``CUTOFF_LEAD`` must be at least that. The skid-buffer wait is not bounded
  inside the block: grants arrive in one ordered stream. The specification
  states what the block guarantees there.

Review
------

One reader who had only the specification and the change worked the cases
through it and reported nine faults (``doc/design_review.rst``, rows L1 to
L9). Three were serious: words already on their way to the top were left out
of the bound (the bound became 400 cycles with the turns of late and slot
words), closes served lowest entry first could starve a close at a cut-off
(round-robin closes), and the cycle at which a start's update of the flop
state is seen was unstated, from which a false ACK followed (stated, and the
start waits while a late word of its transport block is in the store).

Models
------

The message model found a false ACK that the rules alone allow: a late grant
of new data overtakes an older grant of its transport block, the older grant
then starts as new data and passes, and a third grant of new data with the
older grant's NDI goes late and is judged as the older grant's data. The
HARQ protocol has a process wait for its HARQ-ACK before new data, so the
specification now states that the scheduler sends new data for a transport
block only once it holds the words of every earlier grant of it (Rules
settled by the protocol models). The model takes that rule by default and
keeps a switch that shows the trace without it. No bench case drives the
trace, since it breaks the interface's rule. A second trace, with the start
that waits for a late word of its transport block switched off, showed a
started grant's word leaving before an older late grant's.

``make model`` at ``4fcb1a1`` with these models: the message model 3,155,457
states in 177 s and the pipeline model 865,962 states in 279 s, no error,
every cover hit, on a machine that was also routing. To stay within five
minutes the message model takes ``job_done`` in the step of the dispatch,
and the pipeline model sends a late word first whenever both kinds wait,
so the turns of the two kinds are checked only in the message model. No
model counts time, so the 400-cycle bound rests on the specification's
derivation and on the bench's deadline checks. The reference model's 56
tests pass, six of them written for these rules and failing on the model
before them.

Bench
-----

The cases were written from the specification by another author than the
RTL's. They sit in the expiry run, with a few in ``rst_core``, ``rst_reg``
and ``regs``, and each checks its words' fields and their deadlines with
``CUTOFF_LEAD`` at 512 cycles. On the RTL of ``late_grant`` the cases of a
grant behind a waiting head, a late grant without a free slot, a late grant
beside its transport block's earlier grant, a walk waiting for room, a late
grant ahead of an older one, the word order, a same-data cut walk, a late
grant of new data beside a walk, a close among steady closes, a late grant
across a register-port reset and a cut-off across the tick wrap fail. Five
cases cannot fail there (a late grant after a start, the cycle in which a
grant turns late as its slot frees, a grant taken one cycle before its
cut-off, late grants across a core reset, and the dropped-combine half of
the same-data case), because the older RTL behaves the same in them.

``make eco-bench-late_feedback`` at ``4fcb1a1`` passed lock, design, bench
(16 items) and coverage (4 items), in 4.5 minutes. The skid-buffer case
checks what the block guarantees and prints ``FIGURE
skid_wait_late_cycles 838``, against 3,916 on the RTL of ``late_grant``;
``tb/pending`` lists it.

Layout
------

The ECO is made on a copy of the routed partition of ``late_grant``, with
the standing cells locked, as that ECO's third layout was. Synthesis leaves
the new registers ungated, and ``flow/eco_netlist.py`` now matches clock
gates by the registers that they drive and deals the new registers out over
registers on an ungated clock.

.. list-table::
   :header-rows: 1

   * - attempt
     - RTL
     - result
   * - 1
     - a late-word store of whole words, built with their own read of the
       pass bits, and a 32-entry feedback order
     - the stage stopped before detailed routing: 15% of the die had more
       wires than detailed routing can lay, up to 144% near (13.7, 42.2) um,
       beside the all-passed flops of ``cbg_track``, whose 256 inputs the
       forget had changed
   * - 2
     - the store reduced to the grant's fields, the pass bits read once when
       a word is sent, the feedback order of the frozen design with turns,
       and the forget reduced to the seen bit
     - 684 cells went and 2,963 came; detailed routing left 366 violations
       after one call around (20 to 30, 40 to 50) um, and the stage stopped
       at extraction
   * - 3
     - as 2, routing continued from its wires while violations are left
     - routed clean in three calls; setup -100.3 ps and hold -62.7 ps after
       the routed repair, slew 496 ps on one pin
   * - 4
     - as 3, with the start check of a late grant's transport block by
       comparison and a registered count of the unread CBGs, and the new
       registers hosted in their own units
     - 659 cells went and 2,734 came; routed clean in one call; setup
       -78.7 ps and hold -21.2 ps after the routed repair
   * - 5
     - as 4, with the late-word store as a shift queue whose oldest word
       stands in fixed registers, and a start that no longer waits for a
       pending report of unread CBGs
     - see the stage's report; the layout stage's repair estimated +6.7 ps
       before routing

Attempt 3's worst setup paths ran from the late store's head pointer
through a decode of the store's transport blocks, indexed by the head's
transport block, into the walker's start and the descriptor bank's address
(-100.3 ps), and from the registered skip into ``slot_pending`` (-76.6 ps)
through weak cells spread around the crowded area. Its worst hold ends were
the scan enables of the new ``mark`` registers of ``grant_q``, which took
their clock from a leaf of ``cbg_track`` (-30.2 ps at SS). Attempt 4 mends
the first two in the RTL and clocks the new registers from leaves of their
own units, which also let the router close in one call. Its worst setup
path ran from the late store's head pointer through the store's read
multiplexer and the pass-bit multiplexer into the feedback word's register
(-78.7 ps), and the next from the pending report of unread CBGs through the
walker's start into the grant queue's credit (-43.2 ps). Attempt 5 takes
both off those paths. The scan enables of the new ``mark`` registers still
fail hold by about 35 ps at the layout stage's estimate; the routed repair
is to pad them.

Not done
--------

No sign-off run of either level of this ECO was made, no hand-off of it was
written, and release 1.2 was not cut. ``signoff/pending`` lists both levels.

Rotation of a full ready list through the job queue
===================================================

A held job, charged 0, could wait for good behind ``READY_DEPTH`` jobs of
its carrier that did not fit. The ready list took tokens from the job queue
in arrival order, so once its eight entries held full-charge jobs, a held
token behind them never left the queue, and every job of the grant was
dropped at its cut-off, at each retransmission. With a carrier budget of
one footprint, process 0 tb 1 of carrier 2 carrying two CBGs of eight code
blocks, CBG 0 without a buffer and CBG 1's code block 0 held, no job left
at any later grant (bench case ``open_stalls:held_behind_ready_depth`` on
the RTL of ``d1f173e``)::

    BENCH FAIL: held_behind_ready_depth: first grant of both CBGs of X: 0 jobs dispatched on carrier 2, expected 16
    BENCH FAIL: held_behind_ready_depth: CARRIER_FREE 2 read 0 once X passed, expected 100

Mend
----

While the list is full, the queue's first token is compared with the latest
entry not yet sent to the top. An earlier token takes that entry's place and
the entry's token goes back to the queue's tail; otherwise the first token
itself goes back (``e8d94d9``). The token sent back uses the queue's write
port in a cycle in which the expander has nothing to write or no room, and
the expander fills at most 63 words, so a write never meets a read of the
same word. After each change that can let a token in, the queue is passed
through once, and a list whose jobs wait for budget then leaves it alone.

The first layout with the rotation (``relayout-part-14``, routed) met
timing but put the job queue's write data last, at +31.4 ps against the
specification's 60 ps for a path into a memory::

    u_mem_jobq.u_regfile/wdata_in[32] (fakeregfile_64x64) 1368.66 1337.23   31.43 (MET)

The head's cut-off read from the grant table, the key compare with each
entry and the choice of the token to send back lay ahead of the memory's
data pins. The choice is now registered and carried out in the next cycle
(``6d0c337``, nine flops), if the list is still full and the chosen entry
still unsent and not expired. A full list holds at least three unsent
entries, so the chosen one is never offered in the cycle of the swap.

Jobs of one carrier with equal cut-off and charge now leave in the order in
which they entered the ready list, which differs from the order in which
they were made once the list was full; the interface leaves that order free
(Jobs). The case ``held_behind_ready_depth`` checks the held job first and
each of the other fifteen once with its charge, in any order, and
``held_cbg_deep`` no longer assumes the made order.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (``rebuild-part-13``, ``rebuild-top-11``, RTL of ``d1f173e``)
     - after (``relayout-part-15``, ``relayout-top-12``, RTL of ``6d0c337``)
   * - partition cells, flops (synthesis)
     - 43,147, 6,936
     - 44,063, 6,952
   * - partition SLVT cells (synthesis)
     - 1,908
     - 3,063
   * - partition setup and hold, routed (flow)
     - +21.9 ps, +19.0 ps
     - +28.1 ps, +16.9 ps
   * - top setup and hold, routed (flow)
     - +69.2 ps, +14.0 ps
     - +36.8 ps, +14.8 ps
   * - memory path slack (``make macro-slack``)
     - +111.9 ps (``flat-10``)
     - +111.6 ps, the job queue's write data
   * - ``held_behind_ready_depth``
     - fails, no job at any grant
     - passes

The partition's worst path after the change is the ready list's order
matrix (``u_ready_list.g_row[2].g_pair[6].order_q``), which takes the
new token's key compare, as before.

What it leaves
--------------

A held job whose token the expander has not written yet still waits while
the queue holds 65 tokens and the list is full, that is behind
65 + ``READY_DEPTH`` jobs that do not fit, and a held job whose cut-off is
later than those of a full list of jobs that do not fit waits until their
cut-off (specification, Expansion and the ready list). The two other
stalls of a carrier budget with legal input, a grown buffer charged its
growth again and a kept buffer that makes new data pay *L*, are not
mended; their cases fail in ``make bench-open`` (``signoff/pending``,
``bench_open_stalls``).

Slice size and the queue depth
==============================

The plan budgets about 26,000 instances and 10,000 flip-flops a slice, and
the locked limits plan 52,000 cells, of which sign-off allows 1.5 times
(78,000, buffers and ties aside) in the synthesized netlist. The first
synthesis of the whole slice came out far above the plan.

==============================================  ========  =========  ==========
netlist                                         cells     registers  cell area
==============================================  ========  =========  ==========
first full RTL (working tree after 1a36c95)     102,077   22,182     14,540 um2
S4, ingress cut in, storage before its cut       83,476    18,860     12,041 um2
S6, 3dfe9ac                                      72,500    18,860     11,043 um2
==============================================  ========  =========  ==========

Cell counts include the eleven memories; cell area leaves them out
(14,103 um2). Sign-off's size check read 83,275 logic cells on the S4
netlist and failed it against 78,000; the S6 netlist is below that bar.

The cause is the storage half, not the queue depth alone. Synthesis put 27%
of the gates in the eight bank controllers (a three-entry pending store of
masked writes with forwarding into every read, needed because the memories
have no byte mask), 12% in the queue's head beats and 7% in the
pending-store data. Each cut kept the function and the figures:

- The ingress dropped a capture copy, a second header register and most of
  the command word (5,402 to 4,551 flip-flops).
- The storage half keeps head beats in a ring of seven slots instead of in
  every queue entry, derives ``piece_bytes``, merges a write into the entry
  being written to the memory and loads its return registers every cycle
  (72,466 to 58,537 cells for the half).
- The queue entries, the head-beat slots and the reader's beat buffer load
  through clock gates instead of hold multiplexers (about 11,000 cells).

Rejected, with the storage half's block testbench: two pending entries per
bank (write stalls 4.2% to 29.5%), five or six head-beat slots (beats out in
85.6% and 92.6% of permitted cycles against 96.4%).

Queue depth
-----------

A depth of 8 would come nearest the planned size (storage half 53,323 cells
against 58,537 at 16, before the clock gates). With ``MSG_QUEUE_DEPTH`` at 8
the slice testbench's review run hung: segments stopped being taken at
about cycle 4,133 and the watchdog fired at 40,001, while at 16 every run
passed. A cycle-by-cycle probe showed a deadlock of the testbench, not of
the slice: with the queue full the slice lowered ``seg_ready`` as its
contract says, while the testbench held ``msg_ready`` low until a task that
was itself blocked on ``seg_ready`` returned. The same pattern hangs at 16
with eight more completions. The testbench now sends its opens first and
its completions after, and all eleven runs pass at 8 and at 16 on a copy.
A stress case with a full queue and 40 connections passed at both depths.

The first pass (S1 to S7) kept the planned 16 entries. For the outline
freeze the depth moved to 8 (commit 7da9b77):

==============================================  ========  =========  ==========
netlist                                         cells     registers  cell area
==============================================  ========  =========  ==========
S7, depth 16                                     72,500    18,860     11,043 um2
S8, depth 8                                      67,766    17,586     10,327 um2
==============================================  ========  =========  ==========

All eleven slice testbench runs pass at depth 8 under sign-off, with
243 Gb/s and a completion latency of 12 cycles (244 and 12 at 16).

The slice is still about 2.8 times the plan's 26,000 instances, and its
outline grew from the planned 81 by 490 um to 97.7 by 575.6 um (run S6).

Design review
=============

The plan was reviewed before design work by readers who had no part in it
and were given only the statement of work and the plan. Each reading hunted
one kind of failure: ordinary operation, limits and errors and mode changes,
or the budgets. The readers worked concrete cases through the plan step by
step, recomputed its budgets, and reported only faults they could show with a
failing case. Each finding was fixed in the plan, and no requirement was
eased. A second reading of the revised plan, again from the plan and the
requirements alone and with nothing run, found R12 to R17.

The last column names the model, bench case or run that covers each finding.
The results on the design as it stands follow the table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One connection gets a two-beat segment and then a one-beat segment.
       The second one's state read returns while the first one's new word is
       still being built, so it works on the old word, and both write-backs
       want the same cycle. The first segment's bytes and cell are lost.
     - high
     - In its first working cycle a segment compares connection numbers and
       selects, newest first, the previous segment's output register or a
       one-entry write-back buffer that holds a write which lost its cycle.
       Extended by R12.
     - Cycle-level model. Slice bench, back-to-back segments of one
       connection of 1, 2 and 3 beats.
   * - R2
     - A segment that reaches past the 16-cell window, or a 1,024-byte
       unaligned one that touches 17 cells, is dropped whole on each
       resend, and the connection does not move.
     - high
     - Bytes before the in-order point or past the window's far edge are
       trimmed and counted, and the rest is kept. A segment is dropped whole
       only for a closed connection, a third island or a cell shortage.
     - Slice bench, 1,024-byte unaligned segments and long messages.
       Message-level model, progress check.
   * - R3
     - A 512-byte body whose prefix starts at byte 60 to 63 of a cell spans
       ten cells, but a queue entry listed nine. Either a cell leaks or four
       body bytes are lost.
     - high
     - Ten cell pointers an entry. The first cell may hold only prefix bytes
       and is freed without being read.
     - Slice bench, 512-byte bodies at every prefix offset in a cell, and an
       assertion that all 512 cells are free when the slice is idle.
   * - R4
     - The connection state as listed needed 151 to 162 bits against a
       128-bit word.
     - high
     - A 124-bit budget. Islands and the descriptor start are 10-bit
       offsets, the message end keeps its low 25 bits with bodies limited to
       2^24 - 1 bytes (a longer length closes the connection and is
       counted), and a partial prefix is held in the message-end and flags
       fields.
     - Packing table in Slice ingress. Slice bench, protocol-error case.
       Cycle-level model with the packed fields.
   * - R5
     - The head-beat prefetch can read a word before the writer's masked
       write to it has landed, when the merge read waits behind the reader's
       stream. The message leaves with wrong bytes.
     - high
     - Each bank controller holds its pending masked writes and checks each
       read against them. A prefetch is released only after the writer has
       handed over the completing segment's last half-cell.
     - Slice bench, a message completed by a masked write while another
       message streams from the same bank group.
   * - R6
     - In-order partial messages on 64 connections (512-byte bodies sent in
       interleaved 64-byte segments) take all 512 cells. Nothing can
       complete, and each resend is dropped.
     - high
     - A ten-cell reserve, granted to one connection at a time, the first
       refused for cells, until its message or piece is queued. Out-of-order
       data does not use it. See R14.
     - Slice bench drops run with that traffic. Message-level model,
       deadlock check.
   * - R7
     - A close that takes the state port right after the connection's last
       segment reads stale state, frees cells that are still queued and loses
       one. Under steady traffic the close does not end.
     - high
     - Commands and framer slow-path accesses start only when the state
       pipeline and enqueue stage are empty, by holding ``seg_ready`` low. A
       close marks the connection closed first and frees its slots after the
       queue and reader have finished its last entry.
     - Slice bench, a close right after a completing segment. Both models.
   * - R8
     - The APB handshake across a reset of one side. After ``presetn`` a
       stale acknowledge answers a new access and an open is lost. After a
       short ``rst_n`` a write runs twice. A waiting close blocks all APB
       access.
     - medium
     - After its reset each side waits to see the other's handshake
       signal low through the synchronizer. A command is answered once it is
       captured in a per-slice command register with a busy bit, and a
       command to a busy slice ends with ``apb_pslverr``.
     - Top bench, each reset alone in mid-traffic with an access in the first
       cycle after it ends.
   * - R9
     - With VDD and VSS bumps in one 50 um checkerboard, each rail has a bump
       per 5,000 um2. The SRAMs alone draw about 1.28 W/mm2 at 1.25 times the
       virus power, which gives about 2.6% of drop at the top, over its
       share.
     - high
     - The bumps stay one 50 um checkerboard, and the top's grid carries it:
       M8 and M9 are covered by straps of both rails in turn, the spine's
       M5 straps stand at half the slice's pitch, and the bumps are the
       top's power sources.
     - Top IR run with the bump sources, and the run record of the worst
       drop per rail before and after the ECO.
   * - R10
     - The reader streams a piece whose cells all lie in one bank group, and
       merge reads find no slot. The writer stalls up to 17 cycles, so the
       slice cannot move a beat a cycle in and out.
     - high
     - A connection's consecutive cells alternate bank groups, from a
       free-map cache of each group. A merge read may also take a write slot
       that the writer leaves unused. Extended by R15.
     - Slice bench sustained and virus runs with the throughput figure, and
       a bank-conflict assertion.
   * - R11
     - The slice cell budget left out the SRAM hold buffers (about 7,100)
       and the growth to routing, which gives 55 to 57% utilization and a
       die too narrow for eight slices.
     - medium
     - A budget of about 6,600 um2 of cells, a slice of about 81 um by
       490 um and a die of about 720 um by 530 um. The outline is fixed at
       RTL freeze.
     - First synthesis count, and placed utilization in the floorplan check.
   * - R12
     - Segment A (two beats) on connection x, B (one beat) on y and C on x
       follow at the minimum spacing. A's write-back lands in the cycle after
       C's read, and B's waits in the buffer. C compares only with B's output
       register and the buffer, both holding y, so it misses A's write and
       works on x's old word.
     - high
     - A third bypass source, which holds the words last written to the
       memories with their connection number.
     - Cycle-level model with the three sources. Slice bench, the A, B, C
       pattern at the minimum spacing.
   * - R13
     - A segment dropped for want of cells, or trimmed at the window's far
       edge, leaves no trace at the top's ports except a counter. The
       offload engine, which is to resend from the in-order point, never
       learns that it must, and the connection stalls.
     - high
     - The acknowledge report. Each slice gives ``evt_conn`` and ``evt_seq``
       with every segment event, and the top sends each drop or trim on
       ``ing_ack_*``. Reports are best effort, with a two-entry FIFO per
       slice and a count of lost reports in ``ACK_LOST``. The engine also
       resends on a timer.
     - Slice bench drops run, events against the reference model. Top bench,
       reports for drops and trims, and ``ACK_LOST`` under a burst of reports
       from all slices.
   * - R14
     - The reserve does not guarantee progress. With all unreserved cells
       held by partial messages and islands, connection A is granted the
       reserve, but its resend is a 1,024-byte segment that touches 16 cells
       of its window, more than the ten of the reserve. It is dropped for
       cells, reported, resent the same way and dropped again. Meanwhile
       the in-order data of all other connections is refused for cells. The
       same hang follows if A's sender stops sending.
     - high
     - A segment on the reserve is cut back to the end of its piece (the
       prefix end while the prefix is incomplete) and to the cells that are
       free, and the rest is reported as trimmed, so the resend always makes
       progress. A piece's last cell is freed with the piece when nothing
       past the piece end is stored in it. Cells taken on the reserve are
       marked, and the grant ends when the holder holds none of them or is
       closed. A holder whose sender stops keeps the grant until it is
       closed, because handing it on could leave two connections short.
     - Message-level model, both cases, which fails with the old rules.
       Slice bench drops run, both cases with resends after every report,
       a stopped holder and its close.
   * - R15
     - The reader streams two pieces back to back whose cells meet in one
       bank group, plus the next entry's head-beat prefetch, while the writer
       hands masked writes to the same banks in each write slot. The merge
       reads find no slot, the pending writes fill the controller's store,
       and the next masked write has nowhere to go.
     - high
     - The writer stalls before a bank's pending store fills, and a merge
       that has waited four cycles takes the next slot of its bank ahead of
       the reader.
     - Slice bench, that pattern, with an assertion that the pending store
       never overflows. Slice sustained and virus throughput figures.
   * - R16
     - Valid and ready are both registered on each side of the slice
       boundary, so each side sees the other's signal a cycle late. When the
       slice lowers ``seg_ready`` for one cycle, the top counts a beat as
       sent that the slice counts as refused, and the beat is lost, or the
       reverse, and it is taken twice.
     - high
     - Ready with a latency of two cycles on the ``seg_``, ``msg_`` and
       ``cfg_`` streams. A transfer happens whenever valid is high, valid may
       rise only two cycles after ready was high, and the receiver keeps room
       for the transfers it has already permitted.
     - Both benches, an assertion that each transfer was permitted and
       none refused, with random stalls on ``msg_ready`` and ``egr_ready``
       and commands during traffic.
   * - R17
     - State reads only in even cycles. A segment of three beats (65 to 96
       bytes) ends on an odd cycle, and the next one waits a cycle for its
       read, so such a stream takes three beats in four cycles, 192 Gb/s
       before the prefix overhead.
     - medium
     - State reads in any cycle, and write-backs in cycles without a read.
     - Cycle-level model with that schedule. Slice bench, back-to-back
       three-beat segments taken one beat a cycle.

Results
-------

Results on commits ``93553a6`` (slice) and ``dec1057`` (top): the whole
sign-off runs of both levels under the release bars, in ``make signoff``
from clean checkouts (run record of the release sign-off), the slice
bench run alone for the pre-fix comparison, and the two Murphi models
(``make model`` and ``make model-before-r14``).

====  ==========================================================================
id    result
====  ==========================================================================
R1    Passes: slice review run; pipeline model (228,219 states, no error).
R2    Passes: slice drops run with 1,024-byte unaligned resends.
R3    Passes: slice pieces run at every prefix offset; cells all free when idle.
R4    Passes: packing in Slice ingress; slice config run and the four-state
      run each raise the protocol error.
R5    Passes: slice review run; forwarding mutants in the storage half's own
      testbench are caught.
R6    Passes: slice drops run, 64 connections with partial 512-byte
      messages run out of cells, and each message is then delivered.
R7    Passes: slice config run; both models.
R8    Passes: top core_reset and apb_reset runs, each reset alone in
      mid-traffic with accesses swept across the stated windows.
R9    Passes on the checkerboard array of 204 bumps: on T13, with M8 and
      M9 only under the bump lines, sign-off's power and ir checks
      (partial run, each slice at the 112.8 mW of its own run) gave VDD
      1.12% and VSS 1.35% against the top's 1.6%, over the ECO's goal of
      0.9%. With M8 and M9 covered and the spine's M5 at half pitch (T14
      and T15), sign-off's whole run on T15 gives VDD 0.832% and VSS
      0.780%.
R10   Passes: slice review, stream (243 Gb/s) and virus runs.
R11   Superseded by the first synthesis: the slice is 96.12 um by 575.64 um
      at 53% utilization (run S14, outline frozen at the RTL freeze); see
      the run record on slice size.
R12   Passes: pipeline model with the third source, and it fails without it;
      slice review run, the A, B, C pattern.
R13   Passes: top ack run and cells run (every report checked against the
      model) and slice drops run.
R14   Fixed and passes: slice drops run, both cases and a stopped holder
      (case 1: 251 of 251 connections in order; case 2: 10 of 10 messages,
      then the 200 held ones), which fails on the pre-fix RTL; top cells
      run with the cut predicted by the top's model (32 cuts a seed);
      message model, the full-pool variant with both cases (111,280
      states), which fails on liveness alone with the old rules. See the
      run record on reserve progress.
R15   Passes: slice review run, including small writes all into one bank,
      with the pending-store overflow assertion evaluated in the sign-off
      bench build. It was seen to fire with the writer's stall removed
      (run record of the overflow assertion).
R16   Passes: boundary permission checks in every slice run; top runs with
      random stalls.
R17   Passes: slice rate run, 0.987 beats a cycle with 96-byte segments.
====  ==========================================================================

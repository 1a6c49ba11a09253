Slice ingress
=============

The ingress half takes segments and commands at the slice ports, keeps the
per-connection state and slot map, tracks the in-order point and the islands,
frames messages, writes half-cells into the cell store and enqueues
descriptors. It meets the storage half at the interfaces of the slice
micro-architecture. These notes fix what the micro-architecture leaves to the
ingress.

Units
-----

==========================  ===================================================
module                      work
==========================  ===================================================
``rsm_ingress``             top of the half, control memories, memory port
``rsm_ready2_buffer``       port register and 3-beat skid for a stream whose
                            ready acts two cycles late (segments, commands)
``rsm_state_front``         stages H, S1 and S2: state read, bypass capture,
                            beat rotation, tracker first half
``rsm_track_window``        trimming, island compares, new in-order point
``rsm_state_unpack``        stored word to working form
``rsm_seg_engine``          stage S3: drop decision, writer, framer, enqueue
                            register, reserve grant, events
``rsm_track_merge``         islands after an accepted segment
``rsm_frame_step``          one framer action
``rsm_desc_build``          descriptor and retired slots for one piece
``rsm_write_back``          two-entry write-back of segment results
``rsm_ingress_ctrl``        initialization sweep, commands, cell return
==========================  ===================================================

The three control memories are ``u_conn_state`` (256x128), ``u_slot_ptr``
(256x128) and ``u_slot_aux`` (256x32). All three share one address and are
read and written together.

Each port buffer holds four transfers: three in the skid and one in the port
register, which keeps its transfer while the skid is full. Three permissions
can be in flight when ready falls, so ready is given only while all four
places would be free of them, and a head that takes a beat every cycle keeps
ready high.

Connection state
----------------

One 128-bit word of ``u_conn_state`` per connection. Offsets are unsigned.

=========  ======================  ============================================
bits       field                   meaning
=========  ======================  ============================================
5:0        ``queue``               core queue, 63 means closed
37:6       ``in_order``            in-order point P
47:38      ``island0_first``       first byte of the nearer island, offset
                                   from P, 0 when there is no island
57:48      ``island0_last``        last byte of the nearer island
67:58      ``island1_first``       first byte of the farther island, 0 if none
77:68      ``island1_last``        last byte of the farther island
87:78      ``desc_offset``         P - D, where D is the start of held data
90:88      ``phase``               0 to 4 prefix bytes held, 5 body of the
                                   first piece, 6 body of a later piece
115:91     ``msg_end``             low 25 bits of the current message end
123:116    ``flags``               flags byte of the current message
127:124    spare                   written 0
=========  ======================  ============================================

The fields use 124 bits. D is the first byte of the current message's
prefix while its first piece is open (phases 0 to 5) and the first byte of
the current piece in phase 6. D moves when a piece is enqueued. While the
prefix is incomplete (phases 1 to 4), P = D + phase, the first prefix byte is
held in ``flags`` and the next three in ``msg_end[23:0]``, the most
significant length byte in bits 23:16.

The full message end is rebuilt as P + ((``msg_end`` - P) mod 2^25), which is
exact because a body is shorter than 2^24 bytes. The island offsets fit in 10
bits because every stored byte lies below base + 1024 with base = D & ~63,
and P >= base. ``desc_offset`` fits because P - D is at most 516 once a
segment is finished. The island with the lower offsets is always island 0,
and island 1 exists only with island 0.

Slot map
--------

Slot ``i`` holds stream cell ``s`` with ``s[3:0] = i``. Stream cell ``s``
always uses bank group ``s[0]``, so the physical cell ``c`` in slot ``i``
has ``c[0] = i[0]`` and only ``c[8:1]`` is stored.

===========  ========  ===================================================
memory       bits      contents
===========  ========  ===================================================
u_slot_ptr   8i+7:8i   ``c[8:1]`` of slot i
u_slot_aux   15:0      valid bit of slot i
u_slot_aux   31:16     written 0
===========  ========  ===================================================

Pipeline
--------

Each stage holds one beat and the stages move together. A first beat that
must wait in S2 leaves a bubble in S3. The table follows a segment whose
first beat is in the input register in cycle R (port cycle R - 1).

=====  ======  ==============================================================
cycle  stage   work
=====  ======  ==============================================================
R      H       state and slot-map read issued for the connection
R+1    S1      memory words captured into the hold register with the bypass;
               beat rotated left by ``seq[4:0]``; segment end, beat count
               and the blocks next to the segment's 16 KB block computed
R+2    S2      tracker first half: offsets of the segment from P, trimming,
               touched slots, island compares, new P
R+3    S3      first cycle: drop decision, new P and islands, reserve;
               half-cell write of beat 0; framer; descriptor loaded into the
               enqueue register; event registers loaded
R+4    EQ      ``enq_valid`` = enqueue register valid and ``enq_ready``
               (and ``wr_ready`` while its spill half-cell is owed); event
               pulses
=====  ======  ==============================================================

Beat ``k`` is written in S3 in cycle R+3+k. Half-cell ``k`` of the segment
(counted from ``seq`` with bits 4:0 cleared) takes lanes below ``seq[4:0]``
from beat ``k-1`` and the rest from beat ``k``. The segment's result (state
word and slot-map words) is produced in its last S3 cycle and written back in
a later cycle without a read.

A segment whose last beat spills into one more half-cell works as follows:

- In the last beat's cycle the framer sees boundaries up to the kept end,
  including the spill half-cell, when the spill half-cell's cell is in hand.
  If that cell is new, it lies in the other bank group from the last beat's
  cell, so both are taken from the free map in the same cycle.
- The spill half-cell is written on the first cycle after the last beat's
  own half-cell in which the write bus is free.
- One extra S3 cycle follows for the framer, because prefix bytes in the
  spill half-cell are only read there.

Latency
-------

For the last beat at the port in cycle t, the last beat is in S3 in t+4.
A piece that ends in that beat's half-cell, or in the half-cell it spills
into, is loaded into the enqueue register in t+4, and ``enq_valid`` is in
t+5. The bench measured 5 cycles for both cases.

A piece enqueued before its spill half-cell is written may only leave in a
cycle in which ``wr_ready`` is high. That write is then handed over in the
same cycle, so it is never later than the cycle after ``enq_valid``, as the
slice micro-architecture allows.

Port schedule
-------------

The state and slot memories have one port each, used alike:

- A first beat at H reads in any cycle in which it could move: S1 holds no
  first beat, no command fence or pending cell return stops it, and the
  write-back is not full. The memory enable therefore does not depend on the
  stall chain. If the beat does not move, the read is repeated.
- Write-back takes every other cycle, older entry first.
- Two write-back entries suffice at full rate. A segment finishes only when
  an entry is free, and reads yield to write-back when both are full, so
  write-back can never starve.
- The sweep, commands and cell returns own the port while the pipeline is
  stopped.

First beats enter S1 at most every second cycle, so reads and results each
take at most half the cycles. This lifts the even/odd limit of the plan, so
segment length no longer sets the rate (see the measured rates below).

Bypass
------

A segment's read can be stale: results of earlier segments for the same
connection may still be in write-back or may be produced after the read.
The hold register of the segment whose first beat is in S1 or S2 is built as
follows (c is the segment's connection, R the read cycle):

- End of R: the write-back entry that will hold the newest unwritten result
  for c in R+1 is recorded. No write takes place in R, so a result produced
  in R is the newest entry in R+1, and a pending newest entry has moved to
  the older one if R also produced a result.
- End of R+1: hold takes the engine's state word if the engine holds c,
  otherwise the recorded entry, otherwise the memory words.
- Every later cycle until the segment leaves S2: hold takes the engine's
  state word while the engine holds c. The load therefore depends on the
  engine's connection only, not on its finish decision, and the last word
  taken is the one of the finishing cycle.
- When the segment enters S3 in the cycle in which the segment ahead of it
  finishes with the same connection, the engine keeps its own registers
  instead of loading hold.

The argument covers every spacing and stall length. Let Q be the newest
result for c produced before the segment enters S3.

- Q produced in R+1 or later: the engine held c in that cycle, so hold took
  Q, or the engine keeps it if it is produced in the entry cycle.
- Q produced in R: it is the recorded entry in R+1. Any word of c in the
  engine in R+1 belongs to a later segment and already includes Q.
- Q produced before R and written before R: the memory returns it, because
  no write happens in a read cycle and write-back writes results in the
  order produced, so no older result for c can be written after it. No
  write-back entry for c is pending, so nothing replaces it.
- Q produced before R and still pending in R: it is one of the two entries,
  and the newer entry is looked up first, so the recorded entry holds Q.

Segments A (conn 5), B (conn 9), C (conn 5) of two beats each, back to back,
are the third case from the plan's point of view: A's result is produced in
the cycle of C's read and written one cycle later, after the read. The
recorded entry holds it. The bench repeats this pattern with one to three
beats and random offsets.

The tracker's first half needs P and the islands of the segment ahead while
that segment is still in S3. Those are final after its first S3 cycle,
because the framer never changes them, and the front uses them directly
when the connections match. D of the segment ahead can still move in the
same cycle. D only grows, so the window seen is never larger than the real
one, and the first beat waits while its untrimmed end passes the window
edge it sees. A segment outside the 16 KB blocks next to P counts as
passing it. A first beat also waits while the segment ahead with
the same connection is in its first S3 cycle. The closed check, the slot map
and the framer state are read in the segment's own first S3 cycle, from the
kept or loaded registers, so they are exact.

Tracker
-------

Offsets are taken from P modulo 2^32. A byte x is before P when
(x - P) mod 2^32 >= 2^31.

- The window ends at base + 1024, base = D & ~63.
- Only the low 16 bits of the segment's offsets from P are formed. A
  segment whose 16 KB block (``seq[31:14]``) is neither P's block nor next
  to it lies at least 16 KB from P and is trimmed whole, whichever side it
  is on. Otherwise its start is less than 32 KB from P, and 16 bits (17 for
  the end) hold the offsets exactly.
- Bytes before P and at or past the window end are trimmed.
  ``evt_trim_bytes`` counts them, and a segment with nothing left is
  accepted with every byte trimmed and no change.
- Kept bytes starting at P advance P. An island is merged when its first
  byte is at or before the new P. Island 1 is checked against the kept end
  directly, because the islands never touch.
- Other kept bytes join every island they overlap or touch (bridging two
  merges them) or form a new island in order. A third island drops the
  segment (cause 1).
- Cells needed are the touched slots that are not valid, counted per bank
  group.
- Drops are judged in the order: closed (cause 0), trimmed to nothing
  (accepted), third island (cause 1), not enough cells (cause 2).

Reserve
-------

``free_count`` is kept per bank group, and stream cell ``s`` must come from
group ``s[0]``. A piece's cells alternate groups, so at most 5 of its 10
cells are in one group. The reserve is therefore kept as 5 cells of each
group. A reserve of 10 counted on the total can sit in one group and then
cannot finish the holder's piece. The 64-connection case of the design
review deadlocked that way.

- A segment fits without the reserve when each group's need is 0 or at most
  that group's ``free_count`` - 5.
- An in-order segment that does not fit otherwise may use every free cell of
  each group if no grant is held or its own connection holds it. It first
  spends three extra S3 cycles, in which its plan is cut back to the nearer of
  two ends: the end of its current piece (the end of the prefix when the
  prefix was incomplete before the segment), and the start of the first
  cell it needs for which its group has no free cell left, counting in
  stream order from P's cell.
  The bytes cut off are reported as trimmed, so the offload engine resends
  them. If nothing is left, the segment stays off the reserve, because cells
  that come back before its decision would let it keep bytes past its piece
  end. It is then dropped (cause 2) unless it fits without the reserve by its
  decision. Otherwise it is judged again as cut: it takes the grant if the
  part kept still needs the reserve, and is accepted without it if not.
- Every cell taken by a segment on the reserve is marked in a 16-bit mask of
  the holder's slots. The grant ends when the holder holds none of them, which
  is checked as each of its segments finishes, or when the holder is closed by
  a command or a protocol error. A protocol error in the cycle in which a
  segment takes the grant leaves the grant free.
- A piece's last cell is freed with the piece instead of being lent when the
  in-order end is exactly the piece end and no island byte lies in that cell,
  because the cell then holds no byte of the next piece. If the spill
  half-cell of the segment still has to be written into it, the slot stays
  valid until that write.
- Out-of-order segments, and in-order segments while another connection
  holds the grant, are dropped (cause 2) when they do not fit without the
  reserve.

The trim at the piece end and the freed last cell together return every
cell taken under the grant once the reader has sent the holder's piece,
which needs no cell. Other connections never take a group below 5 free
cells, and a piece needs at most 5 cells of a group, so each holder can
finish its piece one resend after another. A holder whose sender stops keeps
the grant until it is closed. Handing the grant on would leave the first
holder's cells outside the reserve, and two connections could then each be
short of cells. Every drop and trim reports the holder's in-order point, and
the offload engine must resend from it or close the connection.

The decision is made in the segment's first S3 cycle, or in the cycle after
the cut. The three extra cycles find the cut point, clamp it to the kept
end and rebuild the plan from it, each from registers, so that the cut stays
off the working stage's longest paths. Only one segment is in S3, and the
one before it has made all its takes by then, so ``free_count`` already
counts every cell taken. Cells freed between the two cycles only add to it,
so the cut plan always fits.

The grant's end is judged in the cycle after the holder's segment finishes,
from the registered mask, unless the holder is back in S3 by then. The
segment that takes the grant is judged too, because a one-beat segment can
enqueue its piece and finish in its decision cycle. A segment of another
connection decided in the cycle of that judgement still sees the grant.

Framer
------

The framer works on the half-cells as they are written, one action a cycle:

- **Body end.** In phase 5 or 6 the boundary is the message end when at most
  512 body bytes remain, else the body start plus 512. When the in-order
  bytes reach it, the piece is enqueued, its retired slots are cleared, and D
  moves to the boundary. The phase becomes 0 at a message end and 6 at a
  piece end.
- **Prefix.** In phases 0 to 4 the prefix bytes in the current half-cell are
  collected. With five bytes the length is parsed, and the message end,
  body start and remaining length are set (phase 5). A length of 2^24 or
  more is a protocol error.
- The half-cell is held one more cycle when it may contain another
  boundary: after a message end with bytes following it in the half-cell,
  after a parse whose body ends in range, and after a piece end when the
  message end is in range. The beat stream stalls meanwhile.

A prefix that straddles two in-order segments is held in the state between
them. Compares use the low 12 bits of the sequence numbers, because every
boundary, D and in-order end that is compared lies within 2048 bytes of the
others.

Slow path
---------

When an in-order segment merges an island, the bytes of that island become
in order without passing the writer. After the segment's own half-cells, the
engine stays in S3 with the in-order end at the new P:

- Body ends need no data and are enqueued one a cycle.
- Prefix bytes are read through ``sp_rd_*``, one half-cell per access, from
  the cell in the slot of D + phase. A prefix across two half-cells takes
  two accesses.

The framer waits for ``sp_rd_data_valid`` and does not rely on the read
latency. The pipeline behind stalls, and ``seg_ready`` falls when the skid
buffer fills.

Descriptors
-----------

A piece from D to the boundary B lists the cells from the cell of D to the
cell of B - 1, at most 10.

- ``read_mask`` marks the cells from the one holding the body start to the
  last. It is clear for an empty body.
- ``free_mask`` marks every cell but the last, and the last too when B is
  cell-aligned.
- The marked cells are retired from the slot map. An unmarked last cell is
  lent and stays, because it is the cell of the new D.
- ``body_offset`` is the body start within its cell. Cell entries past
  ``cell_count`` are zero.

A piece is enqueued in the cycle in which its last half-cell is written or
later, except for a piece that ends in a spill half-cell (see Latency).

Commands and cell return
------------------------

Port order between commands and segments is kept by a fence. The sop-count
register holds the number of first beats that have reached the input
register. When a command arrives, that count (a first beat in the same cycle
counts as earlier) is stored with it. The head stops taking first beats when
it reaches the count. The count is stored at the end of the arrival cycle,
so a command that reaches the head in that cycle waits there for one
cycle. The command starts when the segment in progress has
left the head and the stages, write-back and enqueue register are empty.
Later beats wait in the skid buffer, and ``seg_ready`` falls only when it
is full.

- Open: the state word is read. If the connection is closed, it gets
  ``queue``, P = ``cfg_seq`` and zeros, and its slot words are cleared.
- Close: if the connection is open, the state word is written closed, as
  by the sweep, and the connection is put on the return list. Nothing else
  of a closed connection's word is read again, because its segments are
  dropped and an open writes a new word. A cause-0 drop after a close
  therefore reports ``evt_seq`` 0.
- Other op codes, an open of an open connection and a close of a closed one
  change nothing.

A protocol error closes the connection in the segment's own result. The rest
of that segment is neither written nor framed, and the connection goes on
the return list. The list has 16 entries. It cannot overflow, because first
beats stop at the head while a return is pending, so at most the three
segments in S1 to S3 and one command can add entries.

A return starts when no first beat is in progress past the head and the
pipeline is empty. ``egress_idle`` is registered in the queue, so it is
trusted only after four further cycles. The slot word is then read, each
valid slot returns its cell on ``release_*`` in one of 16 cycles, and the
slot word is cleared. The lent cell of the last queued message is among
them, which is why the return waits for the queue and the reader.

Initialization
--------------

After reset the sweep writes every state word closed (``queue`` = 63, the
rest 0) and every slot word empty, one address a cycle for 256 cycles.
``seg_ready`` and ``cfg_ready`` stay low until it ends.

Stalls
------

================================  ==============================================
where                             cause
================================  ==============================================
H (first beat)                    S1 holds a first beat, S2 holds a first beat
                                  that stays, command fence, cell return
                                  pending, write-back full
S2 (first beat)                   segment ahead with the same connection is
                                  deciding, or may still move the window edge
                                  that this segment passes
S3                                ``wr_ready`` low, needed cell not offered,
                                  enqueue register full, second boundary in a
                                  half-cell, framing of a spill half-cell,
                                  slow-path read, write-back full at the end
                                  of a segment
port                              skid buffer and port register cannot take
                                  every permitted beat
================================  ==============================================

Measured rate
-------------

The ingress bench drove four connections with consecutive in-order segments
of one size. The storage stand-ins were always ready. Rates are in beats a
cycle at the port, with body bytes a cycle in parentheses, for streams at
random offsets (most segments spill) and at 32-byte-aligned offsets.

================  ===============  ===============
segment bytes     random offset    aligned
================  ===============  ===============
32                                 0.50 (15.7)
64                0.64 (20.3)      0.93 (29.4)
96                                 0.93 (29.5)
128               0.76 (24.1)      0.93 (29.4)
256               0.84 (26.5)      0.93 (29.5)
448               0.88 (27.7)
================  ===============  ===============

One-beat segments are held to one every two cycles. Aligned segments of two
to eight beats all run at 0.93, so the port schedule costs nothing. The loss
is the framer's extra cycles, about two per message. Spilling adds one cycle
in K + 1 for K-beat segments. At random offsets, 64- and 128-byte segments
fall below the 25 bytes a cycle that 200 Gb/s needs. These figures come from
the behavioural stand-ins, not from the slice.

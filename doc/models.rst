Protocol models
===============

The slice's reassembly protocol and its state pipeline are checked by two
Murphi models in ``model/murphi/``, explored with rumur. The message model
follows segments, islands, framing, pieces and cell ownership one event at a
time. The pipeline model follows the connection-state and slot-map words cycle
by cycle through the read, the working cycles, the output register, the
write-back buffer and the bypass. Both run at the smallest size at which
requests collide, and both passed in their final form. Their counterexamples
changed the specification and each one is a directed bench case below.

Message model
-------------

What it models
~~~~~~~~~~~~~~

In the base run two connections share one free map, one completed-message queue
and one reader. The sender sends any segment of its stream in any order, again
and again, and the slice handles it as the specification says: trimming before
the in-order point and past the window's far edge, merging into at most two
islands, cutting back a segment on the reserve, dropping a segment whole for a
closed connection, a third island or a shortage of cells, and reporting the
in-order point after every trim or drop. In-order data is framed and queued one
step at a time while ``seg_ready`` is low: one prefix parsed, or one piece
enqueued, per step. A prefix whose last byte lies in the arriving segment is
taken from the writer's stream (with any first bytes held in the state from an
earlier segment). Any other prefix comes from an island that the segment joined
and is read back from the cells (slow path). The reader takes one queue entry
per step, checks every body byte it reads and returns the cells marked free.

The reserve follows Slice ingress, section Reserve. We read the model's rules
against the slice's segment engine, its descriptor builder and the reference
model, and at the level of one event they are the same:

- A segment fits beside the reserve when, in each bank group, it needs no new
  cell or leaves at least the group's share of the reserve free.
- An in-order segment that does not fit, while the grant is free or its own,
  is cut back to the end of its piece (the end of the prefix while the prefix
  is incomplete) and to the start of the first cell it needs whose group has
  no free cell left. If nothing is left, it is dropped. Otherwise the cut
  segment is judged again, and it takes the grant and marks its new cells
  only if it still does not fit beside the reserve.
- The grant ends when one of the holder's segments finishes, framing steps
  included, while the holder holds no marked cell, or when the holder is
  closed.
- A piece's last cell is freed with the piece when the in-order point is the
  piece end and no island byte lies in that cell.

Constants at the top of the file select what a run checks. ``FULL_POOL`` gives
two bank groups and the start described under Sizes, and ``RESEND_WHOLE``
makes every resend the longest segment the sender may send.
``TRIM_UNDER_GRANT`` false restores the reserve rule from before R14: a
segment on the reserve is stored whole if each group has the cells and is
dropped otherwise, and the grant ends when the holder queues a piece.
``FREE_LAST_CELL`` false lends a partly used last cell in every case, as
before R14.

The cells of each bank group are a scalarset, so rumur folds states that
differ only in which physical cells are used. A cell's contents are its
owner's connection, open epoch and stream cell, one written bit per byte and
the mark of a cell taken on the reserve. Idle fields (a free cell's contents,
an empty queue entry, an unused island, the message end while a prefix is
awaited) are undefined, so they do not split states.

Sizes
~~~~~

=============================  ===================  ====================  ====================
quantity                       slice                model                 full pool
=============================  ===================  ====================  ====================
cell                           64 bytes             2 bytes               2 bytes
window                         16 cells             4 cells (8 bytes)     6 cells (12 bytes)
prefix                         5 bytes              2 bytes (flags,       2 bytes
                                                    length)
piece                          512 bytes            4 bytes               4 bytes
cells a piece can span         10                   4                     4
bank groups                    2                    1                     2
cells                          512                  8                     6
reserve                        10 (5 a group)       4                     4 (2 a group)
queue depth                    16                   2                     2
connections                    256                  2                     4
segment                        1 to 1,024 bytes     1 to 4 bytes          10 bytes or the
                                                                          rest of the stream
body length limit              2^24 - 1             7                     7
=============================  ===================  ====================  ====================

The reserve is scaled with the piece, not with the cell count: it is the most
that one piece can span, so 4 of the 8 cells. Connection 0 sends a message
with a 5-byte body (pieces of 4 and 1 bytes) and then one with a 1-byte body,
10 bytes in all. Connection 1 sends one message with a 2-byte body. With these
streams a cell shared with the next message is lent to the earlier piece, a
prefix-only cell is freed unread, the second prefix of connection 0 can
straddle two in-order segments and two cells, and bytes 8 and 9 of connection
0 lie past the window until its first piece is queued. Each connection may be
closed at any time and opened once more, after which its stream starts again
at sequence number 0.

The full-pool variant starts with only the reserve free, and the sender only
resends from its last report. Stream cell ``s`` takes a cell of group ``s % 2``,
and the window is an even number of cells, so a slot keeps its group. At the
start connection 0 holds its first prefix in order and parsed (stream cell 0,
group 0). Its stream is a message with a 7-byte body and one with a 1-byte
body, 12 bytes in all. Connection 1 holds an island at bytes 2 and 3 (stream
cell 1, group 1) of a stream of messages with 5-byte and 2-byte bodies.
Connections 2 and 3 each receive one message with a 1-byte body. No connection
is closed or opened.

Cases of R14
~~~~~~~~~~~~

Design review, finding R14, gives two cases in which the reserve did not
guarantee progress before the fix. The full-pool variant contains both.

- Case 1. Connections hold the start of a message each, so that only the
  reserve is free, and the holder's resend touches more cells than the
  reserve. In the model connection 0 holds its first prefix and connection 1
  an island, and connection 0's resend of bytes 2 to 11 touches five cells,
  three of them in group 1, which has two free. At full size this is a
  1,024-byte resend over 16 cells.
- Case 2. Connections hold all unreserved cells in unfinished messages, and
  new connections each receive one message through the reserve that ends
  inside its last cell. In the model connections 2 and 3 each take the
  reserve for a 3-byte message whose last cell (group 1) has one byte used.
  At full size these are 45-byte messages.

Two smaller variants show each case alone. Case 1 keeps connections 0 and 1
only. Case 2 keeps all four connections with resends of at most 4 bytes,
which touch at most two cells of a group, so case 1 cannot arise. Each runs
with the fixed rules and with the rules from before the fix.

=====================  ======================================================
run                    constants changed from the file
=====================  ======================================================
message                none
message, full pool     ``FULL_POOL``, ``RESEND_WHOLE``
case 1                 full pool, ``CONN_COUNT`` = 2
case 2                 full pool, ``SEGMENT_MAX`` = 4
case 1, old rules      case 1, ``TRIM_UNDER_GRANT`` and ``FREE_LAST_CELL`` false
case 2, old rules      case 2, ``TRIM_UNDER_GRANT`` and ``FREE_LAST_CELL`` false
=====================  ======================================================

Properties
~~~~~~~~~~

- Every cell has exactly one owner: the free map, one slot of one connection,
  or one queued descriptor that frees it. A cell lent to a queued descriptor
  is never free.
- No cell leaks. An open connection holds exactly the cells that store a byte
  at or past the start of its next descriptor. With the old last-cell rule it
  also holds the partly used cell at that start. A closed connection holds
  none.
- The reader checks that each piece starts where the last one ended, that
  every body byte comes from the right stream position in a written cell, and
  that flags, ``msg_len``, piece bytes and the first and last flags are right.
  A misplaced prefix decodes a body byte as a length above the limit, which is
  an error.
- No deadlock. At any point the sender may fall back to resending only from
  its last report, and the liveness property requires that from every
  reachable state the traffic can still finish (each connection closed or its
  whole stream delivered). The fallback starts from the current in-order
  point, because a resend from an older report is trimmed and brings a new
  report.
- The reserve is held only by an open connection. In each group the free and
  the marked cells (held or queued) together are at least the group's share
  of the reserve.
- With the fixed rules only the holder holds marked cells, and outside its
  own framing steps the grant is held only while the holder holds one. With
  no grant, an empty queue and no close under way, each group has its share
  of the reserve free.
- A case the handlers do not expect is an error: a slot holding another
  stream cell, a missing in-order cell at enqueue, a double free, an open that
  finds cells still held, a group without the free cell that the decision
  counted on.

Nineteen covers make a run fail if a case is never reached. The base and the
full-pool runs must both reach the cut at the piece end and at the prefix end,
a cut segment that then fits beside the reserve, a drop for cells, a grant, a
prefix held across segments, a piece of a long message, a prefix-only cell, a
last cell freed at the piece end, a marked cell freed so, and an enqueue
waiting for a full queue. The base run alone must reach the trim past the
window, a third-island drop, a slow-path prefix, a lent cell, a close with
entries queued and a reopen, which the full-pool start either does not allow
or does not produce. The full-pool run alone must reach a segment that needs
more cells than are free and a cut at a group with no free cell, which cannot
happen with one group and 4-byte segments. The single-case runs leave the
covers out, because rumur proves liveness only when every cover is hit.

What it leaves out
~~~~~~~~~~~~~~~~~~

- Sequence-number wrap, an open point that is not cell-aligned, empty bodies
  and the protocol-error close, with its end of the grant.
- Banks, the free-map cache and all timing below one event. Bank groups are
  only in the full-pool variants. The three cycles of the cut are one step,
  and the grant ends in the step of the holder's finish, where the slice
  judges it one cycle later. The reader takes a whole entry in one step. A
  close frees one slot per step.
- The spill half-cell, which keeps a freed last cell in the slot map until it
  is written.
- Resends with different data, since a correct sender repeats its bytes.
- Trimmed-byte counts, the other event outputs and the counters.
- Segments longer than half the window in the base run. Before the R14 rules,
  segments of up to 8 bytes took 263 seconds, and the trim at the far edge is
  already reached with 4 bytes.

Pipeline model
--------------

What it models
~~~~~~~~~~~~~~

Segments of 1 to 3 beats on two connections arrive with at most one first
beat every two cycles and one beat a cycle. A segment reads its connection's
state word and slot-map word in the cycle its first beat is accepted (any
cycle), the words return in the next cycle, and it works one cycle per beat.
Its new words are in the output register at the end of its last working
cycle. In a cycle without a read the write-back buffer is written first and
the output register moves into the buffer, or the output register is written
directly when the buffer is empty. In a cycle with a read the output register
moves into the buffer. A command or slow-path access reads one cycle and
writes the next, and starts only when the pipeline is empty, with no segment
starting meanwhile.

==========================  ====================================================
register                    contents
==========================  ====================================================
read stage                  segment whose words return this cycle
working stage               segment in a working cycle, with its selected words
output register             new words of the segment that finished last cycle
write-back buffer           one entry that lost its write cycle to a read
last-written register       words and connection of the latest memory write
==========================  ====================================================

In its first working cycle a segment compares connection numbers and selects,
newest first, the output register, the write-back buffer, the last-written
register and then the returned data. ``BYPASS_LAST_WRITTEN`` at the top of the
file switches the third source off. A word's value is a count of its updates
modulo 4. A segment may be dropped (no write-back), may change the state word
only, or may change both words.

Properties
~~~~~~~~~~

- Every segment works on the newest words of its connection: the selected
  words must equal a reference copy updated in segment order.
- No write is lost: whenever the pipeline is empty, memory equals the
  reference copy.
- The write-back buffer never overflows, and no command reads a stale word.
- Covers for each bypass source, including the missed-write window.

What it leaves out
~~~~~~~~~~~~~~~~~~

- Beat data, the extra cycle of an unaligned segment and the reset sweep.
- ``seg_ready``'s two-cycle latency: the model stops segment starts in the
  same cycle as the command. The slice must lower ``seg_ready`` early enough
  to reach the same state.
- The enqueue stage as a separate stage. It is empty whenever the output
  register is.

Results
-------

All models run with ``make model``, and the two runs with the old reserve
rules with ``make model-before-r14``. Times are for 4 threads on the shared
build machine. The base message row is from three runs of its verifier and
every other message row from two runs, all with the final model. The pipeline
row with the third source off is from the earlier runs and was not repeated.

================================  ==========  ============  ============  ====================
model                             states      rules fired   time          verdict
================================  ==========  ============  ============  ====================
message                           1,364,406   12,823,933    341 to 355 s  no error
message, full pool                111,280     325,813       14 to 15 s    no error
case 1                            1,464       3,125         1 s or less   no error
case 2                            156,316     461,437       15 to 16 s    no error
case 1, old rules                 1           2             below 1 s     liveness violated
case 2, old rules                 14,315      39,345        2 to 3 s      liveness violated
pipeline                          228,219     970,119       1 s           no error
pipeline, third source off        111         161           below 1 s     error
================================  ==========  ============  ============  ====================

About 150 seconds of the message run is exploration and the rest is the
liveness proof. The R14 rules took the message model from 713,976 states and
174 to 204 seconds to the figures above, which passed the earlier limit of 300
seconds, so the limit is now 600 seconds. Before the R14 rules, two larger
versions of the message model were stopped after ten minutes with more than
four million states and still growing: one with 4-byte cells, pieces of 8 bytes
and streams of 18 and 9 bytes, and one with the present cells but a second
message on connection 1. The sizes above are what remained.

To see that the checks can fail, faults were put into scratch copies of the
final model. Each run stopped at the first error:

========================================================  ==========  =====================================================
fault                                                     run         first error
========================================================  ==========  =====================================================
lent cell freed with its piece                            message     no cell leaks, after 985 states
window one cell too wide                                  message     slot holds another stream cell, after 98 states
grant not judged after the framing steps                  full pool   grant held only with a cell taken under it, 5 states
grant ended while marked cells are held                   full pool   cells taken under the grant held only by its holder,
                                                                      6 states
plain segment takes one reserve cell                      full pool   reserve free or taken under the grant, 1 state
grant ended early, last cell lent, holder check removed   full pool   reserve whole when idle, 6 states
========================================================  ==========  =====================================================

Reserve rules before R14
~~~~~~~~~~~~~~~~~~~~~~~~

Both runs with the old rules end on the liveness property "traffic finishes"
and on nothing else. ``make model-before-r14`` requires exactly that: exit
code 1, the liveness message and one error. Since rumur checks liveness only
after a full exploration without an error, no invariant failed in either run.

- Case 1, old rules. The state space is the start state alone, and the
  trace is that state. Its only moves are the two resends, and both are
  dropped for cells with the report unchanged. Connection 0's (bytes 2 to
  11) needs three cells of group 1 and connection 1's (bytes 0 to 9) three of
  group 0, while each group has two free. With the fixed rules connection 0's
  resend is cut to its first piece (bytes 2 to 5), which is queued and frees
  its cells, and the run passes.
- Case 2, old rules. In the trace connection 0 takes the reserve for bytes 2
  to 5 and queues its first piece, which ends the grant. Connections 2 and 3
  then each take the reserve for their whole message, the piece is queued
  with its last cell (stream cell 1, group 1) lent, and the grant ends again.
  Connection 1 takes the reserve for bytes 0 to 3, which joins its island. In
  the last state the three cells of group 1 are held by connection 1 and by
  the lent cells of connections 2 and 3, whose streams are done. Connections
  0 and 1 each need a group-1 cell (stream cell 3) to go on, so no resend of
  theirs is accepted again. With the fixed rules the last cells of
  connections 2 and 3 are freed with their pieces, and the run passes.

We also ran each case once with only part of the old rules, from scratch
settings that are not in the makefile:

================================================  ===========  ===================
run                                               states       verdict
================================================  ===========  ===================
full pool, old cut and grant end only             49           liveness violated
case 2, old last-cell rule only                   11,439       liveness violated
case 2, old cut and grant end only                31,101       no error
================================================  ===========  ===================

The first trace ends with connections 0 and 1 as in case 1, after connections 2
and 3 have finished through the reserve. In the second, connection 1 holds the
grant and each of its pieces leaves a marked, partly used cell, so it keeps the
grant to the end of its stream and after, and connections 2 and 3, which need
the reserve, are refused. Case 1 therefore needs the cut, and case 2 needs the
freed last cell, without which the grant's new end is of no help.

Counterexamples and decisions
-----------------------------

Each case below was found by the model before the fix shown. The fix is in the
specification and in the final model. The bench cases are given at full size.

Close of the reserve holder
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Connection 0 takes bytes 0 and 1 in order (cell 0) and an island at bytes 3 to
6 (cells 1 to 3), which leaves only the four reserve cells free. Connection 1's
in-order byte 0 needs a cell, is refused the normal pool and is granted the
reserve. Connection 1 is then closed before its message is queued. The grant
was to end only when the holder's piece is queued, so it never ends, and with
more connections every later in-order refusal starves. The model flagged the
grant held by a closed connection.

We decided that a close of the reserve holder, by command or by a protocol
error, ends the grant at once.

Bench case: open connections 1 to 35 at sequence number 0. On connections 1 to
33 send one out-of-order segment at sequence 64 of 960 bytes (15 cells each),
and on connection 34 one at sequence 64 of 448 bytes (7 cells), so 502 cells
are used. Connection 35 sends 64 bytes at sequence 0 (the start of a message
with a 100-byte body) and must be accepted on the reserve. Close connection
35. Connection 36 is opened and sends a whole message (prefix and a 100-byte
body, 105 bytes at sequence 0). It must be accepted and the message must
leave. Without the fix it is dropped for cells on every resend.

Open during the close's release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Connection 0 stores an island at bytes 1 and 2 (cells 0 and 1), is closed and
is opened again before its slots are freed. The open writes the slot map empty
and both cells lose their owner. Leaving the slot map alone is no better,
because the release would then free cells of the new stream.

We decided that an open of a connection that is closed but still freeing its
slots waits, with ``cfg_ready`` low, until the last slot is free.

Bench case: open connection 4 at sequence 0 and send a whole message (prefix
and a 59-byte body) with ``msg_ready`` held low, so that it stays queued. Send
an out-of-order segment at sequence 164 of 100 bytes. Close connection 4 and
at once open it at sequence 5,000, then raise ``msg_ready`` and send a whole
message at sequence 5,000. Both messages must leave intact, ``cfg_ready`` must
stay low until the release ends, and all 512 cells must be free once the slice
is idle.

Missed write without the third bypass source
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``BYPASS_LAST_WRITTEN`` false the model fails within 111 states. The
trace is two one-beat segments on one connection at the full segment rate:

=====  ==========================================================
cycle  event
=====  ==========================================================
0      A (connection 0, 1 beat) reads; memory holds version 0
2      A works and selects version 0; B (connection 0, 1 beat) reads version 0
3      no read, so A's version 1 is written from the output register
4      B's first working cycle: output register and buffer are empty,
       B takes the returned version 0 and the reference holds 1
=====  ==========================================================

The same happens when a 2-beat segment is followed by a segment of the same
connection one cycle after its last beat. With gaps between segments
forbidden, the model finds A (connection 0, 2 beats), B (connection 1, 2
beats), C (connection 0) back to back, where A's words are written in cycle 5,
after C's read in cycle 4. With the third source on, the model passes.

Bench cases, each checking that every byte leaves and the in-order point
advances after every segment:

- Connection 5 opened at sequence 0 carries one message with a 251-byte body
  (256 bytes), sent as eight 32-byte segments at sequences 0, 32, ..., 224, one
  every two cycles.
- Connection 5 sends 64 bytes at sequence 0, the port is idle for one cycle,
  and connection 5 sends 32 bytes at sequence 64 (a message with a 91-byte
  body).
- Connection 5 sends 64 bytes at sequence 0, connection 9 sends 64 bytes at
  sequence 0, and connection 5 sends 64 bytes at sequence 64, back to back.
  Connection 5 carries a message with a 123-byte body and connection 9 a
  message with a 59-byte body.

Last-written register and command writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When only the pipeline's own write-backs load the last-written register, a
command write leaves an older word of the same connection in it. A
(connection 0, 1 beat) is written back in cycle 3. A command on connection 0
reads in cycle 4 and writes in cycle 5. C (connection 0) reads in cycle 6 and
in cycle 8 matches the last-written register, so it takes A's word and undoes
the command.

We decided that the register is loaded by every write to the state memories:
segment write-backs, commands, slow-path accesses, the close's release and the
reset sweep.

Bench case: connection 7 is opened at sequence 0 and sends 32 bytes at
sequence 0. Connection 7 is closed as soon as ``cfg_ready`` allows, and sends
32 bytes at sequence 32 in the first cycles that ``seg_ready`` allows after the
close. That segment must be dropped with cause 0.

Command while a write-back is pending
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a command waits only until no segment is being read or worked, it reads
a word whose write-back is still in the output register: A (connection 0, 1
beat) works in cycle 2 and a command on connection 0 reads in cycle 3.

We decided that a command or slow-path access starts only when the read stage,
the working stage, the output register and the write-back buffer are all
empty.

Bench case: connection 7 sends a one-beat segment of 32 bytes at sequence 0,
a close of connection 7 is presented in the next cycle, and a segment of
connection 7 at sequence 32 follows. The first segment must be accepted and
the second dropped with cause 0, and no cell may stay held once the slice is
idle.

Running
-------

``make model`` generates each verifier into ``build/model/``, compiles it
with ``gcc -O2 -mcx16`` and runs it with 4 threads and a limit of 600
seconds. The variants of the message model are copies of the file with the
constants of the table under Cases of R14 set by the makefile, which stops
when a constant is not found. The target fails on an error, on a cover that is
never reached and on a run that passes the limit. ``make model-before-r14``
runs the two variants with the old rules and fails unless each ends on the
liveness property alone. The run logs hold any trace in full. rumur is the
Debian package of that name, version 2025.02.02 for the runs above.

The checks of the targets were seen to fail on bad settings given on the
command line. A misspelt constant (``CONN_COUNTS``) stopped the copy. ``make
model-before-r14`` failed when the case-2 run was given the fixed rules (exit
0) and when the case-1 run was given an odd window (an undefined read in the
leak check). ``make model`` failed on two unreached covers while they were for
a time required in the base run, which cannot reach them.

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

Two connections share one free map, one completed-message queue and one
reader. The sender sends any segment of its stream in any order, again and
again, and the slice handles it as the specification says: trimming before the
in-order point and past the window's far edge, merging into at most two
islands, dropping a segment whole for a closed connection, a third island or a
shortage of cells, and reporting the in-order point after every trim or drop.
In-order data is framed and queued one step at a time while ``seg_ready`` is
low: one prefix parsed, or one piece enqueued, per step. A prefix whose last
byte lies in the arriving segment is taken from the writer's stream (with any
first bytes held in the state from an earlier segment). Any other prefix comes
from an island that the segment joined and is read back from the cells (slow
path). The reader takes one queue entry per step, checks every body byte it
reads and returns the cells marked free.

Every cell is a scalarset, so rumur folds states that differ only in which
physical cells are used. A cell's contents are its owner's connection, open
epoch and stream cell, plus one written bit per byte. Idle fields (a free
cell's contents, an empty queue entry, an unused island, the message end while
a prefix is awaited) are undefined, so they do not split states.

Sizes
~~~~~

=============================  ===================  ====================
quantity                       slice                model
=============================  ===================  ====================
cell                           64 bytes             2 bytes
window                         16 cells             4 cells (8 bytes)
prefix                         5 bytes              2 bytes (flags, length)
piece                          512 bytes            4 bytes
cells a piece can span         10                   4
cells                          512                  8
reserve                        10                   4
queue depth                    16                   2
connections                    256                  2
segment                        1 to 1,024 bytes     1 to 4 bytes
body length limit              2^24 - 1             7
=============================  ===================  ====================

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

Properties
~~~~~~~~~~

- Every cell has exactly one owner: the free map, one slot of one connection,
  or one queued descriptor that frees it. A cell lent to a queued descriptor
  is never free.
- No cell leaks. An open connection holds exactly the cells with bytes at or
  past the start of its next descriptor, plus the partly used cell at that
  start. A closed connection holds none.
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
- The reserve is held only by an open connection.
- A case the handlers do not expect is an error: a slot holding another
  stream cell, a missing in-order cell at enqueue, a double free, an open that
  finds cells still held.

Twelve covers make the run fail if a case is never reached: trim past the
window, third-island drop, reserve granted, drop for cells, prefix held across
segments, slow-path prefix, piece of a long message, lent cell, prefix-only
cell, close with entries queued, reopen, and enqueue waiting for a full queue.

What it leaves out
~~~~~~~~~~~~~~~~~~

- Sequence-number wrap, an open point that is not cell-aligned, empty bodies
  and the protocol-error close.
- Banks, bank groups, the free-map cache and all timing below one event. The
  reader takes a whole entry in one step. A close frees one slot per step.
- Resends with different data, since a correct sender repeats its bytes.
- Trimmed-byte counts, the other event outputs and the counters.
- Segments longer than half the window. With segments of up to 8 bytes the
  run took 263 seconds, too close to the limit, and the trim at the far edge
  is already reached with 4 bytes.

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

Both models run with ``make model``. Times are for 4 threads on the shared
build machine, over three runs of the final message model.

================================  ==========  ============  ============  ==========
model                             states      rules fired   time          verdict
================================  ==========  ============  ============  ==========
message                           713,976     6,388,224     174 to 204 s  no error
pipeline                          228,219     970,119       1 s           no error
pipeline, third source off        111         161           below 1 s     error
================================  ==========  ============  ============  ==========

About 70 seconds of the message run is exploration and the rest is the
liveness proof. Two larger versions of the message model were stopped after
ten minutes with more than four million states and still growing: one with
4-byte cells, pieces of 8 bytes and streams of 18 and 9 bytes, and one with
the present cells but a second message on connection 1. The sizes above are
what remained.

To see that the checks can fail, two faults were put into scratch copies of
the final message model. Freeing the lent cell with its piece broke the leak
check after 12,617 states, and a window one cell too wide made a slot hold two
stream cells after 82 states.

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
with ``gcc -O2 -mcx16`` and runs it with 4 threads and a limit of 300 seconds.
The target fails on an error, on a cover that is never reached and on a run
that passes the limit. The run logs hold any trace in full. rumur is the
Debian package of that name.

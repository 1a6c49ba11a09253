Storage half of the slice
=========================

The storage half keeps the cells of every connection and delivers the
completed pieces. It contains four units under ``rsm_storage``:

=================  ==================  ==========================================
instance           module              contents
=================  ==================  ==========================================
``u_free_map``     ``rsm_free_map``    512-bit map, two caches of free cells
``u_cell_store``   ``rsm_cell_store``  eight banks ``u_cell_bank_0`` to ``_7``,
                                       eight ``rsm_bank_ctrl``, read arbiter
``u_msg_queue``    ``rsm_msg_queue``   ``MSG_QUEUE_DEPTH`` entries, head-beat
                                       prefetch and ring
``u_reader``       ``rsm_reader``      stream issue, realignment, beat buffer,
                                       message port, cell return
=================  ==================  ==========================================

``rsm_realign`` is the byte rotator used by the prefetch and by the stream.
The interfaces toward the ingress half are those of the slice
micro-architecture, Interfaces between the two halves. The figures below that
rest on the memory model are estimates.

Cell store
----------

Cell ``c`` is in bank group ``c[0]`` and row ``c[8:1]``. Its 16-byte word
``w`` is in bank ``4*c[0] + w``, so a half-cell occupies two banks of one
group: half 0 the banks ``4g`` and ``4g+1``, half 1 the banks ``4g+2`` and
``4g+3``.

Read pipeline
~~~~~~~~~~~~~

Every read goes through the same four stages after its grant, for all eight
banks alike:

=====  ===========================================================
cycle  stage
=====  ===========================================================
r      arbiter grants, bank controller loads the relay registers
r+1    relay registers at the macro drive enable, address and data
r+2    macro output is captured in the relay register at the macro
r+3    word travels south, pending bytes are forwarded into it
r+4    return register holds the data (first cycle it can be used)
=====  ===========================================================

The relay registers stand next to the macro, at the far end of the bank bus,
so that neither the 490 um bus nor any logic lies between a register and a
macro pin. The macro output (about 240 ps with derate) only reaches the relay
register. The forwarding mux and the bank select follow the long wire in
cycle ``r+3``, which is the most loaded stage at about 250 ps of wire and
four levels of logic.

========================  =====================================================
port                      read latency
========================  =====================================================
``sp_rd_*``               5 or 6 cycles from acceptance to ``sp_rd_data_valid``
prefetch (internal)       4 cycles from grant to the prefetch return register
stream (internal)         4 cycles from grant to the half-cell return register
========================  =====================================================

An accepted slow-path request is registered and granted in the next cycle,
unless the stream is granted a read of one of its two banks in that cycle.
The request then waits for one cycle only, because the spacing rule
(see Bank schedule) keeps the stream off those banks in the cycle after
(``slow_wait_check``). ``sp_rd_ready`` is a register that is low in the
cycle after an acceptance and high in every other cycle after reset, so the
request register holds one request at most. The slow path shares the
prefetch's return pipeline, and the two words of the requested half load a
slow-path return register of their own beside the prefetch return register,
so that no select lies between that register and the framer.

The half-cell, prefetch and slow-path return registers load in every cycle, whether or
not a read returns. They are used only in the cycle after a return, and a
word that was not read lies outside the bytes that the realigners keep, so
they need no load enable.

Bank schedule
~~~~~~~~~~~~~

Each bank does one access a cycle. The arbiter grants reads for a cycle, and
each bank controller fills every cycle without a read with one of its own
operations. Three clients read the banks:

- the head-beat prefetch, up to three words in three different banks,
- the stream, one half-cell (two banks),
- the slow path, one half-cell (two banks).

The prefetch goes ahead of the stream on a bank that both want, except while
it yields (see below). The stream goes ahead of the slow path, which then
waits one cycle (see Read pipeline). Because the slow path shares
the prefetch's return pipeline, the prefetch is not granted while a
slow-path request is held. The prefetch and the stream are held off every bank whose
controller asserts ``urgent`` (see below), and the slow path is not.

A stream read of a word that the prefetch reads in the same cycle (same
bank and row) shares the prefetch's bank read, because both return registers
load from the bank output. Such a bank is no conflict for either client. This
happens, for example, when the first stream read of an entry is granted in
the cycle of its prefetch (see Stream issue).

While ``prefetch_yield`` is high (see Head-beat ring), the prefetch gives way
to the stream on a bank that both want and do not share. It does so only for
a stream read that will be granted, so the bank is never left idle.

The stream is also held off a bank that it read in the previous cycle. A
stream reads half-cells alternately, so this rule costs nothing inside a
piece. It guarantees every bank a cycle without a stream read at least every
second cycle, and it bounds the wait of a slow-path read to one cycle. We
use it in place of the fixed schedule of the plan (half 0 read on odd cycles
and half 1 on even cycles). The fixed schedule gives the same write slots but
stalls the stream one cycle at the start of every piece whose first streamed
half does not match the cycle. In a block-level simulation with a backlog in
the queue, the reader moved a beat in the following share of the cycles that
``msg_ready`` permitted:

=========================  ==============  ============
pieces                     fixed schedule  spacing rule
=========================  ==============  ============
bodies of 1 to 512 bytes   89%             96%
bodies of 1 to 100 bytes   84%             95%
=========================  ==============  ============

Writes never wait for a matching cycle. Every write handed over goes into the
pending store of its bank (or of both banks of its half-cell), and the
controller writes it to the macro in a later cycle without a read. The reader
therefore never meets the writer.

Pending store and merges
~~~~~~~~~~~~~~~~~~~~~~~~

The macros have no byte mask. Each bank controller holds up to three pending
writes:

==============  =====  ==================================================
field           bits   meaning
==============  =====  ==================================================
valid           1
row             8      bank row
data            128    pending bytes
mask            16     bytes that are pending
merging         1      the merge read of this entry is in flight
wait            3      cycles spent waiting for a merge read
==============  =====  ==================================================

A write to a row that already has an entry is merged into that entry (newer
bytes win), so a row has at most one entry. A write with an all-zero word
mask does not reach the bank. An entry whose mask is full is written to the
macro directly. A partial entry first reads the old word (merge read). Three
cycles later the old word arrives in stage ``r+3`` and fills the bytes outside
the mask, and the entry is then full. A write merged into an entry while its
merge read is in flight is kept, because the returning old bytes only fill
bytes that are still outside the mask.

A write also merges into an entry that is written to the macro in the same
cycle, because the write data relay register loads the entry after the
merge. The write path therefore does not wait for the choice of operation,
which would otherwise be the longest path of the controller.

In a cycle without a read the controller does, in this order:

1. a merge read of the lowest-numbered entry that needs one,
2. the write of the lowest-numbered full entry that is not merging and not
   pinned.

An entry is pinned while a read of its row is in stages ``r+1`` or ``r+2``.
It must stay in the store until that read passes forwarding in ``r+3``,
because the macro read of ``r+1`` did not yet see it.

Forwarding
~~~~~~~~~~

In stage ``r+3`` every read of a bank is compared with the entries of that
bank, and the bytes under the mask of the matching entry replace the macro
bytes. This covers the prefetch, the stream and the slow path alike (design
review R5). The argument is short:

- A write handed over in cycle ``w`` is in the pending store from ``w+1`` on.
  If it merged into an entry written to the macro in cycle ``w``, it reaches
  the macro in ``w+1``, before any read granted from ``w+1`` on.
- If the entry leaves the store before the read's grant cycle, its macro
  write happened before the read's macro access.
- If the entry is still present at the grant, pinning keeps it present until
  ``r+3``, where it is forwarded.

A read can also pick up bytes of a write handed over after its grant. That is
harmless: such bytes are either outside the piece (the next message writing a
lent cell) or equal to the stored ones (an overlapping resend). Cells are
returned to the free map only after the last read of the entry has passed
``r+3``, so a cell's new owner can never write into an old read.

Writer stall and merge starvation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``wr_ready`` is a register. It is high in cycle ``t`` only if every bank will
have a free entry in ``t``, computed from the state after the inserts and
writes of ``t-1``. A write handed over in ``t`` therefore always finds room,
and a pending store fills to three entries at most and never overflows (the
assertion ``overflow_check`` covers it).

A single bank group can be read in nearly every cycle, for example when the
queue holds many single-cell pieces all in one group (second review, case 4).
A controller asserts ``urgent`` when an entry has waited four cycles for its
merge read. In the next cycle the arbiter keeps the prefetch and the stream
off that bank, so the reader stalls for that cycle and the controller does
the merge read. Only a slow-path read can take that cycle instead.

We measured writer stalls in a block-level simulation in which six
connections hand over interleaved half-cells, so that many words are partial.
The table gives the share of cycles in which a write waited for
``wr_ready``, summed over six seeds at a queue depth of 16:

=====================================  ===========  =============  =============
traffic                                two entries  three entries  three entries,
                                                                   merge on retire
=====================================  ===========  =============  =============
bodies to 600 bytes, segments to 96    29.5%        4.2%           3.8%
bodies to 70 bytes, segments to 40     32.4%        4.6%           4.3%
one bank group, segments to 24         43.9%        15.4%          12.7%
=====================================  ===========  =============  =============

Three entries per bank are therefore used. ``PENDING_DEPTH`` in
``rsm_bank_ctrl`` sets the number.

Free map
--------

The map holds one bit per cell, 1 for free, kept as two 256-bit vectors, one
per bank group. Each group has a cache of two cells found in advance, and the
cache head is offered on ``alloc_cell[g]`` with ``alloc_valid[g]``. A cell in
the cache is cleared from the map, so the search cannot find it twice.

The search for group ``g`` takes two cycles and finds one cell a cycle:

- the chunk stage ORs each 16-cell chunk and registers the first chunk that
  has a free cell,
- the cell stage takes the first free cell of that chunk from the current map,
  clears it and pushes it into the cache if the cache has room after this
  cycle's take.

A chunk emptied by the cell stage can be picked once more by the chunk stage,
which wastes one cycle and nothing else. ``free_count[g]`` counts the free
cells of the group including the cached ones, after the previous cycle's
takes and releases. Up to two releases a cycle are taken, one from the
ingress (``release_valid``) and one from the reader.

The map checks a release against the map and the cache (double free), a take
without an offer, and that every offered cell is cleared in the map.

Completed-message queue
-----------------------

An entry holds the descriptor in 150 bits plus seven progress flags. The
realigned head beats are kept apart, in a ring of seven slots for the oldest
entries (see Head-beat ring).

=================  =====  =================================================
field              bits   source
=================  =====  =================================================
conn               8      descriptor
queue              6      descriptor
flags              8      descriptor
msg_len            24     descriptor, bits 23:0 (bodies are below 2^24)
piece              2      descriptor
body_offset        6      descriptor
cell_count         4      descriptor
skip_first         1      ``read_mask[0]`` clear on a non-empty piece
keep_last          1      ``free_mask`` clear on the last listed cell
cells              90     descriptor
=================  =====  =================================================

The two masks are kept as two bits because a cell with only prefix bytes can
only be the first one, and a lent cell only the last one. ``piece_bytes`` is
not kept. Every piece but the last holds 512 bytes, and the last (or whole)
piece holds the rest of the message, so the queue uses ``msg_len[9:0]`` when
``piece[0]`` is set and 512 otherwise. The queue checks these shapes on every
enqueue (``descriptor_check``): ``free_mask`` is set below the last cell, on
a non-empty piece ``read_mask`` covers exactly the cells from ``skip_first``
that the body spans, up to ``cell_count``, and ``piece_bytes`` matches the
rule above.

The storage of the queue, in flip-flops:

=================  ====================  =====  =====  =====
part               bits                  8      16     32
=================  ====================  =====  =====  =====
entries            157 each              1,256  2,512  5,024
head-beat ring     7 x 256               1,792  1,792  1,792
total                                    3,048  4,304  6,816
=================  ====================  =====  =====  =====

With a head beat in every entry and ``piece_bytes`` kept, the same depths
needed 3,384, 6,768 and 13,536 flip-flops.

The progress flags are valid, prefetch requested, head beat present, taken by
the stream issue, stream done, sent and cells returned. Each unit keeps its
own pointer and works on the entry at it when that entry is valid and its own
flag is clear. The stream issue can also take an entry in its enqueue cycle
(see Stream issue). An entry is freed when it has been sent and its cells
returned. ``enq_ready`` and ``egress_idle`` are registers computed from the
entry count after this cycle's enqueue and release. ``egress_idle`` is high
only when no entry is left, which means every piece has been loaded into the
output register and every cell returned.

Head-beat prefetch
~~~~~~~~~~~~~~~~~~

The head beat of a piece is body bytes 0 to 31, found at ``body_offset`` in
the first read cell ``A`` and possibly running into the next cell ``B``.
Counting 16-byte words from the start of ``A``, the beat needs word positions
``body_offset[5:4]`` to ``(body_offset + n - 1) >> 4``, where ``n`` is the
smaller of 32 and ``piece_bytes``. These are at most three consecutive
positions, and positions 4 and 5 are words 0 and 1 of ``B``. Three consecutive
positions always fall in three different banks, even if ``A`` and ``B`` were
in the same group, so the whole head beat is read in one cycle.

The prefetch request register loads straight from the enqueue port when no
older entry waits for its prefetch, otherwise from the entry at the prefetch
pointer. It loads only while the ring has a free slot. The returned words are
placed by word number ``w`` in a 64-byte window, and ``rsm_realign`` rotates
that window by ``body_offset`` and zeroes the bytes past ``n``. The result is
written into the ring.

Head-beat ring
~~~~~~~~~~~~~~

A ring slot is taken when the prefetch request register loads and is given
back when the piece's last beat is loaded into the output registers.
Requests, returns and pieces all keep queue order, so the slot of an entry
is its prefetch count modulo the ring size, and the prefetch tag carries no
slot number. ``ring_room`` is a register computed from the slot count after
this cycle's requests and releases.

The ring size follows from the prefetch loop. For a piece of one beat whose
request loads in cycle ``c``, the head beat is written in ``c+5``, the
output registers load it in ``c+6``, and the slot can take a new request in
``c+7``. Pieces of one beat leaving at one a cycle therefore hold seven
slots. ``HEAD_SLOTS`` in ``rsm_msg_queue`` sets the size (7), and the ring is
never larger than the queue. In the block-level simulation with bodies of up
to 32 bytes and a backlog, the reader moved a beat in this share of the
cycles that ``msg_ready`` permitted (six seeds, depth 16, with the prefetch
yielding while three or more head beats waited):

=====  =====
slots  share
=====  =====
5      85.6%
6      92.6%
7      96.4%
8      97.9%
=====  =====

Seven slots already do better than a head beat in every entry (95.2%). An
eighth slot only absorbs prefetches delayed by merges and by the stream, so
we keep seven and save its 256 flip-flops.

With fewer slots than entries, some prefetches run while the stream is
already draining the queue, and the prefetch, which comes first at the
arbiter, takes banks that the stream needs. The queue therefore asserts
``prefetch_yield`` (a register) while the ring holds any head beat. A head
beat stays in the ring until its piece has left, so the prefetch yields for
as long as a piece is leaving or waiting to leave. With an empty ring the
prefetch keeps its priority, because the head beat of the first piece of an
idle queue bounds the latency below.

In the review run of the slice testbench (design review R10), small merging
writes must be taken at the input rate while the reader streams. With seeds
1 to 3, 24 of them took 50 cycles against the 69 allowed beside short
pieces, and 46 to 49 cycles against 68 beside 512-byte pieces.

In the block-level simulation with a backlog (six seeds, depth 16), a beat
moved in this share of the permitted cycles:

===============  ========================  ==========================
bodies           head beat in every entry  ring of seven slots,
                 and prefetch first        yield at three head beats
===============  ========================  ==========================
1 to 512 bytes   95.8%                     99.0%
1 to 100 bytes   95.4%                     98.6%
1 to 32 bytes    95.2%                     96.4%
===============  ========================  ==========================

The block-level figures of this section were not repeated with the yield
rule above.

Reader
------

Stream issue
~~~~~~~~~~~~

Half-cell ``q`` of a piece counts 32-byte halves from the start of the first
read cell, so it is half ``q[0]`` of ``cells[skip_first + q/2]``. The head
beat covers halves ``q0 = body_offset[5]`` and ``q0+1``, and the stream
carries beats 1 to ``B-1``, where ``B`` is ``msg_beats``. With
``s = body_offset[4:0]``:

- if ``s`` is 0, halves ``q0+1`` to ``q0+B-1`` are read, one beat each,
- otherwise halves ``q0+1`` to ``q0+B`` are issued, and beat ``j`` is bytes
  ``s`` to ``s+31`` of the pair of halves ``q0+j`` and ``q0+j+1``. The first
  half only fills the rotator, and a half past the last body byte is issued
  as an empty token that reads nothing.

The issue side turns one half a cycle into a token (read or not, completes a
beat, last of the piece, rotation, tail bytes, entry). The context of the next
entry is loaded in the cycle in which the last token of the current one is
formed, so pieces follow each other without a gap. A piece of one beat has no
tokens and is marked stream done at once.

When the context is empty, the first token of an entry is formed straight
from the issue port in the cycle in which the entry is taken, which saves
the cycle of the context load. That token always reads, because a piece with
tokens has more than 32 body bytes. The queue offers an entry to the issue
in its enqueue cycle when the issue waits at the tail (``issue_bypass_check``),
taking the first read cell (one of ``cells[0]`` to ``cells[2]``) from the
enqueue port. An idle reader's first stream read can therefore be granted in
the cycle after ``enq_valid``, together with the prefetch of the same entry,
and shares its words where both read them (see Bank schedule).

Realignment and beat buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A returning half is placed above the previous one, ``rsm_realign`` cuts the
beat out (bytes ``s`` to ``s+31``, or the new half whole when ``s`` is 0), and
zeroes the bytes past the end of the piece on its last beat. Beats go into a
buffer of six beats. A token that completes a beat is issued only while fewer
than six beats are promised, counting the buffer and the reads in flight.
Six places cover the five cycles from grant to the first cycle in which the
output can take the beat, so the stream keeps one beat a cycle while
``msg_ready`` stays high.

Message port
~~~~~~~~~~~~

``msg_ready`` is registered on entry. The output registers load a beat in
cycle ``t-1`` only if that register is high, that is only if ``msg_ready`` was
high at the port in ``t-2``, so ``msg_valid`` in ``t`` always follows a ready
two cycles earlier (second review, case 5). A loaded beat always leaves, and
nothing is held at the port. Every ``msg_`` output and ``evt_msg_out`` come
straight from registers. ``evt_msg_out`` is loaded together with ``msg_sop``.

A piece leaves on consecutive cycles while ``msg_ready`` permits them. Its
head beat is loaded only when beats 1 to 4 of the piece (as many as it has)
can follow one a cycle. A beat granted in cycle ``r`` is in the beat buffer
from ``r+5``, so for a head beat loaded in ``t``, beat ``k`` must be in the
buffer or granted by ``t+k-5``. Later beats keep that pace, because the
stream reads one half a cycle and the prefetch and the slow path give way to
it. Only an urgent merge in one of its banks can still hold a stream read
for a cycle. The slice testbench fails a run on an idle cycle inside a piece
that ``msg_ready`` permitted, and the stream and latency runs (seed 1) and
the review run (seeds 1 to 3) had none.

The head beat comes from the ring, and the descriptor fields from the queue
entry at the output pointer, together with ``msg_beats``
(``ceil(piece_bytes/32)``, at least 1) and ``msg_len`` extended to 32 bits.
Later beats come from the beat buffer.
``msg_last_bytes`` is ``piece_bytes[4:0]`` on the last beat and 0 elsewhere.

Cell return
~~~~~~~~~~~

The return side waits for the entry at its pointer to have its head beat and
to be stream done, then sends ``cells[0]`` to ``cells[cell_count-1]`` to the
free map, one a cycle from a register, skipping the last one when it is lent.
A prefix-only first cell is returned without having been read.

Latency
-------

With the queue empty, the reader idle and ``msg_ready`` permitting, an entry
enqueued in cycle ``e`` leaves as follows:

=====  ================================================================
cycle  step
=====  ================================================================
e      ``enq_valid``, the prefetch request register and the first token
       load
e+1    prefetch grant and first stream grant
e+2    relay registers drive the macros
e+3    relay registers capture the words
e+4    forwarding, prefetch return register loads
e+5    realignment, head beat written into the ring
e+6    output registers load the head beat
e+7    ``msg_sop`` beat at the port
=====  ================================================================

The storage half therefore spends seven of the twelve cycles of the
completion latency budget, and the latency run of the slice testbench
(seed 1) measured 12 cycles in each of its 20 cases. With the queue empty,
the head beat can be delayed only by a slow-path request, which holds the
prefetch off for one or two cycles, by an urgent merge in a bank that the
prefetch or the first stream reads need, or by the prefetch of a later entry
granted before this head beat is in the ring, which goes ahead of the stream.
A full ring and ``prefetch_yield`` delay only prefetches of entries that have
older entries ahead of them.

Alternatives measured
---------------------

These changes would have saved flip-flops but cost stalls or beats, so we
did not take them. The figures come from the block-level simulation, six
seeds at depth 16.

- Two pending entries per bank save 157 flip-flops a bank, but the share of
  cycles in which a write waits for ``wr_ready`` rises from 4.2% to 29.5%
  (bodies to 600 bytes, segments to 96).
- Using the write data relay register as a pending entry, with two entries
  of its own, saves 128 flip-flops a bank. Only the relay entry can then be
  written to the macro, and an entry takes a cycle to move into it, so the
  waiting share rises to 21.9% when the relay holds only full words, and to
  13.5% when it can also merge (against 3.8%).
- A beat buffer of five places saves 256 flip-flops if a beat popped in a
  cycle frees its place for a token issued in the same cycle. The stream
  then cannot run a beat ahead, which it needs at a piece boundary where the
  first half only fills the rotator and the head beat pops nothing. The
  sustained stream took 1.0% more cycles.
- A ring of five or six slots (see Head-beat ring).

Two others were rejected without a run. Removing a relay register would
put the bank bus or logic between a register and a macro pin, against the
timing of the read pipeline. Keeping only the three needed prefetch words
(384 bits of 512) needs a word rotator in stage ``r+3``, which is already
the most loaded stage.

Checks in the RTL
-----------------

================================  ===================================================
assertion                         condition
================================  ===================================================
``overflow_check``                a write never finds the pending store full
``single_entry_check``            a write matches at most one pending entry
``bank_conflict_check``           two read clients get one bank only when the stream
                                  shares a word with the prefetch, and the prefetch
                                  is not granted while a slow-path request is held
``slow_wait_check``               a slow-path request waits at most one cycle
``stream_spacing_check``          the stream never reads a bank two cycles running
``double_free_check``             a released cell is neither in the map nor cached
``take_check``                    ``alloc_take[g]`` only with ``alloc_valid[g]``
``offered_check``                 an offered cell is not in the map
``descriptor_check``              descriptor mask shapes and ``msg_len`` range
``enqueue_full_check``            an enqueue never finds its entry in use
``issue_bypass_check``            the stream issue takes an entry in its enqueue
                                  cycle only at the tail
``prefetch_order_check``          the prefetch bypass only serves the newest entry
``ring_order_check``              a piece leaves only with its head beat in the ring
``buffer_overflow_check``         the beat buffer never overflows
================================  ===================================================

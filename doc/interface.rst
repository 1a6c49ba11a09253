Ericeira-RSM interface
======================

The reassembler is seen from outside through ``rsm_top``. It takes segments
from the offload engine on the west edge, delivers messages to the host on
the east edge, sends acknowledge reports back west, and is configured over
APB on the north edge. Each slice, ``rsm_slice``, is a hardened block whose
ports face the top's spine. Both levels are specified here, because the
slice is delivered and verified as a separate block.

Conventions
-----------

- A beat is 32 bytes. Byte ``i`` of a beat is on bits ``8i+7:8i`` of the
  data bus.
- Beat ``k`` of a segment carries payload bytes ``32k`` to ``32k+31``, and
  payload byte ``i`` has the sequence number ``seq + i`` (modulo 2^32). A
  segment of n bytes has ``ceil(n/32)`` beats. Bytes past the end of the
  segment in its last beat are ignored.
- ``sop`` marks the first beat of a segment or piece and ``eop`` the last. A
  one-beat segment or piece has both on one beat.
- Fields named "valid with sop" are looked at, or driven, only on the sop
  beat.
- A connection number at the top is 11 bits. Bits ``[2:0]`` select the slice
  and bits ``[10:3]`` the connection within it.
- All ports are synchronous to the rising edge of the clock given in the
  tables. Resets are active low.

Ports of rsm_top
----------------

=====================  =====  ===  =====  ======  =================================================
name                   width  dir  edge   clock   meaning
=====================  =====  ===  =====  ======  =================================================
``clk``                1      in   south  \-      core clock, 1.0 ns
``rst_n``              1      in   south  async   core reset, asserted asynchronously
``pclk``               1      in   south  \-      APB clock, 10 ns, asynchronous to ``clk``
``presetn``            1      in   south  async   APB reset, asserted asynchronously
``scan_en``            1      in   south  static  scan shift enable, 0 in functional mode
``test_mode``          1      in   south  static  test mode, bypasses reset synchronizers, 0 in
                                                  functional mode
``scan_in``            37     in   south  clk     scan chain inputs, bit 36 on ``pclk``
``scan_out``           37     out  south  clk     scan chain outputs, bit 36 on ``pclk``
``ing_valid``          1      in   west   clk     a segment beat is offered
``ing_ready``          1      out  west   clk     the beat is taken when both are high
``ing_data``           256    in   west   clk     payload beat
``ing_sop``            1      in   west   clk     first beat of a segment
``ing_eop``            1      in   west   clk     last beat of a segment
``ing_conn``           11     in   west   clk     connection, valid with ``ing_sop``
``ing_seq``            32     in   west   clk     sequence number of the segment's first byte,
                                                  valid with ``ing_sop``
``ing_bytes``          11     in   west   clk     payload bytes, 1 to 1,024, valid with
                                                  ``ing_sop``
``ing_ack_valid``      1      out  west   clk     one-cycle pulse, an acknowledge report
``ing_ack_conn``       11     out  west   clk     connection of the report
``ing_ack_seq``        32     out  west   clk     the connection's in-order point
``egr_valid``          1      out  east   clk     a message beat is offered
``egr_ready``          1      in   east   clk     the beat is taken when both are high
``egr_data``           256    out  east   clk     body beat, realigned
``egr_sop``            1      out  east   clk     first beat of a piece
``egr_eop``            1      out  east   clk     last beat of a piece
``egr_last_bytes``     5      out  east   clk     valid bytes in the ``egr_eop`` beat, 0 meaning
                                                  32, and 0 on other beats
``egr_conn``           11     out  east   clk     connection, valid with ``egr_sop``
``egr_queue``          6      out  east   clk     core queue, valid with ``egr_sop``
``egr_flags``          8      out  east   clk     flags byte of the message, valid with
                                                  ``egr_sop``
``egr_msg_len``        32     out  east   clk     body bytes from the piece's first byte to the
                                                  message's end, valid with ``egr_sop``
``egr_piece``          2      out  east   clk     ``{first, last}``, valid with ``egr_sop``
``apb_psel``           1      in   north  pclk    APB select
``apb_penable``        1      in   north  pclk    APB enable, access phase
``apb_pwrite``         1      in   north  pclk    1 write, 0 read
``apb_paddr``          12     in   north  pclk    byte address, bits ``[1:0]`` ignored
``apb_pwdata``         32     in   north  pclk    write data
``apb_prdata``         32     out  north  pclk    read data, valid with ``apb_pready``
``apb_pready``         1      out  north  pclk    the access ends in this cycle
``apb_pslverr``        1      out  north  pclk    the access failed, valid with ``apb_pready``
=====================  =====  ===  =====  ======  =================================================

Each ``ing_``, ``egr_`` and ``apb_`` port is registered next to its pin.
``ing_ready`` and the ``egr_`` outputs come straight from registers.

The scan chains are assigned by bit:

==============  ==========================================
bits            chains
==============  ==========================================
4s to 4s+3      slice s, its ``scan_in[3:0]`` and
                ``scan_out[3:0]``, for s = 0 to 7
32 to 35        the top's ``clk`` domain
36              the ``pclk`` domain
==============  ==========================================

Ports of rsm_slice
------------------

Each slice port is on the south edge and is registered inside the slice
next to its pin. All are on ``clk``.

======================  =====  ===  ==========================================================
name                    width  dir  meaning
======================  =====  ===  ==========================================================
``clk``                 1      in   core clock
``rst_n``               1      in   core reset, asserted asynchronously
``scan_en``             1      in   scan shift enable
``test_mode``           1      in   test mode, bypasses the reset synchronizer
``scan_in``             4      in   scan chain inputs
``scan_out``            4      out  scan chain outputs
``seg_valid``           1      in   a segment beat is transferred
``seg_ready``           1      out  permission to send, with a latency of two cycles
``seg_data``            256    in   payload beat
``seg_sop``             1      in   first beat of a segment
``seg_eop``             1      in   last beat of a segment
``seg_conn``            8      in   connection within the slice, valid with ``seg_sop``
``seg_seq``             32     in   sequence number of the first byte, valid with ``seg_sop``
``seg_bytes``           11     in   payload bytes, 1 to 1,024, valid with ``seg_sop``
``msg_valid``           1      out  a message beat is transferred
``msg_ready``           1      in   permission to send, with a latency of two cycles
``msg_data``            256    out  body beat, realigned
``msg_sop``             1      out  first beat of a piece
``msg_eop``             1      out  last beat of a piece
``msg_last_bytes``      5      out  valid bytes in the ``msg_eop`` beat, 0 meaning 32, and 0 on
                                    other beats
``msg_beats``           5      out  beats of the piece, 1 to 16, valid with ``msg_sop``
``msg_conn``            8      out  connection, valid with ``msg_sop``
``msg_queue``           6      out  core queue, valid with ``msg_sop``
``msg_flags``           8      out  flags byte, valid with ``msg_sop``
``msg_len``             32     out  body bytes from the piece's first byte to the message's end,
                                    valid with ``msg_sop``
``msg_piece``           2      out  ``{first, last}``, valid with ``msg_sop``
``cfg_valid``           1      in   a command is transferred
``cfg_ready``           1      out  permission to send, with a latency of two cycles
``cfg_op``              2      in   1 open, 2 close, other codes ignored
``cfg_conn``            8      in   connection
``cfg_seq``             32     in   in-order point for an open
``cfg_queue``           6      in   core queue for an open, 0 to 62
``evt_seg_accepted``    1      out  pulse, a segment was accepted
``evt_seg_dropped``     1      out  pulse, a segment was dropped whole
``evt_drop_cause``      2      out  cause of the drop, valid with ``evt_seg_dropped``
``evt_trim_bytes``      11     out  bytes trimmed, valid with ``evt_seg_accepted``
``evt_proto_error``     1      out  pulse, a protocol error closed a connection
``evt_conn``            8      out  connection of the segment, valid with either segment event
``evt_seq``             32     out  in-order point after the segment, valid with either
                                    segment event
``evt_msg_out``         1      out  pulse, with each piece's ``msg_sop`` beat
======================  =====  ===  ==========================================================

All events are registered one-cycle pulses.

Ingress and egress at the top
-----------------------------

``ing_`` and ``egr_`` are ordinary valid/ready streams. A beat is transferred
on a rising edge of ``clk`` at which valid and ready are both high.

The offload engine must keep these rules on the ingress:

- ``ing_bytes`` is 1 to 1,024, and the segment has exactly
  ``ceil(ing_bytes/32)`` beats, the first with ``ing_sop`` and the last with
  ``ing_eop``.
- While ``ing_valid`` is high and ``ing_ready`` is low, the beat and its
  fields are held. ``ing_valid`` may be low between beats of a segment.
- Connections are opened over APB before their segments are sent.

``ing_ready`` may fall at any beat, including within a segment. The top
forwards each segment whole to the slice ``ing_conn[2:0]``, with
``seg_conn`` = ``ing_conn[10:3]``, and segments to one slice stay in order.

On the egress, ``egr_valid`` and the other ``egr_`` outputs hold steady while
``egr_valid`` is high and ``egr_ready`` is low. Each piece leaves whole,
its beats contiguous from ``egr_sop`` to ``egr_eop``, and pieces of different
slices do not interleave. ``egr_conn`` is ``{msg_conn, slice}``, so
``egr_conn[2:0]`` is the slice.

Slice boundary protocol
-----------------------

Both sides of the slice boundary drive their outputs from registers and
capture their inputs in registers, so a change of ready takes two cycles to
act. The ``seg_``, ``msg_`` and ``cfg_`` streams therefore use ready with a
latency of two cycles:

- A transfer takes place in each cycle in which valid is high at the port.
  Ready is not looked at in that cycle.
- The sender may drive valid high in cycle t only if ready was high at the
  port in cycle t-2.
- The receiver must accept each transfer it permitted, and keeps room for
  two transfers when it lowers ready.

A sender with nothing to send leaves valid low, and a permission need not be
used. In this example the slice lowers ``seg_ready`` for two cycles:

===============  ===  ===  ===  ===  ===  ===  ===  ===
cycle            0    1    2    3    4    5    6    7
===============  ===  ===  ===  ===  ===  ===  ===  ===
``seg_ready``    1    1    0    0    1    1    1    1
may send         1    1    1    1    0    0    1    1
``seg_valid``    1    1    1    1    0    0    1    1
beat             A0   A1   A2   A3             A4   A5
===============  ===  ===  ===  ===  ===  ===  ===  ===

Beats A2 and A3 arrive after ready fell and must be taken. The top keeps
each slice's permission, and does not send a beat or a command to a slice
without it.

The sender need not pace segments. The slice works one beat a cycle and at
most one segment in two cycles, and lowers ``seg_ready`` when its input
buffer fills. It also holds ``seg_ready`` low in reset and during the
initialization sweep, while it takes a command, while the framer reads
stored prefixes back after a hole is filled, and after a close of an open
connection or a protocol error until every piece queued before it has been
sent and the connection's cells have returned. It holds ``cfg_ready`` low
in reset, during the sweep, and while it cannot take another command.

Messages
--------

A message on a connection is a 5-byte prefix followed by the body. The
prefix is one flags byte and then a 32-bit body length, most significant
byte first. The first prefix of a connection starts at the in-order point
given with its open, and each next prefix follows the previous body
directly.

A body leaves as one or more pieces:

- A body of 0 to 512 bytes leaves whole, with piece ``2'b11``.
- A longer body leaves in pieces of 512 bytes, in order: the first with
  ``2'b10``, middle pieces with ``2'b00`` and the last, of 1 to 512 bytes,
  with ``2'b01``.
- A piece leaves as soon as all its bytes are in order. It does not wait for
  the message's end.
- The prefix is stripped. Body byte 0 of the piece is in byte lane 0 of its
  sop beat, and bytes past the end of the piece in its last beat are zero.
- A body of length 0 leaves as one beat of zeros, with length 0 and last
  bytes 0.
- Pieces of one connection leave in stream order.

The descriptor rides on the sop beat:

=============  =================  =====  ==============================================
slice port     top port           bits   meaning
=============  =================  =====  ==============================================
``msg_conn``   ``egr_conn``       8, 11  connection, with the slice in ``egr_conn[2:0]``
``msg_queue``  ``egr_queue``      6      core queue given when the connection was opened
``msg_flags``  ``egr_flags``      8      flags byte of the message's prefix
``msg_len``    ``egr_msg_len``    32     body bytes from the piece's first byte to the
                                         message's end, so the body length on a whole
                                         message or a first piece
``msg_piece``  ``egr_piece``      2      ``{first, last}``
``msg_beats``  none               5      beats of the piece, at least 1
=============  =================  =====  ==============================================

``msg_last_bytes`` and ``egr_last_bytes`` are valid with eop. ``evt_msg_out``
pulses with each ``msg_sop`` beat.

A body length of 2^24 or more is a protocol error. The slice pulses
``evt_proto_error``, closes the connection as a close command would and
discards its data from that prefix on. Pieces queued before it still leave.
The error is raised when the bad prefix becomes in order, which is once all
earlier messages of the connection are complete.

Segment outcome
---------------

For each connection let P be its in-order point, the next expected sequence
number, and D the start of the data it still holds. D is the first byte of
the current message's prefix until the message's first piece is queued, and
after that the first body byte not yet queued. D equals P when nothing is
held. The window is the 16 cells that start at the cell holding D, so it runs
from ``base = D & ~63`` up to ``base + 1023``. Sequence numbers compare
modulo 2^32 relative to P: a byte x lies before P when ``(x - P) mod 2^32``
is 2^31 or more.

Each segment is decided by these steps, in this order:

1. If the connection is closed, the segment is dropped with cause 0.
2. Bytes before P and bytes at or past ``base + 1024`` are trimmed, and the
   number removed is reported in ``evt_trim_bytes``. If nothing remains, the
   segment is accepted with ``evt_trim_bytes`` = ``seg_bytes`` and changes
   nothing.
3. If the remaining bytes start after P and would open a third island, the
   segment is dropped with cause 1.
4. If there are not enough free cells for the cells that the remaining bytes
   touch and the connection does not hold yet, the segment is dropped with
   cause 2. An in-order segment that may use the reserve is first cut back as
   described under Free cells, and is dropped only if nothing is left.
5. Otherwise the remaining bytes are stored and the segment is accepted.

A dropped segment stores nothing and changes no state.

When the stored bytes start at P, P moves past them and then past each
island that now starts at or before P, which joins the in-order data. Bytes
that start after P are out of order. They join an island that they overlap
or touch, merge two islands that they bridge, or form a new one. A
connection has at most two islands. Bytes stored again by an
overlapping segment are written again, and a correct sender sends the same
values, so the last value written is the one delivered.

Free cells
~~~~~~~~~~

Ten of the 512 cells are a reserve, five in each bank group. A segment's
stream cell ``s`` always takes a cell of group ``s[0]``, so free cells are
counted per group. The ordinary free cells of a group are the cells of that
group owned by no connection and no queued piece, less five. A segment may
use only these, with these exceptions:

- The reserve is granted to one connection at a time, the first whose
  in-order bytes find too few free cells without it. The segment that
  triggers the grant may use the reserve, and so may the holder's later
  in-order segments.
- Such a segment, when it does not fit in the ordinary free cells, keeps its
  bytes only up to the end of its current piece, or up to the end of the
  prefix when the prefix was incomplete before the segment, and only up to
  the first cell it needs for which its group has no free cell left. The
  bytes cut off are added to ``evt_trim_bytes``, and ``evt_seq`` reports the
  new P. A segment whose cut-back part fits in the ordinary free cells
  takes no grant.
- The grant ends when the holder holds no cell that it took under the grant,
  which is once the pieces those cells belong to are queued, or when the
  holder is closed by a command or a protocol error. The cells that it took
  under the grant are those taken by its segments that did not fit in the
  ordinary free cells. A holder whose sender stops keeps the grant until it
  is closed, so the offload engine must resend from every reported point or
  close the connection.
- For a segment whose first beat reaches the port within four cycles after
  the last beat of the holder's segment that ends the grant, or that waits
  behind that segment, whether the grant has ended is free.
- Out-of-order bytes do not use the reserve.

When a piece is queued while P is exactly its end and no out-of-order byte
lies in its last cell, that cell returns with the piece instead of staying
with the connection.

Which cells are free at a given moment depends on when the reader returns
the cells of sent pieces, and so on ``msg_ready``. A testbench therefore
checks that a cause-2 drop was possible rather than predicting it. For a
segment that may not use the reserve, a drop is possible when, in some bank
group, the segment needed at least one new cell, and the cells of that
group held by connections, by pieces not yet sent in full, needed by the
segment and kept as reserve together exceed 256.

Events
~~~~~~

Each segment gives exactly one ``evt_seg_accepted`` or ``evt_seg_dropped``
pulse, in segment order. ``evt_conn`` and ``evt_seq`` are valid with it.
``evt_seq`` is P after the segment, except on a cause-0 drop, where it is not
specified. On the segment that makes a bad prefix in order, ``evt_seq``
reports P past all of the segment's in-order bytes.

==================  ===================================================
cause               the segment is dropped because
==================  ===================================================
0                   the connection is closed
1                   its out-of-order bytes would open a third island
2                   there are not enough free cells for it
3                   not used
==================  ===================================================

Acknowledge reports
-------------------

Each dropped segment, and each accepted segment with ``evt_trim_bytes``
other than 0, is reported to the offload engine on the west edge:

- The report is a one-cycle pulse on ``ing_ack_valid`` with ``ing_ack_conn``
  = ``{evt_conn, slice}`` and ``ing_ack_seq`` = ``evt_seq``. It has no ready.
- The top holds a two-entry report FIFO for each slice and sends one report
  a cycle, picking among the slices in round robin.
- A report that finds its slice's FIFO full is discarded and counted in
  ``ACK_LOST``. Reports are therefore best effort.
- Reports of one slice leave in the order of their segments. The order across
  slices is free.

The engine resends the connection's bytes from ``ing_ack_seq``. Because a
report can be lost, it also resends on a timer of its own. For a cause-0
drop the sequence number is not specified.

Commands
--------

A command is an open or a close of one connection. At the top it is written
over APB, and the top hands it to the slice's configuration port.

- Open (op 1) makes the connection open with in-order point
  P = ``cfg_seq``, core queue ``cfg_queue``, no islands and nothing held. The
  first byte of a prefix is expected at P. An open of an open connection is
  ignored.
- Close (op 2) marks the connection closed at once, so later segments for it
  are dropped with cause 0. Data held for it and not yet queued is
  discarded. Pieces queued before the close still leave, and the cells of the
  connection return to the free map once they have. A close of a closed
  connection changes nothing.
- Other op codes are ignored by the slice and refused by the top.
  ``cfg_queue`` = 63 is the code for closed, and the top does not send it with
  an open.

After reset all connections are closed.

APB registers
-------------

The APB port is APB3 in the ``pclk`` domain, with word accesses only.
Registers on the APB side answer with no wait state, ``apb_pready`` being
high in the first cycle of the access phase. An access to them whose setup
phase is the first ``pclk`` cycle after ``presetn`` rises has one wait state.
Registers on the core side are reached through a request and acknowledge
handshake between the clock domains, and ``apb_pready`` rises when the
acknowledge returns. A core-side access has four wait states, and ends
within eight ``pclk`` cycles of its access phase around a reset of either
side. No access waits on a slice.

==========================  =========  =====  ===========  ==============
offset                      name       side   access       reset
==========================  =========  =====  ===========  ==============
``0x000``                   ID         APB    read         ``0x52534D01``
``0x004``                   STATUS     core   read         0
``0x008``                   CMD_CONN   APB    read, write  0
``0x00C``                   CMD_SEQ    APB    read, write  0
``0x010``                   CMD_QUEUE  APB    read, write  0
``0x014``                   CMD_OP     core   write        none
``0x100 + 0x20*s + 4*k``    CNT        core   read         0
``0x200``                   ACK_LOST   core   read         0
==========================  =========  =====  ===========  ==============

Any other address is unmapped, including ``0x018`` to ``0x0FC``, the slot
``k`` = 7 of each slice's counters, and ``0x204`` to ``0xFFC``.

Fields
~~~~~~

=========  =======  ==================================================================
register   bits     field
=========  =======  ==================================================================
ID         31:0     identification, ``0x52534D01``
STATUS     7:0      command busy, bit s for slice s
STATUS     15:8     initialized, bit 8+s set once slice s has finished its
                    initialization sweep
STATUS     31:16    zero
CMD_CONN   10:0     connection, bits 2:0 select the slice
CMD_CONN   31:11    zero, writes ignored
CMD_SEQ    31:0     in-order point for an open
CMD_QUEUE  5:0      core queue for an open
CMD_QUEUE  31:6     zero, writes ignored
CMD_OP     1:0      1 open, 2 close
CMD_OP     31:2     ignored
CNT        31:0     counter k of slice s, as below
ACK_LOST   31:0     acknowledge reports discarded for a full FIFO, all slices
=========  =======  ==================================================================

===  =================================================================
k    counts, for slice s
===  =================================================================
0    accepted segments (``evt_seg_accepted``)
1    segments dropped, cause 0, closed connection
2    segments dropped, cause 1, third island
3    segments dropped, cause 2, no free cells
4    trimmed bytes (sum of ``evt_trim_bytes``)
5    pieces delivered (``evt_msg_out``)
6    protocol errors (``evt_proto_error``)
===  =================================================================

Counters are 32 bits, wrap, and are cleared only by the core reset.

A write to ``CMD_OP`` carries the current ``CMD_CONN``, ``CMD_SEQ`` and
``CMD_QUEUE`` to the core side and captures the command in the command
register of slice ``CMD_CONN[2:0]``. The access ends as soon as the command
is captured. The register is busy, and ``STATUS`` shows it, from the capture
until the slice takes the command on its configuration port. The slice takes
it once its current work is done.

Error responses
~~~~~~~~~~~~~~~

An access ends with ``apb_pslverr`` high, has no effect, and returns
``apb_prdata`` = 0 on a read, in each of these cases:

- the address is unmapped,
- a write to a read-only register (ID, STATUS, CNT, ACK_LOST),
- a read of ``CMD_OP``,
- a write to ``CMD_OP`` with an op other than 1 or 2,
- a write to ``CMD_OP`` that opens with ``CMD_QUEUE`` = 63,
- a write to ``CMD_OP`` while the addressed slice's command register is busy,
- an access to a core-side register that starts or is in flight around a
  core reset, in the windows given under Requests that meet.

Resets at the ports
-------------------

- The integrator holds ``rst_n`` low for at least five rising edges of
  ``clk`` each time it asserts it. The slices' reset is specified for that
  length and longer only.
- While ``rst_n`` is low, and during the 256-cycle initialization sweep that
  follows, ``ing_ready`` is low. ``egr_valid`` and ``ing_ack_valid`` are low
  in reset. At the slice, ``seg_ready`` and ``cfg_ready`` are low in reset and
  during the sweep, and ``msg_valid`` and the events are low in reset.
- A beat offered in the first cycle after ``rst_n`` rises waits for
  ``ing_ready``, as any beat does.
- A core reset alone clears the counters, STATUS, the command registers and
  all connections, and keeps ``CMD_CONN``, ``CMD_SEQ`` and ``CMD_QUEUE``.
- An APB reset alone clears ``CMD_CONN``, ``CMD_SEQ`` and ``CMD_QUEUE`` and
  the APB port, and nothing on the core side.

Requests that meet
------------------

This section gives the outcome wherever two requests can meet on one
connection, register or resource, or states that the order is free.

Two segments of one connection
  The second segment works on the first one's result, however closely it
  follows, down to the minimum spacing of two cycles. The outcome is that of
  taking the segments one after the other in port order. Segments of
  different connections do not affect each other, except through the free
  cells, the reserve and the wait after a close.

A segment and a command for one connection
  They take effect in the order in which they reached the slice's ports. A
  segment whose first beat was taken before the command is finished first. A
  command waits for an empty state pipeline and enqueue stage, which the
  slice gets by holding ``seg_ready`` low. When a command and a segment's sop
  beat reach the slice's ports in the same cycle, the order is free. At the
  top, a segment whose ``ing_sop`` beat is taken after a STATUS read shows
  the slice's busy bit clear is handled after the commands captured before
  that read. For a segment sent earlier the order is free.

A close with pieces still queued
  Pieces queued before the close leave, in order and complete. Data not yet
  queued is discarded. The connection's cells return to the free map, one a
  cycle, after the last of those pieces has been sent. Until then the slice
  works no segment of any connection. Segments that arrive meanwhile wait at
  the port, and ``seg_ready`` falls once its buffer is full. With
  ``msg_ready`` low this lasts as long as the stall. A protocol error with
  pieces still queued has the same wait.

An open while a close is still freeing cells
  The open takes effect as a fresh connection. Nothing held before the close
  is delivered after the open, and all cells of the old connection return
  to the free map. The slice may hold ``cfg_ready`` low until the freeing is
  done.

Two commands to one slice
  A write to ``CMD_OP`` while the slice's command register is busy ends with
  ``apb_pslverr`` and nothing is captured. Once the busy bit has cleared, the
  next command is captured. Commands to different slices do not affect each
  other.

Counter reads while counting
  A read returns the counter as it was in the cycle in which the core side
  sampled the request, which lies within the access. An event in that same
  cycle may or may not be included. No event is lost or counted twice. With
  ``egr_ready`` held high, each segment's event is counted within 1,000
  ``clk`` cycles of its last beat at the ingress, plus about eight cycles for
  every stored prefix that the slice reads back for that segment or a
  segment ahead of it in the same slice. Exact comparisons are made only
  after traffic has stopped for that long.

An APB access across a core reset
  A core-side access in flight when ``rst_n`` falls ends as in the first
  table, where ``P`` is the ``pclk`` edge at which a normal answer sets
  ``apb_pready``.

  ===================================================  ====================
  ``rst_n`` falls                                      the access ends
  ===================================================  ====================
  more than three ``clk`` periods before edge ``P-2``  with ``apb_pslverr``
  within three ``clk`` periods before edge ``P-2``     either
  at or after edge ``P-2``                             normally
  ===================================================  ====================

  A core-side access whose setup phase begins around a core reset ends as
  in the second table. ``T`` is eleven ``clk`` and three ``pclk`` periods
  after a reset of at least three ``pclk`` periods, and thirteen ``clk`` and
  six ``pclk`` periods after a shorter one.

  ===================================================  ====================
  setup phase of the access begins                     the access ends
  ===================================================  ====================
  while ``rst_n`` is low                               with ``apb_pslverr``
  up to two ``pclk`` periods after ``rst_n`` rises     with ``apb_pslverr``
  more than ``T`` after ``rst_n`` rises                normally
  in between                                           either
  ===================================================  ====================

  Where a table gives either, the access ends with ``apb_pslverr`` and no
  effect, or normally with its effect, and the outcome is free. Whatever a write in
  flight did on the core side is cleared by the reset. APB-side registers
  answer normally throughout. A command captured after ``rst_n`` rises keeps
  its slice's busy bit set until the slice has finished its initialization
  sweep and taken it.

An APB access across an APB reset
  An access in flight when ``presetn`` falls is abandoned. If it was a write
  to ``CMD_OP`` whose request had already crossed, the command may or may
  not be captured, and the outcome is free. After ``presetn`` rises, the APB
  side waits to see the core side's acknowledge low before it sends a request,
  so a first access to a core-side register takes more wait states but ends
  normally. It cannot be answered by an acknowledge from before the reset.

A segment for a slice that is not ready
  The spine holds the segment until the slice permits it. Segments for other
  slices that arrive behind it wait too, and ``ing_ready`` falls once the
  spine's buffers are full. This head-of-line blocking is accepted.

Egress switching
  The arbiter serves the slices in round robin, one whole piece at a time,
  starting from slice 0 after reset. While ``egr_ready`` is high and another
  slice has a piece waiting, the next piece's sop beat directly follows the
  previous eop beat. A slice with a piece waiting is served before any other
  slice is served twice. The order of pieces of different slices is
  otherwise free.

Acknowledge reports of several slices
  One report leaves a cycle. Reports of one slice keep their order, and the
  order across slices is free. A report lost to a full FIFO is counted once in
  ``ACK_LOST``.

Slice micro-architecture
========================

The slice is built from two halves that meet at a small set of internal
interfaces. The ingress half (``rsm_ingress`` and the units below it) owns the
segment and configuration ports, the connection-state and slot-map memories,
the state pipeline with its bypass, the in-order tracker, the framer, the
writer and the enqueue stage. The storage half owns the free map
(``rsm_free_map``), the cell store with its eight banks (``rsm_cell_store``),
the completed-message queue (``rsm_msg_queue``) and the reader
(``rsm_reader``), which drives the message port. ``rsm_slice`` only joins
them, synchronizes the reset and ties the scan outputs until the chains are
stitched.

Conventions
-----------

- A beat is 32 bytes. Byte ``i`` of a beat is on bits ``8i+7:8i``.
- Beat ``k`` of a segment carries payload bytes ``32k`` to ``32k+31``. The
  payload byte ``i`` has the sequence number ``seg_seq + i``. A segment of
  ``seg_bytes`` bytes has ``ceil(seg_bytes/32)`` beats, and ``seg_eop`` marks
  the last. ``seg_conn``, ``seg_seq`` and ``seg_bytes`` are valid with
  ``seg_sop``.
- A cell holds the 64 stream bytes whose sequence numbers share bits
  ``31:6``, so cells are aligned to the connection's sequence space. Stream
  cell ``s`` (sequence bits ``31:6``) uses slot ``s[3:0]`` and bank group
  ``s[0]``, so a connection's consecutive cells alternate groups. A physical
  cell ``c`` (0 to 511) is in group ``c[0]`` and row ``c[8:1]``; its 16-byte
  word ``w`` is in bank ``4*c[0] + w``.
- A half-cell is 32 bytes: half 0 holds words 0 and 1, half 1 holds words 2
  and 3.
- ``msg_piece`` is ``{first, last}``: ``2'b11`` for a whole message.
- ``msg_last_bytes`` is the number of valid bytes in the ``msg_eop`` beat,
  with 0 meaning 32; it is 0 on other beats. A body of length 0 leaves as one
  beat of zeros with ``msg_len`` 0, so ``msg_beats`` is at least 1.
- Every register uses the synchronized core reset synchronously. Only the
  reset synchronizer itself has an asynchronous reset, so every other
  flip-flop can become a scan flip-flop.

Slice boundary protocol
-----------------------

Both sides of the slice boundary drive their outputs from registers and
capture their inputs in registers, so a ready signal needs two cycles to act.
The three streams (``seg_``, ``msg_`` and ``cfg_``) therefore use ready with a
latency of two cycles:

- A transfer takes place in every cycle in which valid is high at the port.
  Ready is not looked at in that cycle.
- The sender may drive valid high in cycle ``t`` only if ready was high at the
  port in cycle ``t-2``.
- The receiver must accept every transfer it permitted. It keeps enough buffer
  for the transfers already permitted when it lowers ready.

A sender that has nothing to send simply leaves valid low, so a permission
need not be used. The top's own ports (``ing_``, ``egr_``) are ordinary
valid/ready streams.

Interfaces between the two halves
---------------------------------

All signals are synchronous to ``clk``. "Registered" means driven directly
from a flip-flop.

Free map allocation and release (``rsm_free_map``)

=====================  =====  =====================================================
signal                 dir    meaning
=====================  =====  =====================================================
alloc_valid[1:0]       out    a pre-found free cell of group g is offered
alloc_cell[1:0][8:0]   out    the offered cell, with ``alloc_cell[g][0] == g``
alloc_take[1:0]        in     the ingress takes the offered cell in this cycle
free_count[1:0][9:0]   out    registered count of free cells of group g, offered
                              ones included, after the previous cycle's takes
                              and releases
release_valid          in     the ingress returns a cell (close)
release_cell[8:0]      in     the cell returned
=====================  =====  =====================================================

``alloc_take[g]`` is only high while ``alloc_valid[g]`` is. The ingress
stalls while it needs a cell that is not offered. The reader returns its
cells through an internal port of the storage half.

Cell store write port (``rsm_cell_store``)

=====================  =====  =====================================================
wr_valid               in     a half-cell write is handed over
wr_ready               out    registered; ``wr_valid`` may only be high while it is
wr_cell[8:0]           in     physical cell
wr_half                in     half-cell (0 or 1)
wr_data[255:0]         in     data, byte ``i`` of the half-cell on bits ``8i+7:8i``
wr_mask[31:0]          in     byte enables
=====================  =====  =====================================================

A read accepted on any port in the same cycle as a write hand-over, or later,
returns that write's bytes, whether or not the bank has performed it yet.

Cell store read port for the framer's slow path

=====================  =====  =====================================================
sp_rd_valid            in     read request
sp_rd_ready            out    the request is accepted when valid and ready are high;
                              registered, low in the cycle after an acceptance
sp_rd_cell[8:0]        in     physical cell
sp_rd_half             in     half-cell
sp_rd_data_valid       out    the data of an accepted request, five or six
                              cycles after the accepting cycle
sp_rd_data[255:0]      out    the half-cell
=====================  =====  =====================================================

Enqueue into the completed-message queue (``rsm_msg_queue``)

=====================  =====  =====================================================
enq_valid              in     a descriptor is enqueued
enq_ready              out    at least one entry is free; ``enq_valid`` may only be
                              high while it is
enq_desc               in     ``rsm_desc_t`` from ``rsm_slice_pkg``
egress_idle            out    registered; the queue is empty and the reader has
                              finished every entry, and ``free_count`` already
                              includes every cell it returned
=====================  =====  =====================================================

The descriptor (``rsm_desc_t``):

=============  ======  ==========================================================
field          bits    meaning
=============  ======  ==========================================================
conn           8       connection within the slice
queue          6       core queue
flags          8       flags byte of the message
msg_len        32      body bytes from this piece's first byte to the message end
piece          2       ``{first, last}``
piece_bytes    10      body bytes in this piece, 0 to 512
body_offset    6       offset of the piece's first body byte within its cell
cell_count     4       cells listed, 1 to 10
read_mask      10      ``cells[i]`` holds body bytes of this piece
free_mask      10      ``cells[i]`` returns to the free map after the piece
cells          10x9    physical cells in stream order
=============  ======  ==========================================================

The first cell with ``read_mask`` set holds the first body byte at
``body_offset``. A cell that holds only prefix bytes has ``read_mask`` clear
and ``free_mask`` set. A cell shared with the next message (lent) has
``read_mask`` set and ``free_mask`` clear; it stays in the slot map. The masks
therefore have one shape only, which the queue stores as two bits and checks
on every enqueue:

- ``free_mask`` is set on every listed cell except possibly the last (lent).
- On a piece with ``piece_bytes`` above 0, ``read_mask`` is set exactly on the
  cells from ``cells[0]`` (``cells[1]`` when ``cells[0]`` holds only prefix
  bytes) to the cell holding the last body byte. With ``piece_bytes`` of 0 it
  is ignored.
- ``msg_len[31:24]`` is 0, because a body is shorter than 2^24 bytes.
- ``piece_bytes`` is 512 on every piece but the last, and equals ``msg_len``
  on the last (or whole) piece, so the queue derives it instead of storing
  it.

The ingress hands the piece's last half-cell to the cell store no later than
the cycle after the piece's ``enq_valid``. That is safe because no read of an
entry is granted before the cycle after its ``enq_valid``, and the cell store
forwards a write to a read granted in its hand-over cycle.

Events
------

``evt_seg_accepted`` or ``evt_seg_dropped`` pulses once for each segment, in
segment order, with ``evt_conn`` and ``evt_seq`` (the connection's in-order
point after the segment). ``evt_trim_bytes`` is valid with
``evt_seg_accepted``. ``evt_drop_cause`` is valid with ``evt_seg_dropped``:
0 closed connection, 1 a third island, 2 not enough free cells.
``evt_seq`` is unspecified on a drop for a closed connection.
``evt_proto_error`` pulses when a prefix announces a body of 2^24 bytes or
more; the connection is then closed. ``evt_msg_out`` pulses once for each
piece, with its ``msg_sop`` beat. All events are registered outputs.

Ordering and the reserve
------------------------

Commands and segments take effect in the order in which they reached the slice
ports. Holding ``seg_ready`` low is one way to keep that order, not a
requirement. A command and a segment that arrive in the same cycle may be
taken in either order.

The ten-cell reserve is kept as five cells of each bank group, because
``free_count`` is kept per group and a connection's cells alternate groups.

Latency budget by half
----------------------

When a segment completes a message whose prefix is already parsed, the queue
is empty and ``msg_ready`` has been high, its last beat at the segment port in
cycle ``t`` leads to ``enq_valid`` no later than cycle ``t+5`` (input register,
three cycles of state pipeline, enqueue) and to the ``msg_sop`` beat at the
message port no later than ``t+12`` (head-beat read, realignment, output
register).

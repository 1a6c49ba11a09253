Ericeira-RSM specification
==========================

Ericeira-RSM is the RPC stream reassembler of a 200 Gb/s transport-offload
NIC. The TCP offload engine hands it payload segments of many connections,
out of order and with repeats. The reassembler puts each connection's bytes
back in order, cuts the byte stream into length-prefixed messages and
delivers each complete message with its prefix removed, its body realigned
to byte 0 of the bus, and a descriptor that names the core queue it is for.
It is built in ASAP7 and runs at 1.0 GHz.

What is seen at the ports and registers, with the ordering rules, is
specified in the Ericeira-RSM interface. The internal contract between the
two halves of a slice is in Slice micro-architecture.

Data flow
---------

The subsystem is a top level, ``rsm_top``, and eight identical hardened
slices, ``rsm_slice``, placed as ``u_slice_0`` to ``u_slice_7``. Each slice
holds 256 connections, and the 11-bit connection number splits into a slice
number (``ing_conn[2:0]``) and a connection within the slice
(``ing_conn[10:3]``).

A segment takes this path:

1. It enters on the 256-bit ingress stream at the top's west edge, one
   32-byte beat a cycle, and is registered at the pins.
2. The ingress spine carries it east to the slice that owns the connection.
   Segments stay whole and in order on their way to one slice.
3. In the slice, the state pipeline reads the connection's state and slot
   map, trims the segment to the connection's window, and the writer stores
   the payload in 64-byte cells. The in-order tracker moves the in-order
   point and the framer follows the message prefixes.
4. When a message, or a 512-byte piece of a long message, has all its bytes
   in order, the slice queues a descriptor. The reader streams the body out
   of the cell store, realigned, on the slice's message port.
5. The egress arbiter in the top takes whole pieces from the slices in round
   robin and sends them out of the east edge on the 256-bit egress stream.

Each slice also reports per-segment events. The top counts them, and turns
each drop or trim into an acknowledge report that goes back to the offload
engine on the west edge. Connections are opened and closed, and counters
read, over APB on the north edge.

Levels, clocks and modes
------------------------

===================  ===================  ==========================================
item                 name                 value
===================  ===================  ==========================================
top level            ``rsm_top``          spine logic and eight slice instances
hardened block       ``rsm_slice``        instantiated with no parameter override
core clock           ``clk``              1.0 ns, all slices and the top
APB clock            ``pclk``             10 ns, asynchronous to ``clk``, top only
core reset           ``rst_n``            active low, both levels
APB reset            ``presetn``          active low, top only
functional mode      ``func``             ``scan_en`` = 0, ``test_mode`` = 0
scan shift mode      ``shift``            ``scan_en`` = 1, ``test_mode`` = 1, ``clk``
                                          and ``pclk`` at 10 ns
sizing parameter     ``MSG_QUEUE_DEPTH``  completed-message queue entries, 8
                                          (16 planned, 8 to 32 allowed)
===================  ===================  ==========================================

Constraints are written by mode (``constraints/rsm_slice.sdc`` and
``constraints/rsm_top.sdc``, each reading the mode from ``MODE``). The
sign-off configurations are ``signoff/rsm_slice.toml`` and
``signoff/rsm_top.toml``, each including its locked limits file.

Resets
~~~~~~

Both resets are asserted asynchronously and released through a reset
synchronizer (``rsm_reset_sync``) in their clock domain. The top passes
the core reset to the slices, and each slice releases it through a
synchronizer of its own. All registers other than the synchronizers take the
synchronized reset synchronously, so that they can become scan flip-flops.

A core reset alone does the following:

- It clears the slices, the spine, the counters, the core-side registers,
  the per-slice command registers and the acknowledge FIFOs.
- It leaves the APB-side registers (``CMD_CONN``, ``CMD_SEQ``,
  ``CMD_QUEUE``) and the APB state machine as they are.
- An APB access to a core-side register that starts while the core side is
  in reset ends with ``apb_pslverr``. One that is in flight when the core
  reset is asserted ends with ``apb_pslverr``, or normally if the reset
  comes late in the access. The windows are given in the Ericeira-RSM
  interface, section Requests that meet.
- No port accepts a transfer while the logic behind it is in reset. The top
  holds ``ing_ready`` low, and ``egr_valid`` and ``ing_ack_valid`` stay low.

After ``rst_n`` is released, each slice runs its initialization sweep. It
writes all connection-state and slot-map words as closed and empty, one
address a cycle in both memories together, which takes 256 cycles.
``seg_ready`` and ``cfg_ready`` stay low until it is done, and the top keeps
``ing_ready`` low until then. The free map and the completed-message queue
are registers, and the reset itself frees all cells and empties the queue.
``STATUS`` shows each slice's sweep as done.

An APB reset alone resets only the APB side: the APB state machine, the
APB-side registers and the APB half of the request and acknowledge
handshake. The slices, counters and command registers carry on, and a
command already captured is still carried out.

After its own reset, each side of the handshake waits until it has seen the
other side's handshake signal low through the full synchronizer before it
raises or takes a request. An acknowledge left over from before a reset can
therefore never answer a new access. The resulting outcomes at the APB port
are listed in the Ericeira-RSM interface, section Requests that meet.

Slice units and pipeline
------------------------

The slice is built from an ingress half and a storage half that meet at the
interfaces given in Slice micro-architecture. Their detail is in Slice
ingress and in Storage half of the slice.

=============================  =========  ==========================================
unit                           half       job
=============================  =========  ==========================================
port registers                 both       register each slice port next to its pin
state pipeline                 ingress    reads and writes connection state and the
                                          slot map, with the bypass
in-order tracker               ingress    merges a segment into the islands, moves
                                          the in-order point, retires slots
framer                         ingress    follows the prefix chain and cuts pieces
writer                         ingress    rotates beats into 32-byte half-cell writes
                                          with byte masks
enqueue stage                  ingress    builds descriptors for the queue
free map (``rsm_free_map``)    storage    512 bits, one per cell, with a cache of
                                          pre-found cells of each bank group
cell store                     storage    eight banks, each with a controller that
(``rsm_cell_store``)                      merges masked writes
completed-message queue        storage    ``MSG_QUEUE_DEPTH`` descriptors with their
(``rsm_msg_queue``)                       cell lists and prefetched head beats
reader (``rsm_reader``)        storage    streams each piece, realigned, and returns
                                          its cells
=============================  =========  ==========================================

The writer allocates cells from the free map so that a connection's
consecutive cells alternate bank groups. The framer has a fast path and a
slow path. On the fast path the whole prefix lies in the arriving segment, or
it straddles two in-order segments and its first bytes were held in the
connection state, and the framer takes it from the writer's stream. On the
slow path a segment fills a hole and exposes stored bytes whose prefixes
could not be located on arrival. The framer then reads them back from the
cell store, one prefix per access, while ``seg_ready`` is held low.

State pipeline
~~~~~~~~~~~~~~

Connection state and slot map each have a single port. A segment reads both
words in the cycle its first beat is accepted (cycle R), the words return in
R+1, and the segment is worked one beat a cycle from R+2. Its new words exist
at the end of its last working cycle.

- A state read can take place in any cycle.
- A write-back takes the next cycle without a read. A write-back that cannot
  go out in that cycle waits in a one-entry write-back buffer.
- Segments come at most one in two cycles. Each read therefore leaves a
  cycle free for a write, and the ports can be fully booked.

Because the write-back trails the read, the words that a segment reads can be
stale. In its first working cycle the segment compares connection numbers and
selects, newest first, from three sources:

1. the previous segment's output register,
2. the write-back buffer,
3. the words last written to the memories, with their connection number.

The third source covers a write that reaches the memory in the cycle after
the read was issued, when the segment that made it is neither the previous
one nor waiting in the buffer. The compare and select is single-cycle, and it
is the only bypass.

A configuration command or a framer slow-path access starts only when the
state pipeline and the enqueue stage are empty. The slice gets that by
holding ``seg_ready`` low, and these accesses cannot meet a segment in flight.

Bank schedule
~~~~~~~~~~~~~

Each bank does one access a cycle. A slice needs at most five of its eight
bank accesses in a cycle: two reads for the reader, two writes for the writer
and one merge read.

- The reader reads the two half-cells of a cell in consecutive cycles, half
  0 (banks 0, 1, 4 and 5) and half 1 (banks 2, 3, 6 and 7) in cycles of
  opposite parity. A bank is therefore read at most in alternate cycles,
  and has a slot for a write at least in alternate cycles.
- A masked write is done by the bank's controller as read, merge and write,
  because the macros have no byte mask. The merge read takes a slot of its
  bank that neither the reader nor the writer uses.
- The controller holds its pending masked writes and checks each read of the
  bank against them. A read cannot return a word older than a write the
  writer has already handed over, and back-to-back merges to one word are
  forwarded.
- The writer stalls before the controller's store of pending writes fills,
  and a merge read that has waited four cycles takes the next slot of its
  bank ahead of the reader.
- A queue entry's head-beat prefetch is released only after the writer has
  handed the completing segment's last half-cell to its bank.

Top units
---------

The top is a spine under the slices. Its detail is in the notes on the top
level.

- Ingress. Input registers at the west edge feed a pipelined broadcast bus
  along the spine, with a skid buffer in each stage, so that ``ing_ready`` is
  driven from a register. Each slice takes the beats addressed to it. A
  segment whose slice has not given permission is held in the spine, and the
  segments behind it wait.
- Egress. A round-robin arbiter grants one whole piece at a time, and a
  pipelined merge chain carries the beats east along the spine. The arbiter
  reads ``msg_beats`` from each slice's descriptor and schedules the next
  grant so that switching slices costs no cycle.
- Acknowledge reports. A two-entry FIFO for each slice and a round-robin pick
  send one report a cycle to the west edge.
- APB and registers. The APB slave runs on ``pclk``. Core-side registers are
  reached by a request and acknowledge handshake through two-flop
  synchronizers. The core side holds STATUS, a command register with a busy
  bit for each slice, 32-bit counters for each slice, and ``ACK_LOST``.

Memories
--------

Each slice contains eleven SRAMs behind the ``rsm_sram_256x128`` and
``rsm_sram_256x32`` wrappers.

============================  ========  =============================================
instance                      macro     contents
============================  ========  =============================================
``u_cell_bank_0`` to ``_7``   256x128   cells, 16-byte words
``u_conn_state``              256x128   one word of connection state per connection
``u_slot_ptr``                256x128   slot map, cell rows
``u_slot_aux``                256x32    slot map, valid bits
============================  ========  =============================================

The cell store holds 512 cells of 64 bytes (32 KB in eight banks of
256 x 16 bytes). Cell ``c`` lies in bank group ``c[0]`` and row ``c[8:1]``,
and its 16-byte word ``w`` is in bank ``4*c[0] + w``.

The slot map gives each connection 16 slots, each a cell pointer and a valid
bit. Stream cell ``s`` uses slot ``s[3:0]`` and a cell of bank group
``s[0]``, so the slot number fixes the pointer's low bit, and only the 8-bit
row is stored. The 16 rows fill the connection's 128-bit word in
``u_slot_ptr``, and the 16 valid bits go in its 32-bit word in
``u_slot_aux``.

The connection state fits one 128-bit word. The exact packing is in Slice
ingress. The budget is:

====================================================================  ======
field                                                                 bits
====================================================================  ======
core queue (one code, 63, means closed)                               6
in-order point, the next expected sequence number                     32
two islands, first and last byte as offsets from the in-order point   40
start of the next descriptor, as an offset behind the in-order point  10
framer phase (prefix bytes held, or in the body)                      3
end of the current message, low 25 bits of its sequence number        25
flags byte of the current message                                     8
total                                                                 124
====================================================================  ======

This leaves 4 bits spare. While a prefix that straddles two in-order segments
is being collected, its first bytes are held in the message-end and flags
fields. A 10-bit offset covers the window of 16 cells (1,024 bytes), and 25
bits of message end are enough because a body is limited to 2^24 - 1 bytes.

The completed-message queue is held in flip-flops. An entry holds a
descriptor with up to ten cell pointers (160 to 186 bits, depending on what
the queue rebuilds) and the first 32 bytes of the body, prefetched and
realigned (256 bits). That makes about 420 to 440 bits an entry.

Messages and pieces
-------------------

A message on a connection is a 5-byte prefix followed by the body. The prefix
is one flags byte and then a 32-bit big-endian body length. The first prefix
of a connection starts at the in-order point given when it is opened, and
each next prefix follows the previous body directly.

- A body is limited to 2^24 - 1 bytes. A longer length is a protocol error,
  which closes the connection and is counted.
- A body of at most 512 bytes leaves whole. A longer body leaves in pieces of
  512 bytes, in order, each flagged first or last in its descriptor. A piece
  leaves as soon as all its bytes are in order.
- The prefix is stripped. The descriptor gives the number of body bytes from
  the piece's start to the message's end. On a whole message or a first
  piece that is the body length.

The piece size is set by the cell list. 512 body bytes with a 5-byte prefix
that starts at byte 60 to 63 of a cell span ten cells, which is the most a
queue entry lists. The first of them then holds only prefix bytes, and it
returns to the free map without being read. How a piece appears at the ports
is in the Ericeira-RSM interface, section Messages.

Window, islands, drops and ownership
------------------------------------

The exact rules for trimming, islands and drops, with their order, are in the
Ericeira-RSM interface, section Segment outcome. This section gives the
design behind them.

- The window is the 16 cells from the cell that holds the oldest byte the
  connection still holds. Bytes before the in-order point or past the window's
  far edge are trimmed and the rest is kept, so a resend always makes
  progress. Trimmed bytes are counted.
- Out-of-order bytes are kept in at most two islands, stored as offsets in
  the connection state. A segment is dropped whole only when the connection
  is closed, when it would open a third island, or when there are not enough
  free cells for it.
- Ten of the 512 cells, the most that one piece holds, are kept as a reserve.
  The reserve is granted to one connection at a time, the first whose
  in-order data does not fit in the other cells. Its segment is cut back to
  the end of its current piece and to the cells that are free, and the rest
  is reported as trimmed. The grant returns when the holder no longer holds
  a cell taken under it, which is once its piece is queued, or when it is
  closed. A piece's last cell is freed with the piece when nothing past the
  piece end is stored in it. Out-of-order data does not use the reserve.
  The rules are in Slice ingress, section Reserve.

Each cell has exactly one owner: the free map, a connection's slot, or a
queued descriptor. A descriptor takes the cells whose last byte lies before
the end of its piece. A cell shared with the next piece stays in the slot map
and is lent to the earlier descriptor, which is always read first because the
queue is in order.

A close marks the connection closed at once, so later segments for it drop.
Its slots are freed one a cycle once the queue and the reader have finished
with the last entry queued before the close. Commands wait for an empty state
pipeline and enqueue stage, and a close cannot meet a segment in flight.

Each drop and each trim is reported as an event with the connection and
its in-order point after the segment. The top turns it into an acknowledge
report to the offload engine, which resends from that point. The report is
best effort. Each slice has a two-entry report FIFO in the top, and a report
that finds it full is discarded and counted in ``ACK_LOST``.

Latency
-------

A segment that completes a message whose prefix is already parsed has the
message's descriptor and first beat at the slice's message port within 12
cycles of the segment's last beat at the segment port. This holds when the
queue is empty and ``msg_ready`` has been high. The count starts with the last
beat at the port in cycle t.

===================================================  ======  =========
stage                                                cycles  done by
===================================================  ======  =========
input register                                       1       t+1
state pipeline                                       3       t+4
enqueue                                              1       t+5
head-beat read, two half-cells from the farthest     5       t+10
bank
realign                                              1       t+11
output register                                      1       t+12
===================================================  ======  =========

The writer hands the last half-cell to its bank two cycles after the input
register, before the enqueue, and the prefetch release adds nothing here. The
slice bench prints ``FIGURE complete_latency_cycles`` with the worst case it
measures, and the limit is 12.

Throughput
----------

The slices and the top each move one 32-byte beat a cycle in and out, and
take at most one segment in two cycles. The limit of one segment in two
cycles comes from the state pipeline, whose single port needs a read and a
write-back per segment.

A segment of n bytes occupies the ingress for ``ceil(n/32)`` cycles, at least
two, and may take one more if it does not start on a 32-byte boundary. A piece of L
body bytes occupies the egress for ``ceil(L/32)`` cycles, and may take one
more if its body does not start on a 32-byte boundary in its first cell.

The requirement is 200 Gb/s of message body bytes at the egress under the
sustained workload, which is 25 bytes a cycle at 1.0 GHz against the 32 that
a beat carries. The egress reaches it for these reasons:

- It moves one beat a cycle (256 Gb/s), and the arbiter uses each slice's
  beat count to schedule the next grant, so switching slices costs no cycle
  while ``egr_ready`` is high.
- The only loss is the unused part of each piece's last beat, and the extra
  cycle of an unaligned piece. A piece of 100 body bytes or more fills at
  least 25/32 of its beats, and a 512-byte piece fills all 16.
- A 512-byte piece takes 16 cycles, or 17 when unaligned, which is still
  241 Gb/s of body bytes.
- At the ingress, the prefix costs 5 bytes a message and an unaligned
  segment one cycle. The examples below give the ingress bound for in-order
  traffic with 512-byte bodies.

==========================  =================  ===============
segments                    cycles, at most    ingress bound
==========================  =================  ===============
1,024 bytes, aligned        32                 253 Gb/s
1,024 bytes, unaligned      33                 246 Gb/s
64 bytes, aligned           2                  253 Gb/s
64 bytes, unaligned         3                  169 Gb/s
32 bytes or fewer           2                  127 Gb/s or less
==========================  =================  ===============

Small or unaligned segments therefore fall below 200 Gb/s, which the
statement of work accepts because the requirement binds the sustained
workload. That workload is in-order traffic in segments of mostly 1,024
bytes, with message bodies of 100 bytes or more, over connections of all
slices (of one slice in the slice bench), with ``egr_ready`` or ``msg_ready``
held high. The benches give its exact mix, and print ``FIGURE slice_gbps``
and ``FIGURE egress_gbps``, measured after warm-up.

Floorplan
---------

Slice
~~~~~

The slice outline follows from its area budget:

- Macros take 10 x 1,404.5 + 351.1 = 14,396 um2. The 256x128 macro is
  16.72 um by 84.0 um (1,404.5 um2) and the 256x32 macro 8.36 um by 42.0 um
  (351.1 um2), from their LEF views.
- About 26,000 instances, of which about 10,000 are scan flip-flops, make
  roughly 5,000 um2 of cells (a scan flip-flop is 0.36 um2).
- The 1,422 SRAM inputs (10 x 138 + 42) need about five hold buffers each,
  because the SRAM needs about 50 ps of hold. That is about 7,100 buffers, or
  about 500 um2.
- Growth of 8 to 24% from the scan netlist to routing brings the cells to
  about 6,600 um2.
- At 53% utilization (cells, taps and macros over core area) the core is
  (14,396 + 6,600) / 0.53, about 39,600 um2.
- A 1:6 outline of that area is 81 um by 490 um. The core is set to 1,500
  sites by 1,815 rows, 81.0 um by 490.05 um.

The first synthesis replaced these estimates. The slice synthesizes to
72,500 cells, 18,860 of them registers, and 11,043 um2 of standard cells
beside the memories (run S6 in the run records), far above the plan, mostly
because the cell store's bank controllers hold masked writes and forward
them into every read. The core is therefore 1,770 sites by 2,124 rows,
95.6 um by 573.5 um, still about 1:6, which gives 51% utilization after
placement and 53% after the clock tree, hold repair and routing. The
outline is not frozen yet.

The SRAMs stand in two columns against the west and east edges, unrotated in
the east and mirrored in the west. The macros have their pins on their west
edge, and the mirror turns both columns' pins to the central channel.

- The east column holds ``u_slot_aux`` and ``u_slot_ptr`` at the south end,
  then banks 4 to 7, 42 + 84 + 4 x 84 = 462 um of macros.
- The west column holds ``u_conn_state`` at the south end, then banks 0 to
  3, 5 x 84 = 420 um of macros.
- The control memories sit next to the ports, because the state pipeline
  reads them for each segment. The banks are farther up, bank 3 and bank 7
  farthest, which is why the head-beat read is budgeted five cycles.
- The central channel is 81.0 - 2 x 16.72 = 47.6 um wide, less the 2 um
  halo around each macro. The write bus, the read bus and the bank controls
  run up the channel on M3 and M5.
- The south band, below the east column's 462 um, holds the port registers.
  The state pipeline, framer and queue fill the lower channel.
- Relay registers are added on the bank buses only where placed timing asks
  for them.

All slice ports are on the south edge, facing the spine. The slice has 756
signal pins (311 segment, 326 message, 50 configuration, 57 event and 12
clock, reset and scan). On the 81 um edge M5 alone has 1,687 tracks at its
48 nm pitch. The pins therefore fit on M3 and M5 with a free track between
them. Signals in the slice route up to M5.

Top
~~~

The eight slices stand side by side in one row, ``u_slice_0`` at the west
end, all in the same orientation with their south edges on the spine.

- Slices are 81 um wide with channels of 8 um between them (the limit is
  10 um). The strip is then 8 x 81 + 7 x 8 = 704 um wide. The slice pitch is
  89 um.
- The spine is a band about 30 um tall under the strip. It holds the ingress
  at its west end, the egress at its east end, and the APB, the clock-domain
  crossings and the counters in the middle.
- The die is about 720 um by 530 um. That leaves about 8 um at each end of
  the strip, and about 10 um over the strip's 490 um and the spine's 30 um.
- The outline is fixed at RTL freeze, after the first full pass, so that the
  slice positions and the bump map move only once.

The outline frozen with the RTL after the first pass is larger, because
the slice synthesizes to about 2.6 times the planned instances. The slice is
96.12 um by 575.64 um (core 93.96 um by 573.48 um, 53% utilization). With
8.42 um channels the slice pitch is 104.544 um, the spine is 33.21 um tall,
and the die is 844.13 um by 615.06 um (the RTL freeze record). The
derivation is kept beside each level's floorplan settings.

Top pins are placed by interface:

=========  =========================================  ===========
edge       interface                                  pins
=========  =========================================  ===========
west       ingress and acknowledge reports            358
east       egress                                     324
north      APB                                        81
south      clocks, resets, test and scan              80
=========  =========================================  ===========

The ingress and egress pins are grouped at the spine's end of their edges, so
the 256-bit buses stay in the spine. The APB pins reach the spine over the
strip. Top signals route up to M7, over the slices, which use M1 to M5.

Power grid and IR drop
----------------------

The slice carries M1 and M2 rails under the standard-cell rows, M5 straps
over the whole slice including the SRAM columns, where they join the macros'
M4 supply pins, and M6 straps that are the slice's supply pins. The top
carries the spine's grid, with M5 straps at half the slice's pitch, since
the spine's port buffers draw about twice the slice's power per area; M7
straps that land on the slices' M6 straps; and an M8 and M9 mesh. M8 and M9
carry no signal at the top, and each is covered from edge to edge by straps
of the two rails in turn, 0.996 um wide at a 2 um pitch.

One 50 um bump array over the block carries both rails in a checkerboard.
The frozen 844 um by 615 um die has 17 x 12
bumps, 102 of each rail, and each bump's four neighbours belong to the other
rail. Every column and row of the array lies midway between two M9 or M8
straps, so that a 16 um pad covers four M9 straps of each rail, and each
bump feeds the straps of its own rail under its pad. These feed points are
the top's power sources.

The limit is a static drop of 3% per rail at 1.25 times the power-virus
power, at both levels. Static drop scales with current, and the limit at the
virus power itself is 3 / 1.25 = 2.4%. A cell in a slice sees the top's drop
at the slice's M6 pins plus the slice's drop from those pins to the cell.
The drops add, and the two levels share the 2.4%:

=====  ==========  =====================
level  share       at 0.70 V (typical)
=====  ==========  =====================
slice  0.8%        5.6 mV
top    1.6%        11.2 mV
sum    2.4%        16.8 mV
=====  ==========  =====================

The slice is analysed with its M6 pins as ideal sources. The top is analysed
with the bumps as sources, and each slice draws the power found in the slice
run. Under the power virus the SRAMs alone draw 10 x 4.0 + 1.2 = 41.2 mW in
each slice (the statement of work's estimates), about 1.0 W/mm2 over the
slice. The current
gathers along the bank columns, where M5 straps compete with the bank buses
for tracks. Hot spots found in the IR runs are cleared by added straps and
vias and by spreading clock buffers, as an ECO on the routed slice and top.

Clocking and timing
-------------------

``clk`` has a period of 1.0 ns and ``pclk`` of 10 ns. Timing is closed at
SS, 0.63 V, 100 C, with 5% OCV derates, and hold also at FF. The setup
uncertainty is 30 ps and the hold uncertainty 8 ps. The SRAM view is
typical only and carries a 10% derate. Figures that rest on it are
estimates. SLVT cells are at most 28% of the standard cells at each level.

Clock tree
~~~~~~~~~~

The core-clock skew limit is 100 ps between any two core-clock registers or
SRAM clock pins of the flat design, at every corner. Skew is taken on the
late arrivals without derates, as sign-off reports it at each level. The
OCV derates are carried by the setup and hold checks. We split it between
the levels:

- Inside a slice, the arrivals at all registers and SRAM clock pins lie
  within 40 ps of each other.
- At the top, the arrivals at the top's registers and the earliest
  arrival inside each slice lie within 60 ps of each other.

The flat spread is then at most 60 + 40 = 100 ps. The earliest arrival inside
a slice is the arrival at its ``clk`` pin plus the slice's shortest insertion
delay, measured on the routed slice. The top's tree treats each slice clock
pin as a sink with that delay and drives it early by that amount. The
slice's registers then line up with the top's registers.

SRAM clock pins are sinks of the register tree, with no separate tree.
Their hold need is met by the hold buffers on their inputs, which the area
budget counts.

Port budgets
~~~~~~~~~~~~

===========================================  ==========  ================
ports                                        clock       outside budget
===========================================  ==========  ================
``ing_*`` inputs and outputs (offload        ``clk``     400 ps
engine adjacent)
``egr_*`` inputs and outputs (host delivery  ``clk``     500 ps
across the die)
``apb_*`` inputs and outputs                 ``pclk``    4 ns
slice ports, each side of the boundary       ``clk``     500 ps
===========================================  ==========  ================

Each top port is registered next to its pin. The slice ports are registered
on both sides, so a path between the top and a slice is a register, a wire
and a register, and each side owns half the period.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

The only crossings are between ``pclk`` and ``clk``, in the APB block. Each
access crosses by a request and acknowledge handshake through two-flop
synchronizers (``rsm_sync``). Address and data are held steady by the
handshake and sampled only after the synchronized request or acknowledge, so
they need no synchronizers. Each crossing is bounded by a maximum
delay of at most 1.0 ns (the specification's limit) and has no hold check.
The reset inputs are bounded to one period of their clock.

Test
----

Scan flip-flops replace all flip-flops except the synchronizers. Chains are
per clock domain.

=========  ========  ===============================================
level      chains    domain
=========  ========  ===============================================
slice      4         ``clk``
top        32        the eight slices, four each
top        4         the top's ``clk`` domain
top        1         ``pclk``
=========  ========  ===============================================

With about 10,000 scan flip-flops in a slice, a slice chain is about 2,500
flip-flops long. Chains are stitched after placement, in placement order. In
RTL ``scan_out`` is tied low.

- Clock gates (``rsm_clock_gate``) take ``scan_en`` as their test enable,
  and all clocks run in shift.
- ``test_mode`` bypasses the reset synchronizers. ``rst_n`` and ``presetn``
  then act straight from the pins, and they must be held high during shift.
- Shift runs ``clk`` and ``pclk`` at 10 ns with ``scan_en`` and
  ``test_mode`` at 1.

Verification
------------

This specification and the reference model come before the RTL. The
reference model (``model/rsm_model_pkg.sv``) is a transaction-level model of
one slice, and the top bench uses eight of them. The benches are written from
this specification and the interface by engineers other than the RTL's
authors.

Benches
~~~~~~~

Both benches are self-checking, run in the simulator with no DPI and no
file output, and print ``BENCH PASS`` at the end of a passing run. A run is
chosen with ``+test=NAME``.

=====================  ===============================================  ==========
run (planned)          case                                             review
=====================  ===============================================  ==========
slice, sustained       in-order stream, ``FIGURE slice_gbps``           R10, R15
slice, virus           minimum-size out-of-order segments while the     R10, R15
                       slice drains, at most 20,000 cycles
slice, reorder         out-of-order segments, islands, back-to-back     R1, R12,
                       segments of one connection                       R17
slice, drops           closed connection, third island, cell shortage,  R2, R6,
                       trims and their reports                          R13, R14
slice, long messages   pieces, every prefix offset in a cell, 1,024-    R2, R3,
                       byte unaligned segments, protocol error          R4, R5
slice, latency         completing segments, ``FIGURE                    none
                       complete_latency_cycles``
slice, configuration   open and close in traffic, close right after a   R7, R16
                       completing segment
slice, reset           core reset in mid-traffic, an access in the      none
                       first cycle after it
top, sustained         all slices, ``FIGURE egress_gbps``               none
top, virus             as the slice's, into all slices                  R9
top, steering          connections of all slices, egress arbitration,   R16
                       head-of-line blocking
top, APB               registers, commands, pslverr cases, counters     R8
top, resets            each reset alone in mid-traffic, an access in    R8
                       the first cycle after each
top, cell shortage     every slice out of cells with out-of-order       R6, R14
                       data, drops by cause against the counters
=====================  ===============================================  ==========

The final run names are those in the benches. Each bench has at most twelve
runs, and all of a bench's runs take under 40 seconds together. The virus run
(``+test=virus``) gives the activity for power and IR at both levels.

Models
~~~~~~

Two Murphi models run under ``make model``, outside CI. Their sizes, what
they leave out and what they found are in the models' notes.

- The message-level model covers segments, islands, framing, pieces and cell
  ownership. A message that a state does not expect is an error. It checks
  ownership, data, order and deadlock.
- The cycle-level model covers the state pipeline cycle by cycle, with its
  tables, its stalls and the three bypass sources and nothing more. It checks
  that each segment works on its connection's newest words.

Other checks
~~~~~~~~~~~~

- A scan shift simulation through each chain at both levels.
- A short four-state simulation in which no control output is unknown after
  reset.
- Flat timing across the hierarchy, which also measures the skew of the flat
  design.
- A floorplan check in CI that holds the placed design and the flow settings
  to the utilization, keep-outs, pin sides, macro orientation, chains and
  routing layers given here.
- Equivalence of the last netlist of the CI flow with the RTL.

Size
----

A slice's size depends most on ``MSG_QUEUE_DEPTH``. Each entry is about 420
to 440 flip-flops, about 155 um2 of scan flip-flops, or about 290 um2 of core
at 53% utilization. Between 8 and 32 entries the slice core therefore moves
by about 7,000 um2, close to a fifth of it.

The depth has no effect on throughput. The reader keeps at most two entries
busy at once, the one it streams and the next one's head-beat prefetch, so
eight entries already keep it fed. More entries let more completed pieces
wait while ``msg_ready`` is low before the slice lowers ``seg_ready``.

The plan had 16 entries. We use 8, the depth that comes nearest the
planned size: synthesis gives 67,766 cells and 17,586 registers, against
72,500 and 18,860 at 16. At 8 the slice testbench's review run first hung.
The cause was the testbench (it held ``msg_ready`` low while a task that
needed ``seg_ready`` was blocked), not the slice, and the testbench has been
changed. Every slice testbench run passes at 8, with the same throughput.

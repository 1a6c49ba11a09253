Top level
=========

The top (``rsm_top``) joins the eight slices to the outside. Segments enter at
the west edge and travel east along the spine to the slice that owns their
connection. Pieces leave the slices at their south edges, are merged in round
robin order along the same spine and leave at the east edge. The middle of the
spine holds the APB registers, the clock-domain crossing, the egress arbiter
and the counters. Every slice port is registered on both sides, so every
stream between the top and a slice uses ready with a latency of two cycles.

Units
-----

=========================  ==========================================================
module                     contents
=========================  ==========================================================
``rsm_spine_ingress``      west-edge input registers and four ingress stages
``rsm_spine_ingress_stage``  skid buffer and the taps of two slices
``rsm_spine_egress``       receiving buffers, arbiter and the four merge stages
``rsm_egress_buffer``      three-beat receiving buffer of one slice
``rsm_egress_arbiter``     round robin over pieces, grants issued ahead
``rsm_spine_egress_stage``   order FIFO and skid buffer of one merge stage
``rsm_slice_control``      command register, configuration sender, event capture
``rsm_counters``           seven 32-bit counters of one slice
``rsm_ack_merge``          report FIFOs and the round robin onto ``ing_ack_*``
``rsm_core_regs``          core side of the crossing, STATUS, CMD_OP, counter reads
``rsm_apb_slave``          APB slave, APB-side registers, request to the core side
``rsm_pipe``               relay registers on long spine wires
=========================  ==========================================================

Reset synchronizers ``u_core_reset_sync`` (``clk``) and ``u_apb_reset_sync``
(``pclk``) drive every register of their domain. The slices take ``rst_n``
from the pin, since each has its own synchronizer.

Spine pipeline
--------------

The slices stand at a pitch of about 89 um (81 um of slice and an 8 um
channel), so two slices span about 180 um. We give every pair of slices one
stage in each direction. That puts a register every 180 um of spine, which is
inside the 150 to 250 um we planned for a 1 ns cycle at the slow corner, and
it keeps each tap within one slice width of its stage. Placed timing will tell
whether the spacing holds. No path between stages carries more than a mux in
front of the receiving register.

===========  ==============================  ==================  ===================
stage        position (from the west edge)   ingress taps        egress sources
===========  ==============================  ==================  ===================
0            ingress at the edge, egress     slices 0 and 1      slices 0 and 1
             at about 180 um
1            ingress about 180 um,           slices 2 and 3      stage 0, slices 2, 3
             egress about 360 um
2            ingress about 360 um,           slices 4 and 5      stage 1, slices 4, 5
             egress about 540 um
3            ingress about 540 um,           slices 6 and 7      stage 2, slices 6, 7
             egress at the east edge
===========  ==============================  ==================  ===================

Ingress
-------

Stage 0 captures the ``ing_*`` pins directly into its skid buffer, so every
ingress input meets a register first. The destination slice comes from
``ing_conn[2:0]`` on the sop beat and is held for the rest of the segment, so
a segment goes whole to one slice. The beat carries it along the spine.

Each stage is a two-entry skid buffer. Its ready to the stage before it is a
register (set when the skid entry is free), so ``ing_ready`` is a register and
no ready runs combinationally along the spine. The head entry drives the
``seg_*`` data of both slices of the stage and the input of the next stage.
A head beat for one of the stage's own slices goes to its tap. Any other head
beat moves on when the next stage is ready.

A tap never sends without permission. The stage captures each slice's
``seg_ready`` in a register and raises ``seg_valid`` for a slice only when the
beat that will be at the head in the next cycle belongs to that slice and the
captured ready is high. A beat is therefore sent in cycle ``t`` only if
``seg_ready`` was high at the slice pin in cycle ``t-2``. The head leaves the
buffer in the cycle its valid is high, because the slice takes every beat it
permitted. While a slice holds its ready low, its beat waits at the head of
its stage and blocks the beats behind it, for every slice. We accept this
head-of-line blocking.

``ing_ready`` stays low in reset and until every slice has shown
``seg_ready`` high once after reset, which it does when its initialization
sweep is done. That flag ripples west through one register per stage.

Egress
------

Receiving buffers
~~~~~~~~~~~~~~~~~

Each slice's message port writes straight into a three-entry buffer placed at
its pins. The top raises ``msg_ready`` only when the buffer can hold every beat
that might still arrive: the beats in it, one beat for each of the last three
cycles of ``msg_ready``, and the new one. A pop that the merge stage has
already committed for the next cycle is subtracted. With that one-cycle
lookahead three entries hold a slice streaming at one beat a cycle. Without
it the loop from ``msg_ready`` to the pop is four cycles and would need four.

Arbiter and grants
~~~~~~~~~~~~~~~~~~

Each buffer reports every sop beat it receives. The arbiter keeps a count of
pieces waiting in each slice and grants whole pieces in round robin order,
starting from slice 0 after reset. A piece can be granted in the cycle its
arrival is reported. Grants are issued ahead of the merge chain and broadcast
to every stage. At most eight grants are outstanding, counted until the piece
has passed the last stage, so the order FIFOs of the stages never fill.

Merge stages
~~~~~~~~~~~~

Each merge stage keeps its own order FIFO of the grants that pass through it.
A grant for one of its two slices becomes "local slice 0 or 1". A grant for a
slice further west becomes "upstream". Grants for slices further east are
dropped. The stage takes beats only from the source at the head of that FIFO,
and moves to the next entry in the cycle after the source's eop beat. Every
stage thus passes pieces in grant order, and pieces never interleave.

The stage output is a two-entry skid buffer, like the ingress stages. The
ready to the stage upstream is a register, set when the next head of the
order FIFO is upstream and the skid entry is free. Stage 3 is the egress
port. Its head entry drives every ``egr_*`` output, and ``egr_ready`` moves it
on, so the outputs hold while ``egr_valid`` is high and ``egr_ready`` is low.
``egr_conn`` is the slice's ``msg_conn`` with the slice number added as
``egr_conn[2:0]``.

Switch without a lost cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the order FIFO changes source, the next source is already known in the
cycle of the eop beat, and its buffer holds the next sop beat because the
grant was made only for a piece that had arrived. The example shows stage 1
with slice 2's three-beat piece A followed by slice 3's two-beat piece B,
with ``egr_ready`` high.

=====  ===================  ===============  ==============  ===============
cycle  order head, stage 1  beat into stage  stage 1 head    ``egr_*``
=====  ===================  ===============  ==============  ===============
c      slice 2              A0 (sop)
c+1    slice 2              A1               A0
c+2    slice 2              A2 (eop)         A1
c+3    slice 3              B0 (sop)         A2              A0
c+4    slice 3              B1 (eop)         B0              A1
c+5                                          B1              A2
c+6                                                          B0
c+7                                                          B1
=====  ===================  ===============  ==============  ===============

A switch between stages works the same way. The later piece waits in the skid
buffer of the stage before the one where the two paths meet, and moves in the
cycle after the earlier piece's eop beat has passed.

Configuration and events
------------------------

The core-side registers capture a command and broadcast it with a load pulse
for its slice. Each slice has its own command register next to its pins. It
raises ``cfg_valid`` for one cycle when it holds a command and the captured
``cfg_ready`` is high, which obeys the same ready latency as the segment
port. That cycle clears the command and the slice's busy bit.

The events of each slice are captured at its pins. From there they go through
one relay register to the slice's counters in the middle of the spine, and
through one relay for every two slices of distance to the report FIFOs at the
west edge.

Counters
--------

Every slice has seven 32-bit counters, cleared only by the core reset, that
wrap. Each counts the slice's event pulses, and the trimmed-bytes counter adds
``evt_trim_bytes`` of every accepted segment. A read returns the value in the
cycle in which the core side executes the request.

Acknowledge reports
-------------------

A slice reports a segment when it drops it or accepts it with bytes trimmed.
The report goes into the slice's two-entry FIFO at the west edge. A round robin
over the FIFOs, starting from slice 0, sends one report a cycle as a one-cycle
pulse on ``ing_ack_valid``, with ``ing_ack_conn`` = {``evt_conn``, slice} and
``ing_ack_seq`` = ``evt_seq``. A report is discarded when its FIFO holds two
reports and none of them leaves in that cycle, and ACK_LOST counts it. Reports
of one slice leave in order.

APB and the clock crossing
--------------------------

The APB slave runs on ``pclk``. ID, CMD_CONN, CMD_SEQ and CMD_QUEUE live on
the APB side and answer with ``apb_pready`` high in the first cycle of the
access phase, in every state of the handshake and right after an APB reset.
Unmapped addresses are decided on the core side.

Every other access is a four-phase handshake. The APB side captures the word
address, the direction, the op bits of ``apb_pwdata`` and a copy of CMD_CONN,
CMD_SEQ and CMD_QUEUE, then raises ``req``. The core side synchronizes ``req``
with ``rsm_sync``, captures the request, executes it in one cycle, and raises
``ack`` with the read data and error bit. The APB side synchronizes ``ack``,
captures the response, completes the transfer and drops ``req``. The core
side drops ``ack`` when it sees ``req`` low, and the APB side takes no new
request before it sees ``ack`` low. The captured request and response are held
while their level is up and are taken only under the synchronized level, so
both are qualified crossings.

A core-side access takes about five ``pclk`` cycles from the setup phase to
completion, varying by one cycle with the phase of the two clocks.

Reset of one side
~~~~~~~~~~~~~~~~~

A third level, ``alive``, goes from the core side to the APB side. It is low
in core reset and rises only after the core side's post-reset wait.

- After its own reset, each side counts three cycles, so that its synchronizer
  shows the other side's level and not its own reset value, and then waits
  until that level is low. The APB side waits for ``ack`` low before it raises
  a request. The core side waits for ``req`` low before it takes one, and
  only then raises ``alive``.
- Core reset alone clears the slices, the spine, the counters, the core-side
  registers and the command registers. The APB side sees ``alive`` low and
  ends an access in flight with ``apb_pslverr`` and ``apb_prdata`` 0. Since
  the core side keeps ``alive`` low until it has seen ``req`` low, even a
  short core reset is seen. The request is never executed again.
- An access to a core-side register that starts while ``alive`` is low at the
  APB side ends at once with ``apb_pslverr``. This holds until about three
  ``pclk`` cycles after ``rst_n`` rises.
- APB reset alone clears the APB side, including CMD_CONN, CMD_SEQ and
  CMD_QUEUE, and nothing of the core side. A request in flight is finished or
  dropped by the core side, which never raises ``ack`` for a request that fell
  before it was answered. A core-side access after ``presetn`` rises waits,
  with ``apb_pready`` low, until the post-reset wait is over, about six
  ``pclk`` cycles.

Register map
------------

All accesses are word accesses and ``apb_paddr[1:0]`` is ignored. Errors end
with ``apb_pslverr`` high, and reads that fail return 0.

====================  ==========  ==============  ===========  =====================================================
offset                name        access          reset        bits
====================  ==========  ==============  ===========  =====================================================
0x000                 ID          RO, APB side    0x52534D01   identification
0x004                 STATUS      RO, core side   0            [7:0] command busy by slice, [15:8] slice initialized
0x008                 CMD_CONN    RW, APB side    0            [10:0] connection, [2:0] selects the slice
0x00C                 CMD_SEQ     RW, APB side    0            [31:0] in-order point for an open
0x010                 CMD_QUEUE   RW, APB side    0            [5:0] core queue for an open
0x014                 CMD_OP      WO, core side   none         [1:0] 1 open, 2 close
0x100 + 0x20s + 4k    CNT         RO, core side   0            counter k of slice s, k = 0 to 6
0x200                 ACK_LOST    RO, core side   0            reports discarded for a full FIFO
====================  ==========  ==============  ===========  =====================================================

Counter k is 0 accepted segments, 1 dropped for a closed connection, 2
dropped for a third island, 3 dropped for want of cells, 4 trimmed bytes, 5
pieces delivered and 6 protocol errors. Address k = 7 is unmapped.

A write to CMD_OP carries CMD_CONN, CMD_SEQ and CMD_QUEUE to the core side and
captures the command for slice CMD_CONN[2:0]. It ends with ``apb_pslverr``,
and nothing is captured, when that slice is busy, when the op is not 1 or 2,
or for an open with CMD_QUEUE = 63. The busy bit is set by the capture and
cleared when the slice takes the command on its configuration port. A write
to a read-only register and a read of CMD_OP end with ``apb_pslverr``.

Latency
-------

The figures are for an idle spine and no stalls, counted from the cycle of
the transfer at one port to the cycle of the transfer at the other. A piece
that finds the spine idle waits two cycles for its grant, because the arbiter
learns of its sop beat one cycle after the buffer does and the grant is
registered.

==============================================  ===================================
path                                            cycles
==============================================  ===================================
``ing_*`` beat to ``seg_*`` of slice s          1 + s/2 (integer division)
``msg_*`` sop beat of slice s to ``egr_*``      7 - s/2, or 5 - s/2 once granted
``msg_*`` beat of a granted piece to ``egr_*``  5 - s/2
slice event to ``ing_ack_valid``                3 + s/2
slice event to counter value                    3
``seg_ready`` at the slice to a sent beat       2 (the permission rule)
==============================================  ===================================

Known limits
------------

- Two pieces in a row from one slice, with no other slice waiting, are
  separated by two idle cycles at ``egr_*``. The grant for the second piece
  can only be made once its sop beat has reached the buffer. With eight-beat
  pieces from one slice the egress runs at 0.80 beats a cycle. With pieces
  from several slices the arbiter has a grant ready and no cycle is lost.
- ``msg_beats`` is not read. Switching on the eop beat at each merge stage
  gives the same schedule without it.
- Scan chains are stitched after the floorplan. In RTL ``scan_out`` is 0 and
  ``scan_in`` is not read.

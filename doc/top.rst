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

============================  ==========================================================
module                        contents
============================  ==========================================================
``rsm_spine_ingress``         west-edge input registers and four ingress stages
``rsm_spine_ingress_stage``   skid buffer and the taps of two slices
``rsm_spine_egress``          receiving buffers, arbiter and the four merge stages
``rsm_egress_buffer``         three-beat receiving buffer of one slice
``rsm_egress_arbiter``        round robin over pieces, each grant made just in time
``rsm_spine_egress_stage``    order FIFO and skid buffer of one merge stage
``rsm_slice_control``         command register, configuration sender, event capture
``rsm_counters``              seven 32-bit counters of one slice
``rsm_ack_merge``             report FIFOs and the round robin onto ``ing_ack_*``
``rsm_core_regs``             core side of the crossing, STATUS, CMD_OP, counter reads
``rsm_apb_slave``             APB slave, APB-side registers, request to the core side
``rsm_pipe``                  relay registers on long spine wires
============================  ==========================================================

Reset synchronizers ``u_core_reset_sync`` (``clk``) and ``u_apb_reset_sync``
(``pclk``) drive every register of their domain. The slices take ``rst_n``
from the pin, since each has its own synchronizer.

Every wide register that loads only now and then has its own clock gate
(``rsm_clock_gate``, with ``scan_en`` as the test enable) in place of a hold
mux. These are the receiving buffer entries, the heads and skid entries of
both spines, the report FIFO entries, the command and crossing registers and
each counter. Registers that carry data beside a valid bit (the report
relays, the command fields of each slice) have no reset.

The pin stages enable their gates differently, because ``ing_valid`` and
``egr_ready`` arrive too late in the cycle for a gate enable. Ingress stage 0
opens its gates on ``ing_ready`` alone, so an empty entry may take a beat
that is not valid. Egress stage 3 opens its gates on registered state alone,
and its head holds through a multiplexer while ``egr_ready`` is low.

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
An empty buffer with no pop committed counts four beats after three cycles
of ``msg_ready``, so while a slice is idle its ``msg_ready`` is low in one
cycle of every four.
Two entries are not enough without a path from the slice port straight into
the merge stage, because a stall at ``egr_ready`` is not known two cycles
ahead. Such a path would break the rule that every slice port is captured
in a register.

``msg_len[31:24]`` is always 0, so the buffers and the merge stages carry
24 bits of it and ``egr_msg_len[31:24]`` is tied to 0.

Arbiter and grants
~~~~~~~~~~~~~~~~~~

Each buffer reports every sop beat it receives, with the piece's
``msg_beats``, in the cycle after the beat is written. From that cycle the
piece is at the top. The arbiter keeps, for each slice, the beat counts of
the pieces at the top that have no grant yet, and two counts of the work
already granted: the pieces, and the beats, that have not yet entered the
last merge stage (stage 3).

The arbiter makes at most one grant a cycle. It grants in a cycle when

- at least one slice has a piece at the top without a grant,
- fewer than eight granted pieces have not yet entered stage 3, and
- at most ``BEATS_AHEAD`` = 8 granted beats have not yet entered stage 3.

It then grants the first slice with such a piece in the order ``p+1``,
``p+2``, ... , ``p`` (modulo 8), where ``p`` is the slice of the previous
grant, and 7 after reset, so that slice 0 comes first. Pieces leave at
``egr_*`` in grant order.

The beat limit makes each decision as late as a gap-free switch allows. A
piece of slice 0 needs six cycles from the grant to enter stage 3, and the
beat count reaches the arbiter two cycles late, so eight beats of lead are
enough for every slice. A slice whose previous piece has drained thus has
time to show its next one before its turn is passed over. The arbiter uses
``msg_beats`` only for this timing. The beat count restarts at zero when
no granted piece is left, so a wrong ``msg_beats`` can cost cycles but can
never stop the egress.

Seen from the ports, the order of slices at ``egr_*`` is the grant order. A
bench can check the rule in two ways.

- After ``egr_ready`` has been low, with the ingress idle, long enough for
  every slice to present its next piece (a few hundred cycles is ample),
  every slice with a piece outstanding holds one at the top. After the rise
  of ``egr_ready`` the pieces granted during the stall leave first, in the
  order in which they reached the top. The pieces after them take one piece
  from each such slice, in cyclic order from the slice after the last one
  granted, before any slice is served again.
- With ``egr_ready`` high, a slice that still has pieces to send can be
  passed over only by a decision made while its previous piece was still
  leaving its buffer, because its next piece then has not reached the top.
  Its previous eop beat leaves ``egr_*`` at most ten cycles before the sop
  beat of the piece that passes it. This happens with pieces of one or two
  beats, and a slice can then be served twice while the slice that was
  passed over waits.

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

The events of each slice are captured at its pins. From there they go
straight to the slice's counters, and through one relay for every two slices
of distance to the report FIFOs at the west edge. The counters of a slice are
placed between its pins and the core-side registers in the middle of the
spine. They are themselves the register that splits that distance, on the
event path and on the read path, so the events need no relay of their own.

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
access phase, in every state of the handshake. An access whose setup phase
is the first ``pclk`` cycle after ``presetn`` rises takes one wait state,
with the right data, because the reset synchronizer still holds the APB
side in reset in that cycle. Unmapped addresses are decided on the core
side.

Every other access crosses by a two-phase handshake, in which each request
and each answer is one toggle of a level.

- In the setup phase of a core-side access, the APB side captures the word
  address, the direction, the op bits of ``apb_pwdata`` and a copy of
  CMD_CONN, CMD_SEQ and CMD_QUEUE into ``req_data`` and toggles ``req``. It
  does so only while ``ack`` (seen through ``rsm_sync``) equals ``req``, so
  that no request is pending, and ``alive`` is high.
- The core side sees ``req`` through ``rsm_sync``. When it differs from
  ``ack``, the core side captures ``req_data``, decodes the address in the
  next cycle, executes the request in the cycle after, and sets ``ack`` to the synchronized ``req`` together with the
  read data and error bit (``ack_data``).
- The APB side sees ``ack`` equal to ``req`` and, one cycle later, ends the
  transfer with the answer if ``alive`` is still high.

``req_data`` is held while a request is pending and ``ack_data`` until the
next answer, and each is taken only after the synchronized toggle, so both
crossings are qualified. ``req``, ``ack``, their data and the four
synchronizers of the crossing have no reset.

A core-side access has four wait states, back to back and at any phase of
the two clocks: ``req`` toggles at the end of the setup phase, the core side
answers within six ``clk`` cycles, ``ack`` takes two ``pclk`` edges to cross,
one cycle confirms ``alive``, and ``apb_pready`` is registered.

Reset of one side
~~~~~~~~~~~~~~~~~

Two more levels cross. ``alive`` goes from the core side to the APB side. It
falls on the first ``clk`` edge after ``rst_n`` falls. ``alive_seen`` returns
the APB side's synchronized ``alive`` to the core side.

- Each reset leaves its own synchronizer two edges after it is released, and
  the crossing's synchronizers are not reset, so each side sees the other
  side's levels settled through both flops from its first cycle.
- After a core reset, the core side waits until it sees ``alive_seen`` low,
  so the APB side has seen the reset however short it was. It then lets
  ``req`` settle for four cycles, answers a request that is still pending
  with an error and without executing it, and raises ``alive`` four cycles
  later, so the APB side sees that answer first. Core reset clears the
  slices, the spine, the counters, the core-side registers and the command
  registers.
- The APB side raises a request only while ``ack`` equals ``req``. An
  acknowledge from before a reset of either side can therefore never answer
  a new access.
- APB reset alone clears the APB side's state and CMD_CONN, CMD_SEQ and
  CMD_QUEUE, and nothing of the core side. A request in flight is executed
  and answered as usual, and a core-side access that starts after
  ``presetn`` rises waits, with ``apb_pready`` low, for that answer. With no
  request in flight, a core-side access whose setup phase is the first
  cycle after ``presetn`` rises has five wait states, the usual four and
  one more because the request is raised only in the access phase.

Core reset and an access in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access to a core-side register ends with ``apb_pslverr`` if the core
reset reaches the APB side before the APB side has taken the access's
acknowledge, and ends normally otherwise. In cycles, let ``P`` be the
``pclk`` edge at which ``apb_pready`` is set, so that the transfer completes
at the next edge. The acknowledge was sampled by the first synchronizer flop
at edge ``P-3`` and ``alive`` at edge ``P-2``. That sets the windows in the
Ericeira-RSM interface, section Requests that meet. The free window of three
``clk`` periods before edge ``P-2`` covers the ``clk`` edge on which
``alive`` falls, the crossing delay of up to one ``clk`` period, and the
capture window of the synchronizer. A command whose access ends normally
was captured before the reset, which clears it with the other command
registers unless the slice has already taken it.

An access that starts while the core side is in reset, or within the
synchronizer delay after, ends with ``apb_pslverr``. If the APB side already
sees ``alive`` low at the setup phase, the error comes at once, with no wait
state. Otherwise the request is raised, the core side never executes it, and
the error follows when ``alive`` low arrives. After a reset that lasted at
least three ``pclk`` periods, ``alive`` rises at most eleven ``clk`` cycles
after ``rst_n`` (two for the reset synchronizer and nine for the wait above),
and the APB side sees it within three ``pclk`` edges. After a shorter reset
the core side stays down until ``alive_seen`` has fallen, which adds at most
three ``pclk`` and two ``clk`` periods. These are the bounds on the start of
normal answers in the Ericeira-RSM interface, section Requests that meet.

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
slice event to counter value                    2
``seg_ready`` at the slice to a sent beat       2 (the permission rule)
core-side APB access                            4 wait states (``pclk``)
==============================================  ===================================

A segment that completes a message whose prefix is already parsed gives
its piece's sop beat at ``egr_*`` within 21 cycles of its last beat at
``ing_*``, for every slice. The slice's own 12 cycles hold only while
``msg_ready`` stays high, but the idle receiving buffer holds it low in one
cycle of four (see Receiving buffers). The slice's output registers load
the head beat only on a ready seen two cycles earlier, so the beat can wait
one cycle there.

======================================================  =============
step, for slice s                                       cycles
======================================================  =============
``ing_*`` last beat to ``seg_*`` of the slice           1 + s/2
``seg_*`` last beat to the ``msg_*`` sop beat           12
wait for ``msg_ready``, low in one cycle of four        0 or 1
``msg_*`` sop beat to ``egr_*``                         7 - s/2
total                                                   20 or 21
======================================================  =============

The stream run of the top testbench times twelve such completions in each
slice, with the spine idle and ``egr_ready`` high, fails on any above 21,
and prints ``FIGURE complete_latency_cycles``. With seed 1 every slice
reached 21 and none went above.

Registers
---------

The top holds about 17,150 flip-flops. Three quarters of them sit on the
message and segment paths, whose beats are 314 bits (egress, with the slice
number) and 312 bits (ingress) wide.

=============================  =========  ===========================================
unit                           flops      made of
=============================  =========  ===========================================
receiving buffers              7,592      8 slices, 3 entries of 311 bits, pointers
egress merge stages            2,629      4 stages, head and skid of 314 bits
ingress stages                 2,532      4 stages, head and skid of 312 bits
counters                       1,792      8 slices, 7 counters of 32 bits
event capture, command         864        8 slices, 57 event and 48 command bits
report FIFOs and output        723        8 slices, 2 entries of 40 bits
report relays                  492        41 bits, one relay per two slices
arbiter, crossing, registers   522
=============================  =========  ===========================================

Synthesis gives about 39,800 cells and 7,100 um2 for the top without the
slices, of which 124 are clock gates. The cell count moves by about 3% with
small changes of the RTL, as synthesis picks another effort level. A receiving buffer of two entries
would save 2,500 flip-flops and 9% of the area, but not cells, because it
needs the path from the slice port straight into the merge stage that is
ruled out above.

Known limits
------------

- Two pieces in a row from one slice, with no other slice waiting, are
  separated by idle cycles at ``egr_*``. The grant for the second piece
  can only be made once its sop beat has reached the buffer. With pieces
  from several slices the arbiter has a grant ready and no cycle is lost.
- Scan chains are stitched after the floorplan. In RTL ``scan_out`` is 0 and
  ``scan_in`` is not read.

Scan shift and four-state checks
================================

Two checks of our own sit beside the sign-off command. The four-state run
shows that no control output of the slice or the top is unknown once the
reset has acted. The scan shift run shows that every chain of a placed
netlist shifts a pattern from its ``scan_in`` to its ``scan_out`` in exactly
its own length. Both print a closing line (``FOUR STATE PASS`` or
``SCAN SHIFT PASS``) and exit non-zero on any failure, including a run that
could not start.

Four-state run
--------------

Each level's RTL runs in the simulator's four states, with the memory and
clock-gate models of ``tb/models``. Every register starts unknown. The reset
is asserted before the first clock edge, and all other inputs stay unknown
for the first cycles of the reset. Two edges after a reset falls, every
output is judged at each falling edge of its own clock:

==========================  ======================================================
outputs                     judged
==========================  ======================================================
valids, readies, sop, eop,  in every cycle
events, ``apb_pready``,
``apb_pslverr``,
``scan_out``
descriptor fields           with valid and sop (``msg_conn``, ``egr_msg_len``)
data and last bytes         with valid
``evt_conn``, event fields  with their event, ``evt_seq`` not on a cause-0 drop,
                            where the interface leaves it unspecified
``ing_ack_conn``, ``seq``   with ``ing_ack_valid``
``apb_prdata``              with ``apb_pready`` on a read
==========================  ======================================================

Inputs that the interface says are ignored are driven unknown: data and
fields while valid is low, fields other than on the sop beat, and byte lanes
past the end of a segment. A design that reads them where it should not
then shows an unknown output.

The slice bench (``tests/four_state/rsm_slice_x_tb.sv``) waits for the
initialization sweep, idles 100 cycles, opens two connections and sends six
segments. They contain two messages completed out of order, an empty
message, a sequence number wrap, a length of 2^24, a segment for a closed
connection and a pause of ``msg_ready``. A core reset then falls in the middle
of a segment, and one more message follows the sweep. The top bench
(``tests/four_state/rsm_top_x_tb.sv``) opens connections over APB, sends
messages into two slices, a segment to a closed connection and an unmapped
read, then applies a core reset alone during a segment and a STATUS read, and
an APB reset alone during a counter read. Each bench counts the segments,
pieces, reports and APB accesses it saw, and fails when too few ran.

.. code-block:: sh

   make four-state          # both levels
   make four-state-slice
   make four-state-top

Logs are in ``build/checks/four_state``.

Scan shift run
--------------

``scripts/scan_chains.py`` reads the netlist and the Liberty files and
follows each chain from ``scan_in[k]`` through buffers, inverters and scan
flip-flops to the port it reaches. Cell functions come from Liberty, so each
chain's polarity is derived, not assumed. ASAP7's scan flip-flop has only an
inverting output, so a chain of odd length inverts. The script fails when a
chain breaks, forks, loops, ends on another chain's port, or when a scan
flip-flop is on no chain. Otherwise it writes the chain lengths and
polarities into a package and a wrapper for the testbench. Instances of
modules given in the netlists are traced through, so the top can pass its
own netlist and the slice's.

The testbench (``tests/scan/scan_shift_tb.sv``) holds ``scan_en``,
``test_mode`` and the resets at 1 and runs every clock at 10 ns. Each chain
gets a walking one, an alternating run and a pseudo-random run seeded by its
index, for twice the longest chain plus 64 cycles. After exactly ``L`` shifts
of a chain of length ``L``, each output bit must equal the input bit ``L``
cycles earlier, inverted where the chain inverts. The netlist runs at gate
level with the kit's cell models from the PDK, without timing. The models
exist for RVT only, so the LVT and SLVT cells run on renamed copies made at
run time in ``build/checks``.

.. code-block:: sh

   make scan-shift                       # slice, build/rsm_slice/place/place.v
   make scan-shift SHIFT_LEVEL=rsm_top SHIFT_CHAINS=37 \
     SHIFT_NETLIST="TOP_NETLIST SLICE_NETLIST"

Results
-------

Runs on the placed slice (19,206 scan flip-flops) and on the RTL of both
levels:

=====================  ===========  ==========  ===========================
run                    result       run time    notes
=====================  ===========  ==========  ===========================
scan shift, slice      pass         6 to 15 s   about 25 s with tracing
four-state, slice      pass         under 1 s   861 cycles, see below
four-state, top        pass         under 1 s   2,204 cycles
=====================  ===========  ==========  ===========================

=====  =======  =========  ================================
chain  flops    inversion  first flip-flop
=====  =======  =========  ================================
0      4,801    inverting  ``u_ingress.u_seg_buffer``
1      4,802    none       ``u_ingress.u_seg_buffer``
2      4,801    inverting  ``u_storage.u_reader``
3      4,802    none       ``u_storage.u_free_map``
=====  =======  =========  ================================

The traced lengths equal those that the stitching step reports. Each check
was also run on a broken input and failed:

- a chain cut after ``u_ingress.u_front.hold[209]``: the trace stops there;
- the drivers of ``scan_out[0]`` and ``scan_out[1]`` swapped: the trace
  reports both chains on the wrong port, and the shift alone, with the good
  netlist's lengths, shows 2,494 and 2,493 wrong bits;
- one flip-flop's ``SE`` tied low: the trace passes and the shift fails,
  with chain 0 unknown from its first output bit;
- ``ack_valid`` of ``rsm_ack_merge`` without its reset: ``ing_ack_valid`` is
  unknown through the reset, and the top run fails.

The slice run first failed on the RTL of 17d8545. Message bytes that two
writes share in one half-cell came out unknown (for example bytes 19 to 26
of the first message, at the first cell boundary), and ``evt_trim_bytes``
was unknown on the segment that carries a length of 2^24, for which no
``evt_proto_error`` was raised. The cause was the byte rotation before the
tracker, whose index ran past the end of the beat for lanes below the
rotation (the run record on the byte rotation has the trace). Since
0020759 the rotation is a logarithmic shifter and the run passes, with the
protocol error raised.

Limits
------

- The APB slave of the top starts from random two-state values, not from
  unknown ones. Its request toggle has no reset by design, and in four
  states it stays unknown, so that no core-side access ever ends (every
  access timed out in a pure four-state run, while no output went unknown).
  ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are registers of that
  module, so the top run does not judge them in four states.
- The four-state runs are short and directed. They show that the outputs are
  known on these paths, not on every path.
- The shift run uses no timing. Hold on the shift paths is for the sign-off
  command. The capture cycle and the clock tree are not simulated, because
  the netlist is taken after placement.
- The top's chains are not yet run, since its flow is not finished. The
  tracing through a slice instance was tried on a test netlist of two slices.

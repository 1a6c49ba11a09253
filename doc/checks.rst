Own checks
==========

The sign-off command judges each level alone. A few targets of the design
lie outside what it measures, and our own checks cover them:

- timing of the flat design across the hierarchy, in both modes;
- skew of the core clock over every register and memory of the flat design;
- the share of SLVT cells at each level;
- utilization, slice channels, pin sides and routing layers of the final
  layouts;
- scan shift through every chain of the final netlists;
- the four-state runs of both levels' RTL;
- the worst IR drop of each supply net, and where it lies;
- a unit bench of the bank controller, for a mutant that the slice bench
  misses;
- a watch of the bank schedule in every cell store during the top bench's
  runs;
- proofs of the surviving mutants that read as equivalent.

Each check prints a closing line with ``PASS`` or ``FAIL`` and exits
non-zero on a failure. A check that cannot run (a missing input, a crash, a
report it cannot read) fails as well. Each was also run on a bad input and
failed, as its section says.

Sign-off run
------------

``make signoff`` rebuilds both levels from a clean checkout, with their
hot-spot ECOs, and judges the final layouts. It builds the slice to its
views and runs the slice's ECO, then the top to GDS and views and the
top's ECO on the slice's post-ECO views. It runs the sign-off command on
each level's ECO configuration (``signoff/rsm_slice_eco.toml`` and
``signoff/rsm_top_eco.toml``), first the slice's and then the top's. The
two whole runs go one after the other, never side by side, because each can
take up to 36 GB. Our own checks follow, on the post-ECO netlists, layouts
and runs, and the hand-off is collected last. Every step runs whatever
failed before it. Each prints one line with its verdict and the closing
lines of its log, and the summary goes to
``build/checks/signoff_summary.txt``. The target exits non-zero if any step
failed, stayed open or did not run.

==================  ====================================================
step                command
==================  ====================================================
views-slice         ``make views-slice``
eco-slice           ``make eco-views-slice``
route-top           ``make route-top``
gds-top             ``make gds-top``
views-top           ``make views-top``
eco-top             ``make eco-views-top``
signoff-slice       ``signoff run signoff/rsm_slice_eco.toml``, whole
signoff-top         ``signoff run signoff/rsm_top_eco.toml``, whole
flat-timing         ``make flat-timing``
clock-skew          ``make clock-skew``
vt-share            ``make vt-share``
layout-slice        ``make layout-slice``
layout-top          ``make layout-top``
scan-shift-slice    ``make scan-shift-slice``
scan-shift-top      ``make scan-shift-top``
four-state          ``make four-state``
ir-slice            ``make ir-slice``
ir-top              ``make ir-top``
handoff             ``make handoff``
==================  ====================================================

The sign-off runs take ``-j 4`` (slice) and ``-j 12`` (top), apply the
release bars and write to ``build/signoff_runs/rsm_slice_eco`` and
``build/signoff_runs/rsm_top_eco``. A sign-off step passes only on
``SIGNOFF PASS``. ``SIGNOFF OPEN`` exits 0 but is recorded as open, since
the design is signed off only when one such run passes at every level and
every own check passes. Logs and verdicts of the steps are in
``build/checks/signoff``.

The ECO configurations keep the names ``rsm_slice`` and ``rsm_top``, so
their main figures are held to the same rows of ``runs/signoff.csv`` as
the frozen design's. The ECO moves none of them by more than the 2% that
the record allows.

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
   make scan-shift-slice                 # final netlist of the slice, 4 chains
   make scan-shift-top                   # final netlists of the top and the slice, 37 chains

Flat timing
-----------

Sign-off times the top with the slice's Liberty views, which leave out the
paths inside the slices and their share of the clock tree. The flat run
links both levels' final netlists into one design and times it with the
top's SDC. It reads:

- the final netlists that the sign-off runs wrote (``layout/final.v`` under
  ``build/signoff_runs/rsm_top`` and ``build/signoff_runs/rsm_slice``);
- the SPEF of each corner from the same runs (``parasitics/SS.spef`` and so
  on), the top's for its own nets and the slice's once for each instance,
  by ``read_spef -path``;
- the cell Liberty of the corner in all three flavours, and the memory views;
- ``constraints/rsm_top.sdc`` in the mode (``SIGNOFF_MODE``), with
  propagated clocks.

``scripts/flat_timing.tcl`` runs in the layout tool, which has OpenSTA
built in, in one session for each mode (func, shift) and corner (slow,
typical, fast). Several corners in one session would give the fast corner
the slow clock latency. ``scripts/flat_summary.py`` then judges the sessions.
The run fails on a negative worst setup or hold slack in any mode at any
corner (recovery and removal count with them), on a loaded net that no SPEF
annotates, and on a session that did not finish. Hold inside a slice reads
4 to 6 ps worse flat than in the slice alone, which the slice's hold margin
allows for.

The paths judged are those with a start or an end inside a slice. A path
with both ends in the top (its ports and its own registers) has the same
clocks and wires as in the top's own sign-off run, except that the SDC's
port delays count from the mean clock arrival of the design that it is read
into. In the flat design that mean is over both levels, and at the fast
corner it lies about 45 ps after the top's own, so a top output with a
small hold slack fails flat while it passes at its budget. The worst of
these paths is printed as a note, and the top's sign-off judges it. The
paths are read worst first, up to 2,000 endpoints. When none of them has
an end in a slice, the last slack bounds the rest and must not be negative,
or the session fails.

The netlists, SPEFs and SDC are make variables (``FLAT_TOP_NETLIST``,
``FLAT_SLICE_NETLIST``, ``FLAT_TOP_SPEF_slow`` and so on, ``FLAT_SDC``), as
are ``FLAT_MODES`` and ``FLAT_CORNERS``. A session takes about a minute and
4 GB. Reports of the worst paths, the annotation and the clock latency are
in ``build/checks/flat``.

.. code-block:: sh

   make flat-timing
   make flat-timing FLAT_MODES=func FLAT_CORNERS=slow \
     FLAT_SDC=tests/cases/flat_setup_uncertainty.sdc      # bad input, fails

The bad input adds 400 ps of setup uncertainty to ``clk``. On the top after
its clock tree, with the slices of run S7, the worst setup slack of func at
the slow corner went from 0.8 to -369.2 ps, and the run failed.

Clock skew
----------

The func sessions of the flat run also measure the spread of the core
clock. Skew is the latest minus the earliest late arrival of the rising edge
of ``clk``, without derates, over every register clock pin and memory clock
pin of the flat design (all 88 memories are among them). This is how
sign-off reports clock skew at each level. On the routed slice S11 its
figure was 41.2 ps, and this measure gives 43.9 ps on the slice alone,
the memories included. The check fails above 100 ps at any corner, or when
a func session did not run, and it names the earliest and the latest pin.

The spread with the SDC's derates, the latest late arrival against the
earliest early one, is printed beside it and not judged. It adds the 5%
early and late derates over the whole insertion delay of about 600 ps, and
the gap between the minimum and maximum pin capacitance of the library,
about 85 ps together. The setup and hold checks already carry both.

.. code-block:: sh

   make clock-skew                       # after make flat-timing
   make flat-timing FLAT_MODES=func FLAT_CORNERS=slow \
     FLAT_SDC=tests/cases/flat_slow_slice_tree.sdc        # bad input
   make clock-skew FLAT_MODES=func FLAT_CORNERS=slow      # fails

The bad input assigns 150 ps to the root buffer of ``u_slice_3``'s tree.
With the slice of S11 and the top of T4 the skew at the slow corner went
from 60.2 to 186.6 ps, with the latest pin in ``u_slice_3``, and the check
failed.

SLVT share
----------

``scripts/vt_share.py`` counts the standard cells of a level's own module
in its final netlist by flavour, from the cell names (``_R``, ``_L``,
``_SL``). Taps, fill and decap are set aside, and memories and slice
instances are no standard cells. It fails when SLVT is over 28% of the
rest, and when the module or its cells cannot be found. At the top only the
top's own cells count.

.. code-block:: sh

   make vt-share                         # build/rsm_slice/final/final.v, build/rsm_top/final/final.v
   python3 scripts/vt_share.py --netlist tests/cases/vt_share_slvt_heavy.v \
     --module rsm_slice                  # bad input, 50%, fails

The bad input holds two SLVT cells in four, and four taps. With the taps
counted it would read 25% and pass.

Final layouts
-------------

The floorplan checks of both levels run again on the final DEFs. For the
slice, ``scripts/check_floorplan.tcl`` reads ``build/rsm_slice/final/final.def``
(``CHECK_DEF``) and checks utilization (cells, taps and macros over the
core, 53% within 5 points, from ``UTILIZATION_TARGET`` and
``UTILIZATION_TOLERANCE``), the memories' orientation and keep-outs, every
port on the south edge, signal wires up to M5 and the scan chains. For the
top, ``scripts/check_top_floorplan.tcl`` checks the row of slices, channels
of at most 10 um, the pin sides (ingress west, egress east, APB north,
clocks, resets and test south), signal wires up to M7 and the chains, on
``build/rsm_top/final/final.def``. The slice's layer check walks every path
and shape of each routed signal wire, vias included, and the top's reads
the layer of every routed piece in the DEF.

.. code-block:: sh

   make layout-slice
   make layout-top
   python3 tests/cases/damage_def.py build/rsm_slice/final/final.def \
     build/checks/bad/final.def --pin clk
   make layout-slice LAYOUT_SLICE_DEF=build/checks/bad/final.def   # fails
   python3 tests/cases/damage_def.py build/rsm_top/final/final.def \
     build/checks/bad/top.def --instance u_slice_1 --east 5
   make layout-top LAYOUT_TOP_DEF=build/checks/bad/top.def         # fails

``tests/cases/damage_def.py`` writes a copy of a DEF with one port moved to
the middle of the die (``--pin``) or one instance moved east
(``--instance u_slice_1 --east 5``). With ``clk`` moved, the slice check
failed with ``1 port shapes off the south edge``. With ``u_slice_1`` moved
in the top's final layout, the channel west of it read 13.42 um against
8.42 um for the others, and the top check failed on that channel and on
the cells now under the slice's halo.

IR drop per rail
----------------

The sign-off command's ir check gives one drop for each level. A hot-spot
repair needs to know which rail drops most and where, before the change and
after it. ``scripts/ir_rails.py`` reads the voltage of every pin that the ir
check wrote (``ir/NET.voltage.csv`` under the run's ``--out`` folder) and
prints, for each supply net, the worst drop, its share of the 0.7 V supply
at the typical corner, the pin and layer where it lies with its position,
and how many pins are over the limit. The limit is ``ir_drop_pct`` of the
level's limits file: 0.8% for the slice and 1.6% for the top. A net over
its limit fails, and so does a run folder without voltages, a file without
the expected columns or a row that cannot be read.

.. code-block:: sh

   make ir-slice                          # build/signoff_runs/rsm_slice
   make ir-top IR_TOP_RUN=RUN_FOLDER      # any run folder, before or after a repair
   python3 scripts/ir_rails.py --run tests/cases/ir_high_drop \
     --limits signoff/rsm_slice.limits.toml   # bad input, fails

The bad input holds a VDD pin at 0.693 V, a drop of 1.0%, and the check
failed on VDD against the slice's 0.8% while VSS passed at 0.3%. Against
the top's 1.6% the same input passes.

For the hot-spot ECO the check also takes the ECO's goal in percent
(``--goal``) and each net's worst drop before the ECO in mV (``--before
NET=MV``). A net fails over its goal, and unless its drop after the ECO is
below the figure before. A figure for a net without voltages, or a net
without a figure, fails too. ``make ir-slice`` and ``make ir-top`` pass the
goals of the ECO configurations (0.45% and 0.9%) and the drops of the
frozen layouts S16 and T14 (slice VDD 4.417 and VSS 4.169 mV, top 7.695
and 5.875 mV, from ``make ir-before-slice`` and ``make ir-before-top``).
Run on the frozen slice's own release run, the check failed
on both rails against the goal of 0.45% and on VSS, whose drop equalled the
figure given.

``scripts/ir_map.py`` shows where a rail drops. It bins the same voltages
over the die (the outline comes from the run's ``layout/final.def``), draws
each bin's worst pin on a colour scale that has the level's limit marked,
and prints the five worst places. A place is the worst pin left and every
pin within 10 um of it, with the box of the pins that reach 90% of its
drop. ``make ir-maps`` writes ``runs/pictures/ir_LEVEL_eco_NET.png`` for
both rails of the slice's ECO run, or of the top's with
``IR_MAP_LEVEL=rsm_top``. The maps before the ECO, ``ir_LEVEL_NET.png``,
came from the frozen design's runs with ``IR_MAP_NAME`` set to the level.
The map is not a check, so a drop over the limit does not fail it, but a
missing file, a missing column or a row that cannot be read does. The bad
input ``tests/cases/ir_map_bad`` has a VDD row with five fields and a VSS
file without the Voltage column, and it has no GND file. Each of the three
nets failed with exit code 1 and named the fault.

.. code-block:: sh

   make ir-maps                           # build/signoff_runs/rsm_slice
   python3 scripts/ir_map.py --run tests/cases/ir_map_bad --net VDD \
     --limits signoff/rsm_slice.limits.toml   # bad input, fails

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

The new checks first ran on the flow's own files of an earlier top and a
depth-8 slice without its SLVT step. Flat timing then failed in shift mode
by 396.7 ps on paths from ``rst_n`` into ``u_slice_0`` (the top's SDC bounded
``rst_n`` to 1,000 ps in both modes, the slice's to the period; both now
take the mode's period), the slice's SLVT share was 33.0%, and the power
workload failed on a slice whose memory ``u_slot_aux`` was clocked behind a
clock gate. Each was fixed, and the run record of the first whole sign-off
has the causes.

On the final layouts S14 and T10, with the netlists and SPEFs that their
release sign-off runs wrote (``make signoff``, run record of the release
sign-off):

=======================  ===========================================================
run                      result
=======================  ===========================================================
flat timing, 6 sessions  pass: setup +23.6 ps worst (slow), hold +12.2 ps worst
                         (fast, into ``u_slice_0``); within the top alone, not
                         judged, hold -4.2 ps at ``scan_out[34]`` (fast); 35 to
                         45 s and 3.7 GB a session
clock skew               pass: 83.8, 67.8 and 87.0 ps (slow, typical, fast);
                         171.1, 135.1 and 141.6 ps with derates, not judged
SLVT share               pass: slice 22.5% of 91,272 cells, top 0% of 59,921
final layout, slice      pass: utilization 52.9%, no signal wire above M5
final layout, top        pass: 90 items, channels of 8.42 um, no signal wire above M7
scan shift, slice        pass: 4 chains of 4,412 or 4,413 flops, 17,649 in all
scan shift, top          pass: 37 chains through both levels' netlists, 6 s
IR per rail, slice       pass: VDD 0.548%, VSS 0.596% against 0.8%
IR per rail, top         pass: VDD 0.987%, VSS 0.917% against 1.6%
=======================  ===========================================================

On S11 and T4 the same checks gave setup +12.1 ps, hold +7.3 ps, skew of
60.2, 77.9 and 95.5 ps, and IR drops of 0.773% and 0.792% (slice) and
0.994% and 0.966% (top).

Until the flat run judged only the paths with an end in a slice and
measured skew without derates, the same inputs failed both checks, hold
by 29.1 ps at ``scan_out[33]`` and skew at 147.7 to 153.2 ps. The record on
clock skew across the hierarchy in runs/ has the analysis.

Mutants that survive the benches
--------------------------------

Sign-off's mutants check passes at both levels, but these mutants of its
draw survive. Sign-off does not try survivors for differences that no
output uses at this size, so each was read against the RTL and then given
a better test or a proof where one could be made.

Sign-off's draw numbers its mutants on the RTL it is given, so every change
of the RTL renumbers them. On the current RTL (reserve grant, command fence
and reader contiguity) the slice's bench catches 29 of 30 mutants of the
whole draw and 19 of 20 of the control draw, where sign-off proved one more
equivalent, and the top's bench catches 27 of 30 and 19 of 20. Most
survivors are the changes of the earlier draw under new numbers:

=======  =========  =========================================================
level    current    earlier numbers
=======  =========  =========================================================
slice    26         25
slice    108        107, and 105 of the frozen RTL (before the fix of Design
                    review, R14)
top      10         11
top      16         none, a new change
top      23         23
top      93         94, now at line 297
=======  =========  =========================================================

The make targets and patches keep the numbers under which they were
written. Top mutants 17 and 109 of the earlier draw are not in the current
one, and their watch target and proof still run.

The top mutants that read as equivalent are put to the equivalence
checker by ``make mutant-proofs``. For each, a patch in ``tests/cases/mutants``
makes the mutant in a copy of the RTL. Both copies are written as references
at the smallest level that holds the masking logic, with unrelated modules
as the same black boxes on both sides, and each is lowered to gate cells
with x taken as 0. The checker then runs both ways, the RTL against the
mutant and the mutant against the RTL, with 3 threads and a budget of 600 s
each (``MUTANT_THREADS``, ``MUTANT_BUDGET_S``), and a proof passes only when
both end with exit 0. ``MUTANT_PATCH`` runs one proof on another patch. The
jobs of mutants 93 and 109 let an x of the reference take any value, as the
netlist check does, because the RTL reads past the ends of some arrays
(the reader's six-entry beat buffer among them). On the RTL as frozen, with
the earlier numbers:

========  ============================  ======================================  ==========================
mutant    level                         job                                     verdict, both ways
========  ============================  ======================================  ==========================
23        ``rsm_apb_slave``             registers paired one to one (strict)    equivalent, exit 0, under
                                                                                1 s
94        ``rsm_slice``, ``rst_n``      free registers after a reset of 5       no answer, exit 2 at the
          held low 5 edges each time    cycles, x of the reference free,        600 s budget
          it falls, ``scan_en`` and     clock gates as enables
          ``test_mode`` 0
109       reader, ``msg_piece`` shown   free registers after a reset of 1       equivalent, exit 0, 2 s
          only with ``msg_valid`` and   cycle, x of the reference free, clock   each
          ``msg_sop``                   gates as enables
========  ============================  ======================================  ==========================

The interface defines ``msg_piece`` as valid with ``msg_sop``, and fields of
that kind are looked at only on the sop beat, a beat being a cycle with
``msg_valid`` high. The view of mutant 109 shows exactly that. Without the
view the same job finds ``msg_piece[1]`` different (exit 1 both ways), so
the view decides the verdict. With an x of the reference taken as a value
that must hold for every choice, the RTL against the mutant ended with
exit 2 at the 600 s budget, and 256 of the 258 points left open were the
bits of ``msg_data``. The reader's read of its buffer past the sixth entry,
and the unused arm of its output select, are x in the reference and 0 in
the lowered copy, so the search had to show those states unreachable
before it reached ``msg_piece``. On the current RTL the proofs of mutants
23 and 109 were run again and pass (exit 0 both ways). That of mutant 93
was not run again.

Mutant 93 is not proved. Its patch (``top94_return_reset.patch``) takes the
reset away from the whole return pipeline, of which sign-off's mutant names
``stream_return_valid``. The slow-path changes of the current RTL added no
register to that reset. At the storage, with every reset held five cycles,
the checker shows ``sp_rd_data_valid`` from the pipeline's old contents
inside the reset (exit 1), so the job moved to the whole slice, where only
the ports count. There the search finds no relation between the registers
and ends with exit 2 both ways at the 600 s budget, and the RTL against the
mutant ends the same way at 2,400 s. The RTL against its own lowered copy
at the same level also ends with exit 2 (300 s budget, 15,080 registers
left unknown), so the size of the slice stops the search, not the mutant.
Two smaller tries also ended without a proof:

- The storage with ``sp_rd_data_valid`` masked while the reset is asserted
  gave exit 2 at a budget of 300 s. The ingress is the one reader of that
  flag, and it reads it only while ``read_waiting`` is set, which the same
  reset clears at its first edge.
- The cell store alone differs after the reset (exit 1), because its grant
  inputs are free there. The reader alone, fed the stream returns of the
  reset or not, differs in ``msg_data`` (exit 1), because with free returns
  a shifted beat just after the reset can use ``previous`` from a return
  inside it. In the slice every return after the reset belongs to a token
  issued after it, so this split needs assumptions at the reader's inputs
  that were not written.

Each job was also run on a patch that changes a real output, and failed
with exit 1 both ways: mutant 23's on ``apb_id_bit.patch`` (bit 0 of the ID
register inverted, ``apb_prdata[0]`` differs), mutant 93's on
``msg_valid_reset.patch`` (``msg_valid`` set by the reset in the reader,
``msg_valid`` differs in the cycle after the reset, 91 s for both ways),
and mutant 109's on sign-off's caught mutant 90 (``top90_ctx_free.patch``)
and on ``piece_sop_swap.patch`` (the bits of ``msg_piece`` swapped as a
head is taken, ``msg_piece[0]`` differs). On the slice, sign-off's caught
mutant 99 (``top99_stream_first.patch``) ended with exit 2 at the 600 s
budget in the first direction, so that job finds differences that show
within a few cycles of the reset, not ones that need a message to pass.

The slice mutants 26 and 108 are put to the property checker instead
(``make mutant-proof-slice25`` and ``mutant-proof-slice105``, sby with
k-induction, files in ``tests/cases/mutants``), because each needs a
statement about the inputs that reach the changed logic, which the
equivalence checker cannot carry at the slice's size. Both pass on the
current RTL, every job ending as wanted:

- Mutant 108 lets the state front's hold register follow the engine's
  result while the engine is closed. The RTL's front and the mutant's run
  side by side behind a model of the engine's handshake, with its other
  outputs free and every register starting at zero. Every output agrees in
  every cycle, and the plan and the load agree with every first beat the
  engine takes (k-induction over four cycles, 140 s). The job fails on
  ``slice105_other_conn.patch``, which drops ``same_conn`` instead.
- Mutant 26 gives a wrong byte only when a partial write takes entry 2
  while that entry's merge read is in flight. The target proves in 22 s
  that the mutant controller never does this unless a bank is written in
  three cycles running (and does it in seven cycles when it is), that the
  state front never hands over first beats in two cycles running (this
  check fails on ``slice25_front_early_first.patch``), and that with that
  spacing and whole segments at the port the working stage never writes
  one bank three cycles running. The routing of writes to their banks and
  groups was read, not proved. The early retire still raises ``room_next``
  a cycle early, and with the change in every bank the config and review
  runs end up to nine cycles sooner. No bench bound can judge that without
  cycle counts written into it.

The top bench judges the completion latency in its stream run: a segment
that completes a message, sent alone into an idle spine with ``egr_ready``
high, must give its piece's sop beat at ``egr_*`` within 21 cycles (the
latency table of the top's notes). It fails with the bound at 20, on 20 of
96 completions, and when no completion is judged. The twenty-first cycle
is the receiving buffer's: an empty buffer drops ``msg_ready`` one cycle in
four, and the slice's output register then holds its head beat a cycle.

The ack run ends with the cell returns of protocol errors. In every slice a
hub connection holds two islands while eight neighbours, each one bit of
the local id away from the hub, take an island past a bad prefix (a body
length of 2^25) and then fail on it. The hub then fills its holes, and its
messages must leave whole. The case also checks itself: every neighbour
must be closed in the model, and every hub must give at least five pieces.
Even slices take the hub a5 and odd ones 5a, so a return to the wrong
connection in any one bit of the id lands on an open hub in four of the
slices. The case adds about 8,400 cycles to the run (13,850 in all).

With ``top16_release_conn.patch`` the run fails with seeds 1 to 3, first
on beat 1 of a piece of hub 2d7 (slice 7) at 10,496.5 ns with seed 1.
Without it the run passes with seeds 1 to 4. A Verilator build of the
bench, as sign-off makes it, gives the same verdicts with seeds 1 and 2. A
copy with bit 1 of ``error_conn`` stuck at 0 in ``u_slice_0`` fails the run
too (seed 1, hub 528).

``make top-bank-watch`` runs the top bench in the simulator with
``tests/top_watch``, which binds a watch of the bank schedule into every
cell store. Sign-off builds the bench without it, because its bench may
not reach inside the design. After a merge has waited four cycles, its bank
must be read neither for the prefetch nor for the stream, and must make a
merge read unless the slow path reads it. A prefetch that no slow-path read
or urgent bank stops must be granted unless it yields to a granted stream
read of a bank it needs. Every run passes with seeds 1 to 3 and 1,926
events judged, and the egress run's backlog case gives 82 to 84 prefetch
yields a seed. These figures hold on the current RTL too, with the ack
run's protocol error returns. ``make top-bank-watch-mutant17`` passes only if the watch of
``u_slice_2`` alone fails the egress run with each seed on a copy with
mutant 17 of the earlier draw. Both fail on a missing watch file, a watch
without its bind, a patch that does not apply, and mutant 93's patch.

======  =======  ============================  ==================================================
level   mutant   where                         what survives, and what reading the RTL shows
======  =======  ============================  ==================================================
slice   26       ``rsm_bank_ctrl``, line 79    ``!entry_merging[2]`` of bank 3 taken as true in
                                               ``retire_ready``. A wrong byte needs a partial
                                               write to take entry 2 while its merge read is
                                               in flight, which needs writes to one bank in
                                               three cycles running. Proved not to reach the
                                               ports' data, with the routing of writes read by
                                               hand (``make mutant-proof-slice25``); the
                                               unit bench of the bank controller catches it.
                                               Survives as a change of timing
slice   108      ``rsm_state_front``, line     ``ahead_open`` taken as 1 in the hold register's
                 217                           follow condition (``offer_load``). Proved
                                               equivalent at the state front behind the
                                               engine's handshake (``make
                                               mutant-proof-slice105``)
top     10       ``rsm_bank_ctrl``, line 199   the urgent wait of a merge never reached
                                               (``u_slice_3``, bank 6). Not caught, also with
                                               the watch: on the earlier RTL a merge waited
                                               four cycles once in 27 runs (steer, seed 3),
                                               and got its read in that cycle anyway, and on
                                               the current RTL once in 30 runs (steer, seed
                                               1). With the change in every bank of every
                                               slice the egress, steer, stream and cells runs
                                               still passed on the earlier RTL. A test needs
                                               reader traffic that holds a merge off bank 6 of
                                               slice 3 for four cycles. Survives
top     16       ``rsm_ingress_ctrl``, line    bit 4 of ``error_conn`` stuck at 1 where a
                 88                            protocol error puts its connection on the return
                                               list (``u_slice_7``). A close takes the other arm
                                               of the select and is not changed. A protocol
                                               error of a connection whose local id has bit 4
                                               clear returns the cells of the connection 16 ids
                                               above it and leaves its own in use. No run made
                                               a protocol error in slice 7 before the ack
                                               run's protocol error returns, which now fail on
                                               it
                                               (``top16_release_conn.patch``, seeds 1 to 3).
                                               Sign-off's draw has not been run on that bench
top     23       ``rsm_apb_slave``, line 92    a bit of the decode's default read data
                                               inverted, which only unmapped addresses take,
                                               where the read data come from the core side.
                                               Proved equivalent at ``rsm_apb_slave``, both
                                               ways, registers paired (``make
                                               mutant-proofs``), also on the current RTL
top     93       ``rsm_cell_store``, line 297  the return pipeline's reset never asserted
                                               (``u_slice_6``, ``stream_return_valid``). It
                                               empties within five edges of a reset, because
                                               the reader, the queue and the slow-path register
                                               stop the grants, and the slice's reset lasts two
                                               edges longer than ``rst_n``. Not proved: at the
                                               storage the checker shows ``sp_rd_data_valid``
                                               from the pipeline's old contents inside the
                                               reset, which only the ingress, in reset too,
                                               reads, and at the slice, with ``rst_n`` held
                                               five edges as the interface asks, it found no
                                               answer (exit 2). Open
======  =======  ============================  ==================================================

Bank controller unit bench
--------------------------

``make bank-ctrl-unit`` runs one bank controller with its memory macro
(``tests/bank_ctrl``) for 40,000 cycles in each of three settings: 12
rows, 64 rows, and 24 rows with writes in 90% of the cycles it may write
and reads in 5%. Writes follow the controller's own flow control (a write
only in a cycle after ``room_next``), with random masks, and two in five
of them fill the rest of one of the last three words written, so that
entries fill while their merges are in flight. Every byte of every read
must equal a value its row held between the read's grant and its word,
and after the traffic drains, every row must read back exactly as
written. A run that makes no merge fails.

``make bank-ctrl-mutant`` makes a copy of the controller in which pending
entry 2 may retire while its merge read is in flight, sign-off's slice
mutant 25, and passes only if the bench finds a wrong byte in every
setting. Both run in CI.

With seed 1 each setting passes on the RTL (about 18,500 to 23,500
writes, 10,300 to 14,100 merges and 2,000 to 8,000 reads checked; seeds 2
to 5 pass too), and the mutant is caught in each, at cycles 32,316, 16,081
and 16,891. Two other hand-made changes were caught in every setting as
well: retiring a pinned entry, and reads without forwarding. The unit run
fails on the mutant's copy, and the mutant run fails on a file without the
retire condition.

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
- The flat run reads the top's SDC alone. Constraints that only the slice's
  SDC holds are not applied inside the slices.
- The SLVT share is taken from cell names, which follow the kit's suffixes.
- The port budgets of the top's SDC count from the mean clock arrival, which
  the flat run takes over the registers of the slices too. Port paths there
  can differ by a few ps from the top's own sign-off run, while paths
  between registers are timed as they are.
- The IR script takes the supply as 0.7 V, the typical corner at which the
  sign-off command computes power.

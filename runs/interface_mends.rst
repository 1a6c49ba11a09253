Reserve grant, command order and contiguity
===========================================

Five rules of the interface were broken by the RTL of release 1.0
(``3b3d2c2``): three in the reserve grant of the segment engine, one in the
command fences of the ingress control, and the contiguity of a piece at the
message port, which the top passes on to its egress. Each was mended at its
cause, and each has a case in a bench that fails on the release RTL and
passes on the mended one.

Causes and mends
----------------

- A holder closed by a protocol error kept the grant. The branch that sets
  a new grant was tested before the protocol error, so a one-beat segment
  whose bad prefix is parsed in its decision cycle took the grant with it.
  The grant is now set only when the segment does not fail.
- A holder whose piece is queued in the cycle it takes the grant kept it.
  The mask check was armed by ``grant_mine``, which is still false in that
  cycle, so the empty mask was never judged. The segment that takes the
  grant arms the check too.
- A segment on the reserve kept bytes past its piece end. When the cut
  left nothing, the uncut plan stayed, and the decision judged the reserve
  again on its own cycle's free count, so a cell that came back during the
  three cut cycles let the whole segment through. A segment whose cut left
  nothing now stays off the reserve.
- A command overtook a segment that reached the ports before it. A
  command handed to the head in its arrival cycle was compared with the
  fence entry of the command four back, or with the power-up contents,
  because its own entry is written at the end of that cycle. It is now
  made to wait at the head for that one cycle.
- Pieces had idle cycles inside them. The head beat left as soon as its
  prefetch was ready, while the piece's first stream read came three
  cycles after the enqueue at the earliest, and stream reads of a started
  piece were held up by later prefetches, by the slow path and by the
  spacing rule. The first stream token now loads from the issue port, the
  head beat waits until beats 1 to 4 are granted in time, the prefetch
  yields to any waiting head beat, a stream read shares the prefetch's read
  of the same word, and the slow path returns through the prefetch's
  pipeline into a register of its own.

Tests
-----

The slice bench's ``rules`` run plays the grant, cut, fence and
contiguity cases one after another, each from a reset, and a contiguity
check judges every run of both benches. The top bench has a
``contiguity`` run. Release RTL, simulator, seed 1 (seed 2 the same):

::

  ERROR cycle 2577: grant after error: conn 101 was dropped with cause 2, expected to be cut back on the reserve after the holder's protocol error
  ERROR cycle 5291: grant of a queued piece, t 1 at byte 5: conn 111 was dropped with cause 2, expected to be cut back on the reserve after the holder's piece was queued
  reserve cut: segment 22 cycles after msg_ready rose, accepted whole
  fence: W at cycle 27950, then X at +2, S at +3 and the close at +9: S dropped with cause 0
  run rules: 42565 cycles, 615 segments accepted, ..., 395 pieces, 271 with idle cycles inside, 295 errors
  BENCH FAIL

=====================================  ============================  ============================
case                                   release 1.0                   mended RTL
=====================================  ============================  ============================
grant after a protocol error           conn 101 dropped, cause 2     cut back, trim 245
grant of a piece queued at once        conn 111 dropped, cause 2,    cut back, trim 295, all five
(t = 1, 3, 5, 26 at byte 5; 1 at 32)   all five cases
reserve cut while cells return         3 of 48 offsets accepted      0 of 48 accepted whole
(79 bytes, P at byte 26)               whole (trim 0)
command fence (W, X, S, close)         S dropped with cause 0 at     S taken, then the close
                                       the close at +9
slice pieces with idle cycles (rules)  271 of 395                    0 of 389
top contiguity run                     50 of 84 pieces idle inside,  0
                                       15 over ceil(L/32) + 1
=====================================  ============================  ============================

On the final RTL sign-off's bench, coverage and mutants checks pass at
both levels (``--only lock,design,bench,coverage,mutants``): the slice's 12
runs give ``slice_gbps`` 245 and ``complete_latency_cycles`` 12, lines
98.3% and branches 98.0%, mutants 29 of 30 and 19 of 20; the top's 10 runs
give ``egress_gbps`` 247.5, lines 98.6% and branches 98.0%, mutants 27 of
30 and 19 of 20. That top run was made before the ack run gained the
protocol error returns that kill top mutant 16.

Timing
------

The first mends cost the slice its timing: -101 ps after the clock tree and
-62.6 ps after routing, where the release RTL gives -15 ps and +20.8 ps on
the same flow. Runs of the flow on mixed RTL (the release RTL with some of
the mends) placed the cost on the engine's paths to the bank controllers,
which run the length of the slice:

==============================================  =========  ==========  =======
RTL                                             placement  clock tree  routed
==============================================  =========  ==========  =======
release 1.0                                     -30.9      -15.2       -
all mends, first version                        -127.5     -101.3      -62.6
grant and fence mends only                      -60.4      -64.8       -33.2
fence and reader mends only                     -98.5      -77.3       -
all mends, final RTL                            -68.8      -74.0       -
all mends, final RTL, new repair settings       -68.8      -4.9        +15.5
==============================================  =========  ==========  =======

The final RTL gives the slow path a return register of its own (its data
came through a 256-bit select in front of the framer), lets a command that
reaches the head in its arrival cycle wait there one cycle instead of
comparing it with the entry being written, and drops an early end of the
grant that the interface leaves free. The repair after the clock tree had
stopped with 22,000 um2 of the core free, because each step cost more area
than the period was priced at; high effort, a lower price of area and
wider spacing for long late nets closed it. Figures are the flow's own
(slow corner, setup in ps); the rows without a routed figure were stopped
after the clock tree.

Sign-off of the slice
---------------------

The whole run of the slice's ECO configuration (S17) under ``--release``,
with the record renewed first (``make signoff-record-slice``):

::

  PASS  slack        42 of 42 items passed, 5524 s
  PASS  ir           2 of 2 items passed, 5607 s
  PASS  drc          3 of 3 items passed, 8285 s
  PASS  routing      5 of 5 items passed, 11282 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS rsm_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +11.5 ps (func, SS), hold +9.3 ps (func, FF), skew 39.4 ps, 112.8 mW
on the virus workload, IR drop VDD 0.41% (2.87 mV) and VSS 0.349%
(2.44 mV), 7 cells moved by the ECO. The run took 3 h 8 min at ``-j 4``
beside the two record runs. The top's whole run was not made. A partial
run of its power and ir checks on T13, with each slice at the 112.8 mW of
its run (920.6 mW in all), gives the drop on the specified bump array:

===================  ============================  ==========================
rail                 T11, lattice of 408 bumps     T13, checkerboard of 204
===================  ============================  ==========================
VDD                  0.754% (5.28 mV)              1.12% (7.83 mV)
VSS                  0.817% (5.72 mV)              1.35% (9.45 mV)
===================  ============================  ==========================

Both are within the top's 1.6% share, and with the slice's drops within
2.4% in all, but over the ECO's goal of 0.9%. An earlier partial run that
took each slice's power from its Liberty view read 0.73% and 0.93%, and is
not a result.

Sign-off under the release bars (S14, T10)
==========================================

After the fix of R14 the slice was rebuilt (S14), and the top with it and
with the spine aligned by the skew measure of the check across the
hierarchy (T9, and T10 after the fix below). Both levels then went through ``make signoff`` on clean
checkouts, in its two phases, with each whole run under ``--release``.

The release bars compare a run's main figures with ``runs/signoff.csv`` and
cannot write them, so ``make signoff`` no longer passes ``--record``. The
figures that the changes moved were renewed first by record runs of the
checks that give them (``make signoff-record-slice`` and
``signoff-record-top``): the slice's cells, area, wire, power and
excepted endpoints, and the top's cells, area, wire, excepted endpoints
and the new completion latency of its bench. The top's power sums each
slice's power from the slice's own whole run, so it cannot be recorded
before that run, and the record of the earlier pass stayed.

Phases
------

==================  ===========  ==============  =====================================
phase               commit       time            verdict
==================  ===========  ==============  =====================================
slice phase         ``93553a6``  01:35 to 03:00  views and top layout stages already
                                                 built (stage keys unchanged); the
                                                 slice's whole run ``SIGNOFF PASS``
top phase, T9      ``9979e97``  03:02 to 03:13  stopped: structure, equiv and rtl fail
top phase, T10     ``dec1057``  03:24 to 05:14  the top's whole run ``SIGNOFF PASS``;
                                                 every own check passes
==================  ===========  ==============  =====================================

The top's first phase on T9 was stopped after ten minutes:

::

  FAIL  structure    5 of 7 items passed, 54 s
          fail loop: 249 combinational loops not listed under [[allow]] what = "loop": (_42410_), ...
          fail drivers: 249 nets with drivers that can fight ...: egr_conn[10], egr_conn[3], ...
  FAIL  equiv        5 of 7 items passed, 153 s
  FAIL  rtl          4 of 7 items passed, 219 s

The clock tree stage puts a buffer on every port. For an output it moves
the port onto a new net and leaves the logic on the port's old net, which
kept the port's name. In the DEF the port ``egr_conn[3]`` lies on
``port_buffer_85_net``, and a net also called ``egr_conn[3]`` runs from the
output mux to the buffer's input. A netlist written from that layout takes
the net for the port, so the buffer's output drives its own input. The
flow's own netlist had renamed the net, so only netlists written from the
DEF showed it, and the same 249 nets had no parasitics in the flat runs
of T7 to T9 (clock skew record). T4 passed these checks with the same
stage, and we have not checked what differed there. The stage now renames
the net left behind each output's buffer.
T10 has the same timing and skew as T9, and the three checks pass on it
(``--only structure,equiv,rtl``, 96 s).

Between the slice's commit and the top's, only the top's bench and model,
the own checks, the CI, the top's flow and the records changed. No input
of the slice's run changed (RTL, slice bench, reference model,
constraints, flow and configuration), so its verdict stands for the later
commit.

The slice's run
---------------

``signoff run signoff/rsm_slice.toml -j 4 --release`` took 1 h 25 min:

::

  PASS  lvs          7 of 7 items passed, 346 s
  PASS  rtl          6 of 6 items passed, 1421 s
  PASS  coverage     3 of 3 items passed, 1694 s
  PASS  bench        14 of 14 items passed, 1876 s
  PASS  power        3 of 3 items passed, 2184 s
  PASS  slack        42 of 42 items passed, 2453 s
  PASS  ir           2 of 2 items passed, 2636 s
  PASS  gatesim      22 of 22 items passed, 2830 s
  PASS  drc          3 of 3 items passed, 3829 s
          note: the deck ran on 116 of the die's 580 windows; --seed draws others
          note: 42039 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 4073 s
  PASS  clocks       10 of 10 items passed, 4650 s
  PASS  routing      5 of 5 items passed, 5088 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS rsm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==============================  ==============================================
figure                          S14
==============================  ==============================================
setup, func SS                  +25.1 ps
hold, func FF                   +12.2 ps
clock skew inside the slice     46.1 ps
synthesized cells, registers    69,234, 17,651
utilization                     52.9%
power on the virus workload     111.1 mW (72.9 mW of it in the SRAMs)
IR drop, VDD / VSS              0.548% / 0.596%, limit 0.8%
coverage, lines / branches      98.2% / 97.9%
mutants                         29 of 30, 19 of 20
router and DRC violations       0 and 0
==============================  ==============================================

The worst drops of both rails lie at the north end of the slice, VDD at
(74.57, 571.05) um on a filler's pin and VSS at (74.52, 570.78) um on the
clock buffer of cell bank 7's memory (``make ir-slice``). Against S11 the
drops fell from 0.773% and 0.792%, with power nearly the same (111.9 mW).
We have not traced the cause of that change.

The top's run
-------------

``signoff run signoff/rsm_top.toml -j 12 --release`` took 1 h 40 min
(against 2 h 47 min for T4 in an earlier pass, same DRC windows):

::

  PASS  structure    7 of 7 items passed, 53 s
  PASS  equiv        6 of 6 items passed, 119 s
  PASS  rtl          6 of 6 items passed, 398 s
  PASS  bench        13 of 13 items passed, 413 s
  PASS  mutants      2 of 2 items passed, 1019 s
  PASS  slack        39 of 39 items passed, 3119 s
  PASS  lvs          7 of 7 items passed, 3411 s
  PASS  drc          3 of 3 items passed, 4266 s
          note: the deck ran on 1054 of the die's 5270 windows; --seed draws others
          note: 751286 markers lie in 17 rules that stock blocks break too, and are not judged
  PASS  power        4 of 4 items passed, 4420 s
          note: each rsm_slice counts with the 111.1 mW of its own run
  PASS  clocks       16 of 16 items passed, 4909 s
  PASS  ir           2 of 2 items passed, 5653 s
  PASS  routing      5 of 5 items passed, 6026 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rsm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

==============================  ==============================================
figure                          T10
==============================  ==============================================
setup, func SS                  +30.5 ps
hold, func FF                   +12.3 ps
clock skew of the top's own     52.5 ps
registers
synthesized cells, registers    39,601, 17,235 (the slices' not counted)
power on the virus workload     906.9 mW
IR drop, VDD                    0.987% at ``u_slice_4``'s pin (474.01,
                                322.47) um
IR drop, VSS                    0.917% at ``load_slew12625`` (32.29, 32.94)
                                um, the spine's west end
coverage, lines / branches      98.7% / 98.0%
mutants                         27 of 30, 18 of 20
router and DRC violations       0 and 0
==============================  ==============================================

The IR maps of both rails are ``runs/pictures/ir_rsm_top_VDD.png`` and
``ir_rsm_top_VSS.png`` (``make ir-maps IR_MAP_LEVEL=rsm_top``). These drops
and the slice's are the figures before the hot-spot ECO.

Own checks
----------

All sixteen steps of ``make signoff`` passed (``signoff: 16 passed, 0
failed, open or not run``). The figures of the checks that sign-off does
not make:

==============================  ==============================================
check                           result
==============================  ==============================================
flat timing, paths with an end  setup +23.6 ps (slow), hold +12.2 ps (fast);
in a slice                      within the top alone hold -4.2 ps at
                                ``scan_out[34]``, fast, not judged
core-clock skew across the      83.8 ps slow, 67.8 typical, 87.0 fast,
hierarchy                       limit 100 ps
SLVT share                      slice 22.5%, top 0%, limit 28%
final layouts                   slice 52.9% utilization; top 90 of 90 items,
                                channels 8.42 um
scan shift                      4 chains in the slice, 37 at the top, no
                                wrong or unknown bit
four-state                      both levels pass
IR per rail                     slice 0.548% / 0.596%, top 0.987% / 0.917%
==============================  ==============================================

The skew keeps 13.0 ps of margin at the fast corner and more at the others.
On sign-off's extraction the fast corner reads 7.5 ps worse than on the
flow's (79.5 ps on T9), and the slow corner the same.

Memory
------

Memory in use, sampled each minute, peaked at 33.6 GB during the top's
run, with under 1 GB in swap (47 GB of memory and a 40 GB swap file). The
slice's run went beside a CI dry run and short simulation and proof
runs.

What was not checked
--------------------

- The IR drops rest on the memories' power as Liberty and the statement of
  work give it, and every timing figure with a memory on the path rests
  on the typical-only view derated by 10%. They are estimates.
- DRC ran on the windows that sign-off draws, not on the whole die.
- Top mutants 11 and 94 have neither a test that catches them nor a proof
  (own checks notes, survivors).

Sign-off after a rebuild from nothing
=====================================

The build folder was empty for this pass, on a machine with the same
tools, 15 cores and 48 GB. ``make signoff`` was started on a fresh checkout
of ``09bd53a`` and rebuilt both levels from the committed files. The slice
took 25 minutes from synthesis to views and the top 21 minutes. Both
layouts came out as S11 and T4 did, to the tenth of a picosecond:

=====================  ============  ============
figure                 slice (S11)   top (T4)
=====================  ============  ============
setup after routing    +9.9 ps       +21.2 ps
hold after routing     +13.7 ps      +14.6 ps
utilization            53%           -
=====================  ============  ============

The flat timing and skew figures below are also the same as those of the
first ``make signoff`` run, so the figures of both runs describe one
design.

What changed in make signoff
----------------------------

The slice's sign-off run reads only the slice's views, so it now runs
beside the top's layout stages, which take under 10 GB. ``make signoff``
is split into ``signoff-slice-phase`` (the slice to views, its sign-off,
the top to views) and ``signoff-top-phase`` (the top's sign-off and the own
checks), so that the top's run can be repeated, or given another job
count, without the slice's two-hour run (commits ``09bd53a`` and
``926f18a``).

Slice
-----

The first slice run of this pass was killed by the kernel after 98
minutes, when a CI run and three partial top runs took the rest of the
machine's memory. The checks that had ended by then had all passed, slack
42 of 42 among them. ``make signoff-slice-phase`` was then run again from
``926f18a``, with only partial top runs beside it, each held to its own
memory limit.

The second run, ``signoff run signoff/rsm_slice.toml -j 4 --record``
within the phase, took 2 hours 21 minutes and ended ``SIGNOFF PASS``, with
the figures of the first pass:

::

  SIGNOFF PASS rsm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: setup_slack_ns=0.015992 hold_slack_ns=0.013403 power_mw=111.87
           wire_length_um=9.9451e+05 synth_cells=67755 bench_slice_gbps=243

DRC ran on 116 of the die's 580 windows and found no marker beyond the 14
rules that stock blocks break too. The own check of IR per rail read VDD
0.773% at (19.98, 442.53) um and VSS 0.792% at (74.79, 400.14) um, against
the slice's 0.8%.

Top
---

No whole run of the top was made in this pass. The slice's phase ended
late in the day, and we estimate a whole top run at about three hours with
12 cores (DRC samples 1,054 windows of 10 um), so it could not end that
day.
The first ``make signoff`` run's top run was killed for memory at 47 GB
(see `make signoff from a clean checkout <signoff_make.rst>`_).

Each check of the top was instead run alone or in small groups with
``--only``, each in its own folder and under a memory limit, to see which
ones need the memory. All were on T4:

==============  =======  =======  ==============  ==================================================
check           items    ended    peak memory     figures
==============  =======  =======  ==============  ==================================================
slack           39/39    44 min   1 GB            setup +24.9 ps (func, SS), hold +10.4 ps (func, FF)
routing         5/5      63 min   13.3 GB         1,390,884 um of wire, no router violation
grid            7/7      33 min   11.1 GB (1)     both supply grids joined to the bump sources
electrical      13/13    81 min   (1)             no slew, capacitance or fanout miss
corners         11/11    81 min   (1)             views of each corner match the layout
parasitics      3/3      81 min   (1)
clocks          16/16    112 min  (1)             skew 49.1 ps over the top's registers, port
                                                  registers within 25.2 ps of the mean, slew
                                                  43.9 ps
sdc             23/23    72 min   9.2 GB (2)      every port timed, 11 exceptions with reasons
constrained     19/19    72 min   (2)             75,858 endpoints timed
exceptions      3/3      72 min   (2)
lvs             -        -        over 20 GB      stopped at the run's 20 GB limit after 30 min
==============  =======  =======  ==============  ==================================================

The time is when the check ended in its run. (1) one run of grid, electrical, corners, parasitics, clocks, power and
ir, with two cores. (2) one run of the three timing audits, with three
cores.

- The run with routing, LVS and the macros, limited to 14 GB, was killed
  while the routing check held 14.3 GB, before LVS began. Routing alone
  then passed with a peak of 13.3 GB. So the routing check alone takes
  more than a quarter of the machine.
- Power and IR drop ended in an error in that run: they read the slice's
  power from its sign-off report, and the slice's run folder had been
  emptied when its run started again.

Once the slice's run had ended, power and IR drop ran alone on the top
with eight cores (``--only power,ir``, 33 minutes, 11.4 GB at most) and
passed. This is the first IR figure of the top, and the figure before the
hot-spot ECO:

::

  PASS  power        4 of 4 items passed, 761 s
          note: each rsm_slice counts with the 111.9 mW of its own run
  PASS  ir           2 of 2 items passed, 1976 s
          note: static, with ideal supplies: VDD at the 1632 points of
          power.sources; VSS at the 1632 points of power.sources
  figures: power_mw=912.88

====  ==========================  ===============================  ======
rail  worst drop                  where                            limit
====  ==========================  ===============================  ======
VDD   6.96 mV, 0.994%             ``u_slice_4`` at (474.01,        1.6%
                                  322.47) um
VSS   6.76 mV, 0.966%             ``hold21887`` at (6.45, 37.26)   1.6%
                                  um, the spine's west end
====  ==========================  ===============================  ======

The power is 912.9 mW at TT on the virus workload, eight slices at 111.9
mW and the spine's own 17.9 mW. With the slice's own 0.79%, the worst
drop through both levels is about 1.8% at the virus power, against 2.4%
(3% at 1.25 times the virus power). The SRAM power is the statement of
work's estimate, so these are estimates too.

Own checks
----------

Each own check of ``signoff-top-phase`` ran by its own make target. The
flat runs used the netlist and SPEFs that the slack run above wrote for the
top, and those that the slice's run wrote for the slice:

===================  ==========================================================  =======
check                result                                                      verdict
===================  ==========================================================  =======
flat timing          setup +12.1 ps (slow), hold +7.3 ps (fast, shift) on paths   pass
                     into or out of the slices; within the top alone, not
                     judged, hold -30.5 ps at ``scan_out[33]`` (fast, shift)
core-clock skew      60.2, 77.9 and 95.5 ps (slow, typical, fast); 144.9, 144.4   pass
                     and 149.3 ps with derates, not judged
SLVT share           slice 23.9%, top 0%                                         pass
final layouts        both levels                                                 pass
scan shift           slice 4 chains; top 37 chains through both levels           pass
four-state           both levels                                                 pass
IR per rail, slice   VDD 0.773%, VSS 0.792%, against 0.8%                        pass
IR per rail, top     VDD 0.994%, VSS 0.966%, against 1.6% (power and IR run       pass
                     alone)
===================  ==========================================================  =======

CI ran on a clean clone of ``926f18a`` with an empty ``HOME`` in 1,155 s:
8 passed, 0 failed.

What was not run
----------------

- The top's whole run, and with it DRC, LVS and the levels check of the
  top. The checks that passed in the first run's top run (lock, size,
  structure, design, equivalence, RTL comparison, bench, coverage,
  placement, gate simulation, mutants) and crossings, which passed alone
  in the first pass, were not run again on the rebuilt, identical layout.
- LVS of the top needs more memory than the partial run allowed it. It
  was run alone later, and then the top's whole run, on this same build
  folder: see `The top's whole sign-off run <signoff_top.rst>`_.

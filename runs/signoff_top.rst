The top's whole sign-off run
============================

This run completes the pass of `Sign-off after a rebuild from nothing
<signoff_rebuild.rst>`_. That pass rebuilt both levels from an empty build
folder at ``926f18a`` and ran ``make signoff-slice-phase``: the slice's
whole run ended ``SIGNOFF PASS``, and the top was routed and its views
written (T4, identical to the earlier T4). The build folder was kept, and
this record runs the second phase on it:

::

  make signoff-top-phase SIGNOFF_JOBS_rsm_top=12

on a clean checkout of ``8e0fc81``, which differs from ``926f18a`` only in
run records, the README and the pending list. Between them, the two phases
are one ``make signoff`` from committed files: every step of it has now
run to the end on S11 and T4.

Memory
------

The first whole run of the top, in the first ``make signoff`` pass, was
killed by the kernel at 47 GB (see `make signoff from a clean checkout
<signoff_make.rst>`_). Before this run, LVS was run alone on T4, with
nothing else on the machine (``--only lvs -j 4``, in its own folder, under
a 44 GB limit):

::

  PASS  lvs          7 of 7 items passed, 1963 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
          note: traced to their pins, and not checked inside: rsm_slice

Sign-off's own process reached 40.4 GB while LVS traced the top's metal,
so LVS alone takes most of the machine's 48 GB. A 40 GB swap file was
added to the machine for the whole run. In the whole run, memory in use
reached 48.1 GB at 19:00, with 3 GB in swap, and sign-off's own process
reached 42.5 GB (samples every 30 s). ``make signoff`` now checks, before
it starts, that memory and swap together reach 56 GB
(``SIGNOFF_TOP_MEMORY_GB``), and gives the top's run 12 cores by default
(commit ``35e1f98``).

The top's run
-------------

``signoff run signoff/rsm_top.toml -j 12 --record`` started at 18:00 and
ended at 20:47, after 2 hours 47 minutes:

::

  PASS  lvs          7 of 7 items passed, 4078 s
  PASS  slack        39 of 39 items passed, 5734 s
  PASS  ir           2 of 2 items passed, 8212 s
          note: static, with ideal supplies: VDD at the 1632 points of power.sources; VSS at the 1632 points of power.sources
  PASS  drc          3 of 3 items passed, 9166 s
          note: the deck ran on 1054 of the die's 5270 windows; --seed draws others
          note: 754352 markers lie in 17 rules that stock blocks break too, and are not judged
  PASS  clocks       16 of 16 items passed, 9335 s
  PASS  routing      5 of 5 items passed, 9991 s
  PASS  levels       1 of 1 items passed, 0 s
  figures: bench_egress_gbps=247.5 synth_cells=38446 die_area_um2=5.1919e+05
           wire_length_um=1.3909e+06 power_mw=912.88 setup_slack_ns=0.024949
           hold_slack_ns=0.010416 timed_endpoints=75858 exceptions=11
  SIGNOFF PASS rsm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============  =======  ========================================================
check          items    figures and notes
=============  =======  ========================================================
lock           2/2
size           2/2      38,446 cells of the top's own; the slices' are not counted
structure      7/7      8 constant outputs and 2 unread inputs, each listed
design         14/14
equiv          6/6      with ``scan_en`` and ``scan_in*`` at 0
bench          13/13    egress 247.5 Gb/s
rtl            6/6
coverage       3/3
placement      4/4
gatesim        18/18
mutants        2/2      27 of 30 and 18 of 20 caught; the survivors are listed
                        in ``doc/checks.rst``
crossings      8/8
power          4/4      912.9 mW at TT on the virus workload; each slice with
                        the 111.9 mW of its own run
lvs            7/7      0 opens in 61,679 nets, 0 shorts, 845 ports labelled;
                        the slices traced to their pins
parasitics     3/3
electrical     13/13
slack          39/39    setup +24.9 ps (func, SS), hold +10.4 ps (func, FF)
corners        11/11
grid           7/7
macros         7/7
ir             2/2      VDD 0.994% at ``u_slice_4`` (474.01, 322.47) um, VSS
                        0.966% at ``hold21887`` (6.45, 37.26) um, against 1.6%
drc            3/3      1,054 windows of 5,270; no marker outside the 17 rules
                        that stock blocks break too
exceptions     3/3
constrained    19/19    75,858 endpoints timed
clocks         16/16    port registers within 25.2 ps of the mean (50 ps
                        allowed), clock slew 43.9 ps
sdc            23/23    11 exceptions, each with a reason
routing        5/5      1,390,880 um of wire
levels         1/1      the slice's run says PASS on the same GDS and RTL;
                        578,575 cells over both levels
goals          1/1      ``bench_egress_gbps`` 247.5, at least 200
=============  =======  ========================================================

Every figure that involves the SRAMs rests on their typical-only timing
view and on the statement of work's SRAM power, and is an estimate. The
figures are the same as those of the checks run alone on T4 in the
rebuild pass, and the run's recorded figures are in ``runs/signoff.csv``.

Own checks
----------

The rest of the phase ran from 20:47 to 21:06, on the netlists and SPEFs
that the two whole runs wrote:

::

  signoff-top        pass
      SIGNOFF PASS rsm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  flat-timing        pass
  clock-skew         pass
  vt-share           pass
      SLVT SHARE PASS rsm_slice: 23.9% SLVT, limit 28%
      SLVT SHARE PASS rsm_top: 0.0% SLVT, limit 28%
  layout-slice       pass
  layout-top         pass
  scan-shift-slice   pass
  scan-shift-top     pass
  four-state         pass
  ir-slice           pass
      IR RAILS PASS: 2 nets
  ir-top             pass
      IR RAILS PASS: 2 nets
  signoff: 16 passed, 0 failed, open or not run

The summary reads the verdicts of both phases, so ``views-slice``,
``signoff-slice``, ``route-top``, ``gds-top`` and ``views-top`` are those
of the rebuild pass. The figures:

- Flat timing across the hierarchy: setup +12.1 ps, hold +7.3 ps (fast,
  at ``u_slice_5/u_ingress.u_cfg_buffer.in_data[14]``) on paths into or
  out of the slices. Within the top alone, which its own sign-off judges,
  the flat run reads hold -30.5 ps at ``scan_out[33]`` at the fast corner,
  against the mean arrival of both levels; not judged here.
- Core-clock skew over 157,857 clock pins: 60.2, 77.9 and 95.5 ps at the
  slow, typical and fast corners, against 100 ps; 144.9, 144.4 and 149.3
  ps with the 5% derates on both ends, not judged.
- IR per rail: slice VDD 0.773%, VSS 0.792% (0.8%); top VDD 0.994%, VSS
  0.966% (1.6%), with no pin over its limit.

CI ran on a clean clone of ``8e0fc81`` with an empty ``HOME`` in 1,288 s:
8 passed, 0 failed.

What this does not cover
------------------------

- DRC samples a fifth of the windows at each level (116 of 580 in the
  slice, 1,054 of 5,270 at the top); other windows were not checked. The
  17 rules that stock blocks break are not judged.
- LVS traces metal to pins; ASAP7 has no device extraction, and the
  slices are traced to their pins at the top and checked inside in their
  own run.
- The hot-spot ECO has not been made: these IR figures are the figures
  before it.

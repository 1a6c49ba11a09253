make signoff from a clean checkout
==================================

``make signoff`` ran on a fresh clone of ``860cab8``, with an empty
``HOME`` and ``build/`` linked to the machine's build folder. Every stage
there is keyed by the content of its inputs, and no input had changed since
S11 and T4 were built, so the four build steps took the stages as they
were and the layouts are S11 and T4. The checkout was moved to
``30e29fb`` during the slice's sign-off run. That commit changes only the
flat timing and skew scripts, their bad input, the documents and the
pending list, so the sign-off runs read the same layouts, constraints and
configurations, and the own checks ran with the current scripts.

The two whole runs went one after the other, the slice's with four cores
and the top's with eight. Nothing else heavy ran beside them.

Slice (S11)
-----------

``signoff run signoff/rsm_slice.toml -j 4 --record`` took 2 hours 15
minutes and ended ``SIGNOFF PASS``:

::

  SIGNOFF PASS rsm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============  =======  ============================================
check           items    figures
==============  =======  ============================================
slack           42/42    setup +16.0 ps, hold +13.4 ps (worst of both
                         modes and three corners)
clocks          10/10    skew 41.2 ps; port registers within 17.0 ps
                         of the mean
power           3/3      111.9 mW on the virus workload at TT
ir              2/2      0.79% (VDD 0.773%, VSS 0.792%)
drc             3/3      no marker beyond a stock block's
placement       4/4      53.1% utilization
coverage        3/3      98.4% lines, 98.4% branches
mutants         2/2      29 of 30, 19 of 20
routing         5/5      994,512 um of wire
==============  =======  ============================================

The figures rest on the memories' typical-only views and the statement of
work's SRAM power, so timing through the memories, power and IR drop are
estimates.

Top (T4)
--------

``signoff run signoff/rsm_top.toml -j 8 --record`` was killed by the
kernel for memory after 89 minutes, before it gave a verdict. The run's own
Python process had held 12 to 14 GB for an hour, and grew from there to
47 GB of the machine's 48 in six minutes, just after the first timing
session (func, SS) had written its tables. Nothing else was running. The
checks that had finished by then all passed:

::

  PASS  lock, size, structure, design, equiv, rtl, bench, coverage,
        placement, gatesim, mutants
  (killed: slack, clocks, electrical, power, ir, drc, lvs, routing, grid,
   macros, corners, parasitics, sdc, constrained, exceptions, crossings)

DRC had checked 245 of its 1,054 windows at that point, at about six
windows a minute with eight cores, so the whole run would have needed
about three hours more. The earlier top run with four cores was stopped by
hand at 88 minutes, so no whole run of the top has yet lasted past this
point.

Own checks
----------

All but one ran on S11 and T4 within ``make signoff`` (the flat runs on
the netlists and SPEFs that the two sign-off runs had written before the
top's was killed):

===================  ==========================================================  =======
check                result                                                      verdict
===================  ==========================================================  =======
flat timing          setup +12.1 ps (slow), hold +7.3 ps (fast) on paths into     pass
                     or out of the slices; within the top alone, not judged,
                     hold -30.5 ps at ``scan_out[33]`` (fast)
core-clock skew      60.2, 77.9 and 95.5 ps (slow, typical, fast); 144.9, 144.4   pass
                     and 149.3 ps with derates
SLVT share           slice 23.9%, top 0%                                         pass
final layouts        slice 53.1%, signals to M5; top 90 of 90 items              pass
scan shift           slice 4 chains of 4,396 flops; top 37 chains through both   pass
                     levels
four-state           both levels, no unknown control output after reset          pass
IR per rail, slice   VDD 0.773% at (19.98, 442.53) um, VSS 0.792% at (74.79,     pass
                     400.14) um, against 0.8%
IR per rail, top     the top's run wrote no IR result                            fail
===================  ==========================================================  =======

::

  signoff: 14 passed, 2 failed, open or not run

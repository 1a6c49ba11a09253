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

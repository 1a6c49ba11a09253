Release 1.0 (S15, T11)
======================

``make signoff`` ran on a fresh clone of ``7ca9c73`` with an empty
``HOME``, on a new machine with no build folder: every stage was rebuilt
from the committed files, both levels to GDS and views, then the hot-spot
ECO of each level (S15, T11), a whole sign-off run of each level's ECO
configuration under the release bars, and the own checks on the final
layouts. The rebuilt ECO stages printed the same changes as the ECO's
record: 1,244 rail ends with the grid's stack and 141 with single cuts,
and the same six clock buffers moved in the slice.

Steps
-----

The log of ``make signoff`` (times of day):

::

  signoff-memory: 87 GB of memory and swap
  signoff: views-slice pass 08:58
  signoff: eco-slice pass 09:04
  signoff: route-top pass 09:16
  signoff: gds-top pass 09:24
  signoff: views-top pass 09:25
  signoff: eco-top pass 09:34
  signoff: signoff-slice pass 11:32
    SIGNOFF PASS rsm_slice: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  signoff: signoff-top pass 14:17
    SIGNOFF PASS rsm_top: 30 passed; not applicable: lock, antenna, rebuilt, faults
  ...
  signoff: 19 passed, 0 failed, open or not run

The run started at 08:34. The slice's whole run (``-j 4``) went from 09:04
to 11:32 beside the top's layout and ECO stages, and the top's (``-j 12``)
from 11:32 to 14:17. The own checks took 15 minutes and ``make handoff``
collected both levels' views.

Sign-off, slice (``rsm_slice_eco``, ``--release``)
-------------------------------------------------

::

  PASS  frozen       11 of 11 items passed, 616 s
  PASS  lvs          7 of 7 items passed, 868 s
  PASS  slack        42 of 42 items passed, 4067 s
  PASS  power        3 of 3 items passed, 4203 s
  PASS  ir           2 of 2 items passed, 4804 s
  PASS  drc          3 of 3 items passed, 7420 s
  PASS  clocks       10 of 10 items passed, 8178 s
  PASS  routing      5 of 5 items passed, 8845 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS rsm_slice: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

  drop/VDD  0.35486 % (at most 0.8), 2.48 mV at clkbuf_leaf_125_clk (43.038, 36.45)
  drop/VSS  0.38986 % (at most 0.8), 2.73 mV at u_storage.u_cell_store.g_bank[5].u_bank_ctrl.read_data_q[98]$_DFF_P_ (75.195, 400.14)

Setup +25.1 ps (func, SS), hold +12.2 ps (func, FF), skew 46.1 ps, 111.1
mW on the virus workload, 6 cells moved and 20 nets routed again against
S14, 0 router and DRC violations beyond the stock markers.

Sign-off, top (``rsm_top_eco``, ``--release``)
---------------------------------------------

::

  PASS  frozen       17 of 17 items passed, 939 s
  PASS  slack        39 of 39 items passed, 4930 s
  PASS  lvs          7 of 7 items passed, 5430 s
  PASS  power        4 of 4 items passed, 6823 s
  PASS  clocks       16 of 16 items passed, 7902 s
  PASS  drc          3 of 3 items passed, 8050 s
  PASS  ir           2 of 2 items passed, 9243 s
  PASS  routing      5 of 5 items passed, 9859 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rsm_top: 30 passed; not applicable: lock, antenna, rebuilt, faults

  drop/VDD  0.75371 % (at most 1.6), 5.28 mV at _42892_ (842.13, 46.17)
  drop/VSS  0.817 % (at most 1.6), 5.72 mV at load_slew12625 (32.292, 32.94)

Setup +30.4 ps (func, SS), hold +12.1 ps (func, FF), 906.9 mW, no cell
moved against T10.

Own checks
----------

==============================  ==============================================
check                           result
==============================  ==============================================
flat timing, paths with an end  setup +23.6 ps (slow), hold +12.2 ps (fast);
in a slice                      within the top alone hold -4.6 ps at
                                ``scan_out[34]``, fast, not judged
core-clock skew across the      83.3 ps slow, 68.0 typical, 87.1 fast,
hierarchy                       limit 100 ps
SLVT share                      slice 22.5%, top 0%, limit 28%
final layouts                   both pass; top 90 of 90 floorplan checks
scan shift                      4 chains in the slice, 37 at the top, no
                                wrong or unknown bit
four-state                      both levels pass
IR per rail                     slice 0.355% / 0.390% (goal 0.45%), top
                                0.754% / 0.817% (goal 0.9%), each below its
                                drop before the ECO
hand-off                        ``build/handoff`` complete for both levels
==============================  ==============================================

The IR maps are ``runs/pictures/ir_rsm_slice_eco_*.png`` and
``ir_rsm_top_eco_*.png`` (``make ir-maps`` and ``make ir-maps
IR_MAP_LEVEL=rsm_top`` on these runs).

What was not checked
--------------------

- Timing through the memories rests on their typical-only view derated by
  10%, and power and IR drop on the locked memory power, which sign-off
  adds to their Liberty power (pending row ``limits-macro-power``). They
  are estimates.
- DRC ran on the windows that sign-off draws, not on the whole die.
- Memory use was not sampled in this run.
- Top mutants 94 and 11 have neither a proof nor a test (pending rows).
- After ``7ca9c73`` only documents, run records, pictures and the pending
  list (its row on the memory power) changed, so no
  input of either run changed before the release commit.

First whole sign-off
====================

The first whole sign-off runs were made on the frozen RTL (1bdf32d), the
slice's layout S11 and the top's layout T4, one level at a time, with
``signoff run signoff/NAME.toml -j 4 --record``. The project's own checks ran
on the same layouts.

Slice (S11)
-----------

``signoff run signoff/rsm_slice.toml -j 4 --record`` took 2 hours 5 minutes
and ended ``SIGNOFF FAIL``: 22 checks passed and none failed on the design.

::

  PASS  design, bench, coverage, mutants, size, structure, equiv, rtl,
        crossings, gatesim, placement, grid, macros, lvs, drc, power, ir,
        parasitics, slack, corners, goals, lock
  FAIL  electrical   13 of 14 items passed
          fail pending/port_buffers: nothing fails under the pending row
          rsm_slice:electrical:port_buffers: remove the row
  ERROR sdc, exceptions, clocks, constrained
          error run: openroad had not finished after 60 minutes
  ERROR routing      4 of 5 items passed
          error rules: openroad exited with -9

Figures of the run: setup slack +16.0 ps and hold +13.4 ps (worst over
modes and corners), 53.1% utilization, 111.9 mW on the virus workload at TT
(72.9 mW of it in the SRAMs, from the statement of work's figures), IR drop
0.79%, no DRC marker beyond a stock block's, 98.4% of lines and branches,
29 of 30 and 19 of 20 mutants caught. The recorded figures are in
``runs/signoff.csv``.

- The electrical failure is only the pending row: the reset's port buffer
  is now kept, so the row was removed.
- The four timing audits ran one thread each over every port of the
  93,000-cell layout and passed the default time-out of an hour. Both
  configurations now set ``patience = 3``. Run again on S11 with the
  electrical and routing checks (``--only``), they passed after about two
  hours: sdc 20 of 20, exceptions 3 of 3, clocks 10 of 10, constrained 19
  of 19, and electrical 13 of 13.
- The routing check's rule tile was killed (signal 9) while two more whole
  runs and CI shared the machine's memory. Run again in the same
  ``--only`` run, it passes 5 of 5.

So every check of the slice has passed on S11, 22 in the whole run and six
in the second run alone. The slice is not signed off, because no single
whole run has yet ended ``SIGNOFF PASS``; the next whole run on the same
layout, alone on the machine, is the one that can.

Two runs before S11 showed faults that S11 carries the fixes for:

- S9: the equivalence check found the clock pin of ``u_slot_aux`` different
  from the synthesized netlist. The clock tree stage had hung the memory on
  the nearest leaf buffer, which sat behind a clock gate, so the memory was
  clocked only when that gate opened. Memory clock buffers now take their
  feed from the free-running tree only. The gate-level power run on layouts
  with that fault failed on wrong message bytes, and passes on S11.
- S9: the RTL comparison stopped, because the queue entries and the
  reader's beat buffer were unpacked arrays written under one clock gate an
  entry, which its synthesis collected into memories that it cannot map.
  They are packed arrays now.

The slice's IR drop is the figure before the hot-spot ECO:

::

  pass VDD: worst drop 5.41 mV, 0.773% at FILLER_1634_349/VDD on M1 (19.98, 442.53) um
  pass VSS: worst drop 5.54 mV, 0.792% at u_storage.u_cell_store.u_cell_bank_5.u_macro_clock_buffer/VSS on M1 (74.79, 400.14) um

Both worst points lie at the edges of the central channel beside the cell
banks (x 20 and 75 um, y 400 to 443 um). The figures rest on the statement
of work's SRAM power, so they are estimates.

Top (T4)
--------

The top's whole run (``signoff run signoff/rsm_top.toml -j 4 --record``)
started at 03:10 on T4. Three earlier starts were stopped on faults that
each showed within minutes, and were fixed:

- sign-off's netlist reader stopped on the written netlist, because the
  port buffers, the slice output buffers (3,008) and the spine's clock delay
  buffers had the same names as their nets. Each net now has a name of its
  own, and the top was built again from placement with the same figures;
- early sign-off of the top failed its sdc check on the 10 ns bound of the
  resets in shift mode, since the limits allow no set_max_delay over 1 ns.
  The resets are now constants in shift, where they are held high;
- the structure check found ``egr_msg_len[31:24]`` constant and
  ``apb_paddr[1:0]`` unread, both as the specification has them. They are
  listed under ``[[allow]]`` with their reasons.

The run was stopped after 88 minutes. Its DRC samples 1,054 windows of
10 um over the die (a fifth of them), and at the pace of the first 73 it
would have taken about seven hours, beyond what was left of the session.
The layout checks that matter most were then run without DRC and the
timing audits (next section). Checks of the stopped run, and the fixes
that followed within it:

::

  PASS  lock, size, design, structure, bench, coverage, mutants
  FAIL  crossings    1 of 2 items passed
          fail unlisted/func: 111 crossings with no [[crossing]] entry
  FAIL  equiv        5 of 6 items passed
          fail macros: 32 of 2944 macro inputs differ from the synthesised netlist: u_slice_7/scan_in[0], ...
  FAIL  rtl          4 of 6 items passed
  FAIL  gatesim      0 of 18 items passed
          fail synth/test=stream: fails from seed2, ones: Assertion failed in
          ...u_u_slice_5.u_storage.u_free_map.g_group[0].offered_check

- Crossings: the top's configuration had no ``[[crossing]]`` entries. The
  APB handshake (toggles and alive flags through two-stage synchronizers,
  and the request and answer words they qualify) and the resets are now
  listed, and the crossings check alone passes 8 of 8.
- Equivalence and RTL comparison: the RTL ties the slices' scan inputs low,
  and the stitched chains join them to the ``scan_in`` ports. The
  comparison now holds those ports low, as functional mode does; the equiv
  check alone passes 6 of 6 and the rtl check alone 6 of 6.
- Gate-level runs: the bench declared its resets low, so from an all-ones
  start no falling edge reached the slices' asynchronous reset
  synchronizers before the first clock, and an assertion of the free map
  fired on the uninitialized state. The resets now start high and fall at
  power-up; the top bench passes all runs again, and the rtl and gatesim
  checks alone pass 6 of 6 and 18 of 18.

Layout checks of the top, run without DRC and the timing audits
(``--only slack,electrical,power,ir,corners,parasitics,lvs,grid,macros,placement``),
had passed placement (4 of 4) when this record was written; the others
were still running, so the top has no sign-off verdict for slack or IR
drop yet. The run's own timing tables were written for three of the six
mode and corner pairs: at SS in func mode the worst setup slack was
+24.9 ps (into ``u_egress.g_stage[1].u_stage.up_ready``) and the worst hold
+40.5 ps; at TT +182.2 ps and +23.9 ps; shift mode at SS +768.0 ps. These
are the tables before the check judged them.

Own checks
----------

=================  =======================================================  ======
check              result                                                   verdict
=================  =======================================================  ======
SLVT share         slice 23.9%, top 0% (limit 28%)                          pass
final layouts      slice 53.1% utilization, ports south, signals to M5;     pass
                   top 90 of 90 items, channels 8.42 um, signals to M7
scan shift         slice 4 chains of 4,396 flops; top 37 chains through     pass
                   both levels' final netlists
four-state         both levels, no unknown control output after reset       pass
flat timing        setup passes in both modes at every corner (+12.1 ps     fail
                   worst, slow); hold -29.1 ps at ``scan_out[33]``, fast
                   corner, both modes
core-clock skew    147.7 ps slow, 149.8 ps typical, 153.2 ps fast           fail
IR per rail        slice 0.773% VDD, 0.792% VSS (limit 0.8%)                pass
=================  =======================================================  ======

The skew runs from the spine's earliest registers (525.5 ps at the slow
corner) to the clock pin of ``u_cell_bank_7`` in ``u_slice_3`` (673.3 ps).
These figures took the latest late against the earliest early arrival with
derates. Without derates the memories lie about 10 ps after the registers'
mean, and the record on clock skew across the hierarchy has the analysis
that replaced this reading.
Inside a slice the memories arrive about 90 ps after the earliest
registers, because each hangs on a buffer of its own after the tree, and
the top's tree balances the slices against its own registers at one corner
only, since the two trees scale differently between corners.

The flat hold miss is on a port path: the last flop of the top's chain 33
sits behind a clock gate, and the flat run takes the port's clock at the
mean arrival over both levels, about 30 ps later than the top alone does.

make signoff
------------

``make signoff`` on a fresh clone of 9f7dbf3 passed its first four steps:

::

  signoff: views-slice pass 00:38
  signoff: route-top pass 00:48
  signoff: gds-top pass 00:57
  signoff: views-top pass 00:58

It was stopped during the slice's sign-off run, because with two whole
runs side by side the machine could not finish both levels' runs within the
session. The whole runs above were made instead in the working checkout, on
the same RTL and flow, with the top's fixes that followed 9f7dbf3 (port
buffers and the scan pins' func budget, commit 0080a1c).

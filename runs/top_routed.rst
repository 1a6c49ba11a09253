Top through routing
===================

Run T3 took the top from its clock tree to a routed, merged GDS and its
hand-off views, on the slice views of run S9 (the same outline as S11) and
the spine RTL before commit 1bdf32d. Die 844.13 by 615.06 um, spine 33.21 um.

Changes from T2
---------------

- The top's own chains (bits 32 to 36) are stitched again after the clock
  tree, leaf clock net by leaf clock net and then by nearest neighbour.
  Hops between different leaf nets fell from 12,629 to 570, and the routed
  top holds 5,337 hold buffers against 29,823 at T2's global route.
- The spine and the slices get trees of their own, so the slice clock pins
  arrive within a few ps of each other. A chain of delay buffers ahead of
  the spine's root lines the spine up with the registers inside the slices
  while the flow's flat skew falls (14 buffers in T3). The slices' own trees
  scale less from the slow to the fast corner than the top's buffers, so
  the two can be balanced at one corner at a time only.
- T2's 128.7 ps among the spine's registers was about 39 ps of spread, 50 ps
  of derate on a 510 ps insertion delay and 30 ps of uncertainty.
- The spine is 33 um tall instead of 30, because about 1,600 nets crossed
  its middle and global routing ended 1 to 2% over the adjusted capacity of
  M2, M4 and M6 there.
- M7 straps stop at the core edge, since at the die edge they shorted ports
  on M7, and duplicate single-row V6 arrays of the grid are removed (4,116
  cut spacing violations in a routed trial).
- Hold is repaired after detailed routing. At global routing the clock
  estimate put the slice pins about 90 ps late, and hold repair there added
  6,500 buffers.

Results
-------

=====================  ============  ============  ============  ============
figure                 placement     clock tree    global route  routed
=====================  ============  ============  ============  ============
WNS (ps)               +64.2         +12.7         -65.6         -101.7
TNS (ns)               -             0             -             -23.4
hold (ps)              -10.0 ideal   +10.6         -2.2          +15.9
overflow (tracks)      -             -             643           -
hold buffers           -             3,698         4,900         5,337
flat skew slow / fast  -             84.5 / 85.3   -             89.6 / 99.0
=====================  ============  ============  ============  ============

Global routing left 643 tracks of overflow, all on edges with free tracks,
and detailed routing cleared it by running wires over the slices on M6 and
M7. The router ended with no violations and no antenna violations, and the
floorplan and scan check passes 90 of 90 items on the final DEF. The flat
skew figures are the flow's own, from the slice's latency and the top's
tree.

Sign-off's timing on T3 (``--only slack,electrical,clocks``; the clocks
check was stopped before it ended):

::

  FAIL  electrical   10 of 13 items passed
          fail slew/func/SS: 1 pins over; worst rebuffer3154/A 0.352 ns (at most 0.32)
          fail port_buffers: 47 ports meet logic with no buffer or pad between: egr_ready, ing_bytes[7], ...
  FAIL  slack        41 of 42 items passed
          fail setup/func/SS: -0.094044 ns, egr_ready to u_egress.g_stage[3].u_stage.head[93]$_DFFE_PP_/D

Hold passes in every mode at every corner (+10.5 ps at FF).

Causes and fixes
----------------

- ``egr_ready`` drove the select of a 316-bit hold multiplexer in the last
  egress stage. Commit 1bdf32d keeps it to a read pointer and the valid
  bits.
- The scan inputs of chains 0 to 31 run straight through the top into the
  slices and missed by 40 to 69 ps in func mode: the top's pins took half
  the period and the slices' own budgets the other half, with the hold
  buffers in between. In func mode the scan pins carry nothing, and their
  outside budget is now a tenth of the period.
- The top never buffered its ports as a whole; most ports got a buffer
  from repair, and 47 did not. Every signal port but the clocks now gets a
  buffer at its pin after the chains are stitched again, kept through the
  later repairs.

Run T4
------

T4 is T3's flow with those fixes, on the frozen RTL and the slice views of
S11. It was built twice with the same result, the second time only to name
the port buffers' nets apart from their cells (the netlist reader of
sign-off stopped on the shared names).

=====================  ============  ============  ============  ============
figure                 placement     clock tree    global route  routed
=====================  ============  ============  ============  ============
WNS (ps)               +73.7         +36.6         -29.4         +21.2
TNS (ns)               -             0             -0.09         0
hold (ps)              -9.9 ideal    +10.1         -0.9          +14.6
overflow (tracks)      -             -             510           -
hold buffers           -             -             -             3,993
flat skew slow / fast  -             93.9 / 78.6   -             88.4 / 100.0
=====================  ============  ============  ============  ============

The router ended with no violations, 841 port buffers are kept, and the
final floorplan check passes 90 of 90 items. The flat skew in this table is
the flow's own estimate from the slice's view. The own check, which times
both levels' netlists flat with their extracted parasitics, reads 147.7 to
153.2 ps (the record of the first whole sign-off).

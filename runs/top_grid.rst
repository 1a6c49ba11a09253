Top grid for the checkerboard bump array (T14, T15)
===================================================

On the specified bump array (one 50 um checkerboard of 204 bumps, 102 of
each rail) the top's hot-spot ECO T13 read VDD 1.12% (7.83 mV) and VSS
1.35% (9.45 mV) in a partial sign-off run of its power and ir checks,
within the top's 1.6% share but over the ECO's goal of 0.9%. This record
gives how the cause was found, what changed in the grid, and the result.

How the variants were judged
----------------------------

Each grid variant was drawn by a short script on a copy of the routed T13
database and solved by the router's static IR analysis with:

- every top cell at its power from sign-off's virus run on T13 (18.5 mW),
  and each slice at the 112.8 mW of its own run;
- sign-off's sheet and via resistances (0.401 ohm a square on M7 to M9);
- each bump as a 16 um source at its place in the bump list.

This estimate is not sign-off's: it reads each slice's drop at the slice's
pins where sign-off ties the slice to one node. On T13 it gave 1.73% (VDD)
and 1.40% (VSS) against sign-off's 1.12% and 1.35%; for the spine's cells
it read 4 to 9% below sign-off, for the slices about half as much again.
Only the differences between variants are taken from it. The scripts stayed
outside the repository; what they showed went into the grid stage.

What the estimate showed
------------------------

=========================================  =========  =========
variant of T13                             VDD        VSS
=========================================  =========  =========
as built                                   1.73%      1.40%
M8 and M9 covered by straps of both rails  1.00%      1.18%
and M5 at half pitch outside the slices    0.78%      0.84%
and the spine's M5 straps carried to M6    0.78%      0.77%
=========================================  =========  =========

- M8 and M9 lay only under the bump lines, four straps of a rail in a
  50 um line: each rail had 8% of either layer. The top routes no signal
  above M7, so both layers can be covered edge to edge with straps of the
  two rails in turn, at the width and pitch of the lines, which passed the
  deck. The slices' drop then halved.
- What was left lay in the spine's top rows (x = 20 to 40 um, y = 30 to
  33 um on VSS), where the slices' port buffers draw about twice the
  slice's power per area. With every layer's resistance cut a hundredfold
  in turn, the rails and the M5, M6 and M7 straps each took a similar
  share. Halving the M5 pitch outside the slices halves the rail length to
  a strap and doubles the via stacks.
- The spine's M5 straps ended at the top row, short of the M6 strap of
  their net just below the slices; the ECO could carry only a few of them
  up, because signal wires had taken the tracks. The grid stage now does it
  before routing (173 straps).

T14 and T15
-----------

T14 is the top laid out again from the grid stage with these changes
(commit ``3b32377``), with S16's views; T15 is its hot-spot ECO with S17's
views. The RTL, constraints and floorplan are those of T12.

==============================  ==================  ==================
figure                          T12                 T14
==============================  ==================  ==================
global-route overflow (tracks)  232                 867
router violations               0                   0
setup after routing (flow)      +29.4 ps            +21.0 ps
hold after routing (flow)       +10.3 ps            +13.2 ps
IR estimate, VDD / VSS          -                   0.76% / 0.75%
==============================  ==================  ==================

The overflow lay on horizontal edges of the spine, where the M5 via stacks
take M4 and M2 tracks; the router resolved it. The ECO on T14 adds 194 M7
straps with their V6 and V7 arrays and no M5 (the grid carried them); 42 M7
pieces found no free track. The estimate of T15 is 0.76% (VDD) and 0.74%
(VSS). Final layout checks (90 of 90), the top's scan shift through 37
chains and the SLVT share (0%) pass on T15.

Sign-off on T15
---------------

``make signoff`` on a new machine, from commit ``1c080f4``, rebuilt S16,
S17, T14 and T15 from the committed files; every layout came out as
before (flow: slice +13.8 / +10.2 ps, top +21.0 / +13.2 ps). The slice's
whole run under ``--release`` ended SIGNOFF PASS in 66 minutes at 8 cores,
and the top's in 91 minutes at 12 cores, the last hour of it beside a
3-core run of the slice's frozen configuration. The machine held at most
36 GB while the top's run was alone on it, during LVS, and 41 GB with the
other run beside it. Lines from the top's run::

  PASS  lvs          7 of 7 items passed, 1624 s
  PASS  slack        39 of 39 items passed, 2548 s
  PASS  power        4 of 4 items passed, 3604 s
  PASS  drc          3 of 3 items passed, 3744 s
          note: 1112743 markers lie in 17 rules that stock blocks break too, and are not judged
  PASS  ir           2 of 2 items passed, 4934 s
          note: static, with ideal supplies: VDD at the 816 points of power.sources; VSS at the 816 points of power.sources
  PASS  routing      5 of 5 items passed, 5373 s
  SIGNOFF PASS rsm_top: 31 passed; not applicable: antenna, rebuilt, faults

The worst drop per rail, from ``make ir-top`` and ``make ir-maps
IR_MAP_LEVEL=rsm_top`` on that run, each slice at its run's 112.8 mW:

====  ====================  ====================  ===================================
rail  T13 (partial run)     T15 (whole run)       worst place on T15
====  ====================  ====================  ===================================
VDD   1.12%                 5.82 mV, 0.832%       ``u_slice_0``'s VDD pin (55.84,
                                                  322.47)
VSS   1.35%                 5.46 mV, 0.780%       the spine's west end,
                                                  ``clkbuf_leaf_3__20385_`` (25.11,
                                                  30.78)
====  ====================  ====================  ===================================

Both rails meet the ECO's goal of 0.9% on the checkerboard array. The
grid's own estimate had been 0.76% and 0.74%, so it reads VDD low by
0.07 points; the whole run's figures stand. The next places on VDD are the
pins of slices 1 and 2 (0.72%) and the clock buffers at the core's east
edge (0.73%); on VSS the spine's west end holds the first four.

Drops before the ECO
--------------------

The drops before the ECO come from the power and ir checks of each level's
frozen configuration (``make ir-before-slice`` on S16, ``make
ir-before-top`` on T14, at ``7412d6a``). The top's run counts each slice at
the 112.8 mW of a whole run of the slice's frozen configuration on S16,
which ended SIGNOFF PASS (29 checks, without ``--release``) just before it.

=====  ====  ======================================  ======================================
level  rail  before (S16, T14)                       after (S17, T15)
=====  ====  ======================================  ======================================
slice  VDD   4.42 mV, 0.631%, bank 2's memory        2.87 mV, 0.411%, ``clkbuf_leaf_98_clk``
             clock buffer (21.44, 442.53)            (22.46, 432.81)
slice  VSS   4.17 mV, 0.596%, bank 5's memory        2.44 mV, 0.349%, a filler at the top
             clock buffer (74.52, 400.14)            of the east strip (74.57, 570.78)
top    VDD   7.70 mV, 1.099%, ``u_slice_1``'s pin    5.82 mV, 0.832%, ``u_slice_0``'s pin
             (160.38, 322.47)                        (55.84, 322.47)
top    VSS   5.88 mV, 0.839%, the spine's west end   5.46 mV, 0.780%, the spine's west end
             (19.28, 30.78)                          (25.11, 30.78)
=====  ====  ======================================  ======================================

On T14 the top's VDD drop lay at the slices' supply pins (slices 1 and 4
at 1.10% and 1.03%), the places that the ECO's added M7 straps serve. The
maps are ``runs/pictures/ir_rsm_slice_s16_*.png``, ``ir_rsm_slice_s17_*.png``,
``ir_rsm_top_t14_*.png`` and ``ir_rsm_top_t15_*.png``.

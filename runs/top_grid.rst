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

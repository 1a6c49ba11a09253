IR hot spots of the top
=======================

The top's release run (T10, at ``dec1057``) passed sign-off's ir check
under the power virus, with both rails well inside the limit of 1.6%
(11.20 mV at 0.7 V):

::

  drop/VDD  0.987 % (at most 1.6), 6.91 mV at u_slice_4 (474.012, 322.467)
  drop/VSS  0.91743 % (at most 1.6), 6.42 mV at load_slew12625 (32.292, 32.94)

This record names the top's hot spots on each rail and their causes. Every
figure comes from that run: its voltage and current files
(``build/signoff_runs/rsm_top/ir``), the instance powers, sources and layer
resistances in its ``VDD.tcl`` and ``VSS.tcl``, the netlist of its layout,
and the top's grid script and settings (``flow/rsm_top/pdn.tcl`` and
``settings.mk``). The mean drop over all pins is 1.59 mV on VDD and
1.84 mV on VSS.

How sign-off sees the top
-------------------------

The run's power list gives the top 906.9 mW. Each slice is one instance of
111.1 mW (158.8 mA at 0.7 V), taken from the slice's own run, and the
top's own cells draw 17.8 mW. Nothing of a slice's own grid is in the
top's solve. Sign-off sees the slice through its abstract, whose VDD and
VSS pins are 107 M6 rows each, 0.288 um wide and 5.4 um apart, across the
whole 96.12 um width. Each row is a full-width rectangle and two 32 nm
slivers at its ends.

The current file shows where the slice's current goes in. It is drawn at
the middle of every row and at both of its ends, 321 points per rail and
slice. At each of these points the two M6 segments that meet there both
carry current into it. On 14 of the 16 slice rails the draws of the 321
points add up to 158.8 mA, so no other node takes any of it. In the other
two (slice 7 on VDD, slice 1 on VSS) the east end points lie under a
strap, 0.1 and 0.2 um away, and we did not separate their draw. The split
is uneven. Rows next to a bump row of the rail draw up to 1.7 mA at their
middle, and the rows at the north end 0.1 to 0.2 mA. Points tied to one
node would share a load in this way, and sign-off reports one voltage per
slice, at the middle of the slice (``u_slice_4/VDD on M1``, where M1 is
the solver's label for a node on the M6 row). The slice therefore
counts as one load that takes its whole current through these points.

The top's grid above M6 has three layers:

- M7 straps 0.544 um wide every 10.8 um cross the whole core and land on
  the slices' M6 rows. The VSS strap stands 0.896 um west of the VDD one.
- M9 columns and M8 rows lie under the bump lines of their own rail, each
  line four straps of 1.6 um, 4 um apart.
- Over the spine (y = 1.08 to 34.29 um) the M8 straps of the two rails
  take turns every 4 um, VSS at y = 7.03, 15.03, 23.03 and 31.03 um.

The bumps stand on a 50 um lattice per rail, 17 columns by 12 rows, and
sign-off feeds each at eight points on its M9 straps (1632 points per
rail). The die's edges lie at different distances from the outer bump
lines of each rail:

=====  ==================  ==================  =====  =====  =====  =====
rail   first column, row   last column, row    west   east   south  north
=====  ==================  ==================  =====  =====  =====  =====
VDD    9.56, 20.03 um      809.56, 570.03 um   9.6    34.6   20.0   45.0
VSS    34.56, 45.03 um     834.56, 595.03 um   34.6   9.6    45.0   20.0
=====  ==================  ==================  =====  =====  =====  =====

The VDD row at y = 20.03 um runs along the spine. No VSS row crosses it,
and the nearest lies at y = 45.03 um, 10.7 um over the slices' south
edge.

Maps
----

``make ir-maps IR_MAP_LEVEL=rsm_top`` drew both rails
(``runs/pictures/ir_rsm_top_VDD.png`` and ``ir_rsm_top_VSS.png``). The
slices show as grey blocks, since each is one pin. On VDD the east margin
and the strip along the north edge stand out, and on VSS the spine's west
end and the channel between slices 1 and 2. Elsewhere the channels and
the spine mostly stay below 4 mV.

Hot spots
---------

``scripts/ir_map.py --clusters 15`` gave the places below, each the worst
pin and every pin within 10 um. A slice is a place of one pin.

VDD:

==  ===============================  ==================  ========  ===============================
#   place                            x, y (um)           drop      worst pin
==  ===============================  ==================  ========  ===============================
1   slice 4                          474.01, 322.47      6.91 mV   ``u_slice_4``
                                                         (0.987%)
2   slice 1                          160.38, 322.47      6.38 mV   ``u_slice_1``
3   east margin, just north of the   836.78 to 842.99,   6.22 mV   ``FILLER_166_15574``
    spine's east end                 39.69 to 54.27
4   north strip over slice 4         467.59 to 487.46,   6.09 mV   ``FILLER_2262_8822``
                                     611.01 to 613.71
9   slice 7                          787.64, 322.47      5.62 mV   ``u_slice_7``
10  north strip over slice 1         148.99 to 168.86,   5.59 mV   ``FILLER_2262_2922``
                                     611.01 to 613.71
12  the spine's east end             836.78 to 842.99,   5.55 mV   ``port_buffer_102``
                                     31.59 to 37.53
13  east margin                      836.78 to 842.99,   5.54 mV   ``rebuffer16497``
                                     86.13 to 105.57
==  ===============================  ==================  ========  ===============================

Places 5 to 8, 11 and 15 (5.50 to 6.01 mV) are further stretches of the
north strip over slice 4, and place 14 (5.53 mV) is the east margin's
north end.

VSS:

==  ===============================  ==================  ========  ===============================
#   place                            x, y (um)           drop      worst pin
==  ===============================  ==================  ========  ===============================
1   the spine's west end, top row    29.92 to 36.88,     6.42 mV   ``load_slew12625``
                                     32.94               (0.917%)
2   the spine's west end, top row    56.86 to 60.37,     6.25 mV   ``rebuffer4123``
                                     32.94
3   west margin beside slice 0       4.89 to 6.70,       5.86 mV   ``clkbuf_leaf_0__20385_``
                                     41.58
4   channel between slices 1 and 2   209.52 to 215.78,   5.57 mV   ``clkbuf_leaf_8__20380_``
                                     59.40 to 72.90
5   spine, top row                   143.24 to 146.93,   5.55 mV   ``load_slew14143``
                                     32.94
6   slice 2                          264.92, 322.08      5.42 mV   ``u_slice_2``
8   slice 0                          55.84, 322.08       4.95 mV   ``u_slice_0``
9   spine, south rows                248.40 to 258.28,   4.94 mV   ``clkbuf_10_0__f_clk``
                                     3.78 to 14.58
==  ===============================  ==================  ========  ===============================

Places 7 (5.11 mV) and 14 and 15 (4.64 mV) lie in the same channel as
place 4, and place 10 (4.91 mV) at the spine's west end. Place 11 is
slice 1 (4.85 mV), and places 12 and 13 (4.75 and 4.72 mV) lie in the
spine's top row.

VDD in slices 1 and 4
---------------------

The slice pitch of 104.544 um is 9.68 M7 pitches, so the straps fall
differently on each slice. In slices 1 and 4 only eight VDD straps cross
the slice, the middle of every pin row lies 5.2 um from the nearest, and
both ends lie 10.0 to 10.5 um from one. These two slices have the highest
VDD drops, and slice 7, whose middle and west end are nearly as far from a
strap, comes third:

=====  ===========  ======  ===============  ===========  ======  ===============
slice  VDD drop     VDD     VDD strap from   VSS drop     VSS     VSS strap from
       (mV)         straps  middle, W, E     (mV)         straps  middle, W, E
                            (um)                                  (um)
=====  ===========  ======  ===============  ===========  ======  ===============
0      4.17         9       2.1, 7.0, 2.7    4.95         9       1.2, 6.1, 3.6
1      6.38         8       5.2, 10.5, 10.1  4.85         9       4.7, 9.6, 0.2
2      4.26         9       1.7, 3.1, 6.6    5.42         9       2.6, 2.2, 7.5
3      4.47         9       1.7, 6.6, 3.2    4.41         9       0.8, 5.7, 4.0
4      6.91         8       5.2, 10.0, 10.5  4.24         9       4.3, 9.1, 0.6
5      5.19         9       2.2, 2.7, 7.0    4.17         9       3.1, 1.8, 7.9
6      5.04         9       1.3, 6.1, 3.6    3.02         9       0.4, 5.2, 4.5
7      5.62         10      4.7, 9.6, 0.1    3.69         9       3.8, 8.7, 1.0
=====  ===========  ======  ===============  ===========  ======  ===============

Most of the drop lies on the slice's own pin shapes. At the worst row
of slice 4 (y = 322.47 um) the M6 segment from the strap at x = 468.38 um
to the middle point carries 0.72 mA over 5.64 um of 0.288 um M6. At
0.38 ohm per square that is 7.4 ohm and 5.4 mV of the 6.91 mV. The
segment from the west end to the strap at 435.98 um carries 0.40 mA over
10.0 um, another 5.3 mV. The M7 nodes at the ends of these segments
therefore sit at about 0.7 to 2.5 mV, which is the drop of the top's own
M7 to M9 grid there. The point lies on a VDD bump row (y = 320.03 um) and
14.4 um from a VDD column (x = 459.56 um), so its distance from a bump is
not the cause. On VSS the same two slices have nine straps and one end
within 0.2 to 0.6 um of a strap, and their VSS drops are in the middle of
the range.

Inside the slice, the current enters each M6 row from the slice's M5
straps every 5.4 um along it, not at three points. We expect the real
drop along the rows to be smaller than in this model, but we have not
computed it.

VDD along the north edge
------------------------

The north strip (y = 609.93 to 615.06 um) holds only fillers and taps,
which draw under 1 uW in the power list. Its drop follows the slice below
it. Ordered by mean drop, the strip over each slice falls in the same order
as the slices' own VDD drops, from slice 4 (5.62 mV mean, 6.09 mV worst)
and slice 1 (5.12, 5.59 mV) down to slice 0 (3.56, 4.08 mV). The strip's
rails reach the grid through the M7 straps that also land on the slice's
top pin rows. Those points sit at the slice's one voltage, and the last
VDD row is 40 to 45 um to the south with no M8 VDD row beyond it. The
VSS row at y = 595.03 um is 15 to 20 um away, and the strip's VSS mean is
1.1 to 2.1 mV.

VDD at the die's east end
-------------------------

The 8.42 um margin east of slice 7 (x = 835.70 to 844.13 um) lies 26 to
35 um east of the last VDD column, with no VDD column beyond it, while a
VSS column (834.56 um) runs along it. Its mean VDD drop over its height is
5.04 mV, against 1.40 to 2.62 mV in the seven channels, and its VSS mean is
2.24 mV. The margin draws only 0.08 mW, so most of this comes from its
distance to the bumps and from slice 7's pin points, on which the margin's
westmost VDD strap (x = 835.50 um) lands.

The worst place, at (842.13, 46.17) um, is on the die's east edge midway
between the VDD rows at y = 20.03 and 70.03 um, about 40 um from the
nearest VDD bump. It is also where the egress end places cells in the
margin: two leaf buffers of the clock trees of egress stage 3's port entry
gates (``clkbuf_leaf_6__20340_`` and ``clkbuf_leaf_6__20341_``, 5.5 uW
each) and rebuffers, 0.11 mW within 15 um. The port buffers of the egress
ports at the spine's east end (5.55 mV at ``port_buffer_102``) share it.

VSS at the spine's west end
---------------------------

The spine has no VSS bump row. Its VSS current reaches the bumps through
the four VSS M8 straps of the spine and then up the M9 columns by 11 to
44 um to the row at y = 45.03 um. The VDD row at y = 20.03 um runs along
the spine instead, so the spine's VSS drop is the higher of the two
everywhere: over each 50 um of spine the mean is 1.1 to 3.0 mV on VSS and
0.5 to 1.2 mV on VDD. The first VSS column (x = 34.56 um) also stands
34.6 um from the die's west edge, and the cells west of it feed east along
the M8 straps.

The load is densest there. The first 50 um of the die draw 1.48 mW up to
y = 60 um, which takes in the spine and the foot of the west margin,
against 0.34 to 1.04 mW in every other 50 um over the same height:

- 2,861 hold buffers in the spine's first 50 um and 292 in the west
  margin, 3,153 of the top's 4,772 and 0.71 of their 0.82 mW
- the clock tree of ingress stage 0's head gate (net ``_20385_``), whose
  root (``clkbuf_0__20385_``, BUFx24, 31.3 uW) and seven of its nine
  leaves (17.5 to 18.5 uW each) stand between x = 5.5 and 38.1 um
- 294 port buffers of the ingress ports (0.18 mW).

Within 15 um of the worst pin the cells draw 0.77 mW. Five of them, the
root and four leaves of that clock tree, draw 0.10 mW.

Locally, the VSS M5 straps at x = 29.08, 34.48, 39.88 and 45.28 um end at
the top row's rail (y = 32.94 um) and take no via to the spine's top VSS
M6 strap (y = 33.99 um), which has no via from M5 between x = 23.68 and
50.68 um. The top rows there reach M6 only through the strap at
y = 28.59 um. Along the M5 at x = 34.48 um, 0.16 to 0.05 mA over 4.35 um
of 120 nm M5 make about 1.7 mV at 0.463 ohm per square. The column's M9
straps carry 0.5 to 0.8 mA each between the bump's feed points and the
spine, about 1.3 mV more. The rest of the 6.42 mV lies in
the M1 and M2 rails, the via stacks and M6 to M8, and we did not split it
further. The VDD M5 straps at the same places end at their top rail too
(y = 33.21 um), but VDD's bump at (9.56, 20.03) um lies in the spine
there, and these cells drop 4.0 to 4.6 mV on VDD.

VSS in the channel between slices 1 and 2
-----------------------------------------

The clock tree of ingress stage 1's head gate (net ``_20380_``) stacks five
buffers up this channel at x = 213 um, from y = 37.8 to 68.6 um
(``clkbuf_2_1__f__20380_`` and leaves 4, 5, 7 and 8, 7.1 to 7.7 uW each).
The channel's middle is 21.9 um from the nearest VSS columns (184.56 and
234.56 um), and the worst buffer, at (213.62, 68.58) um, is 31.5 um from
the nearest VSS bump, near the largest distance the lattice allows
(35.4 um). The channel's mean VSS drop is 3.98 mV, the highest of the
seven channels (0.96 to 3.98 mV). VDD has a column 3.1 um away, and the
same buffer drops 1.32 mV on VDD.

The slices on VSS
-----------------

The slices drop 3.02 to 5.42 mV on VSS, highest in slice 2 and lowest in
slice 6, whose middle lies 0.4 um from a VSS strap. The strap distances
in the table above explain less on this rail, and the drops fall roughly
from west to east. We did not trace why.

What stays open
---------------

No change was made. Both rails pass with 4.3 mV (VDD) and 4.8 mV (VSS)
of margin. For a later grid, these would act on the places above, and
none has been tried:

- a VDD M7 phase or pitch that puts a strap near the middle and the ends
  of every slice's pin rows
- a VSS line that reaches the spine's west end, or hold buffers spread
  along the spine rather than packed into its first 40 um
- M5 straps at the spine's top rows that reach the top M6 strap of their
  rail.

What was read and what was not
------------------------------

- Read in full by script: the run's VDD and VSS voltage and current files,
  and the instance powers, sources and layer resistances in its
  ``VDD.tcl`` and ``VSS.tcl``. Read: the solver's logs, the top's grid
  script and settings, the VDD and VSS pins of the slice's abstract in the
  run, the clock gates that drive ``_20385_``, ``_20380_``, ``_20340_``
  and ``_20341_`` in the netlist of its layout, and both maps.
- The top's special nets in the routed DEF were not read. The straps and
  vias named above come from the nodes of the current file and the grid
  script.
- No new solve was run. The segment drops are our figures from the run's
  currents and the layer resistances in its ``VDD.tcl``, not sign-off's.
- The tie of a slice's pin points to one node is our reading of the
  current file. We did not read the solver's source.
- Only static drop was read. The logs give 2.27 mA (VDD) and 2.34 mA (VSS)
  as the largest current in one resistor, and ASAP7 has no current limits
  to judge it by.
- The slice's power in the top's list is its own run's 111.1 mW, so the
  caveats on the memories' power in the slice's record hold here too.

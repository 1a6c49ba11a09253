Top area and placement
======================

Area
----

The top's own logic first synthesized to 61,735 cells and 17,371
flip-flops against the 32,000 cells that the locked limits plan (48,000
allowed). Most of it was hold multiplexers on wide registers that load now
and then: the egress receiving buffers (eight slices, three entries of 319
bits), the spine's skid stages and the counters. Clock gates in place of
the hold multiplexers, no reset on data that travels with a valid bit, and
counters that carry the distance to the registers themselves brought it to
39,827 cells (4521656), under the bar but above the plan. The flip-flop
count hardly moved: receiving buffers of two entries cannot keep one beat a
cycle with the two-cycle ready latency of the slice boundary, and the skid
stages carry two sop beats at once for back-to-back short pieces.

Placement (T1)
--------------

T1 placed the top on 4521656's RTL with the slices as hardened blocks, from
a scratch copy of the constraints and scratch slice views. Die 899.4 by 644.0
um, slice pitch 111.5 um, channels 8.3 um, spine 30.2 um; the floorplan and
scan check passed 90 of 90.

================================================  ========
figure                                            T1
================================================  ========
worst setup slack                                 -230 ps
total negative slack                              -242 ns
worst hold slack (ideal clocks)                   -5.8 ps
slew violations                                   276
IR estimate VDD / VSS (1.25 times virus power)    1.37% / 1.13%
================================================  ========

The worst endpoints were the scan enable reaching about 17,500 SE pins
across 900 um, the acknowledge merge's count to its sequence register
(-230 ps), the egress stage's read order to msg_ready (-160 ps) and the
core-side register state to the acknowledge data (-135 ps). 183 slew
violations sat on the egress buffer entries and about 80 on the slices'
msg_data outputs, whose drivers are weak for the top's loads. The IR figure
is the flow's own estimate with each slice drawing its memories' virus
power; sign-off's drop with the bump sources has not been run.

Constraints, placement and global route (T2)
--------------------------------------------

T1's worst endpoints were not the design's. In the flow's combined session
the scan enable had an input delay against pclk as well, which fell under
the 1 ns bound on the pclk-to-clk crossing and made paths of -4.5 ns to
every clk flip-flop. The scan enable is now timed from clk at half the
10 ns shift period, under its own ``set_max_delay`` with its reason. T2
also places timing-driven, gives each slice output pin a buffer (the
slice's outputs are weak for the spine's loads), and takes the slice's
hand-off views of run S6.

==================================  ===========  ===========  ============
figure                              placement    clock tree   global route
==================================  ===========  ===========  ============
worst setup slack                   +81.7 ps     +23.0 ps     -14.6 ps
total negative slack                0            0            -29 ps
worst hold slack                    -9.3 ps      +10.0 ps     +10.2 ps
==================================  ===========  ===========  ============

The die is 854.9 by 612.1 um (slice pitch 105.84 um, channels 8.10 um,
spine 30.24 um), and the floorplan and scan check passes 90 of 90. Global
routing left 1,875 tracks of overflow over the adjusted capacity, all on
edges with free tracks (0.5% of the die above 100%, the worst 114% in the
middle of the spine), so detailed routing was not started. The worst path
after repair runs from ``egr_ready`` to the clock-gate enable of the last
egress skid stage, which needs ``egr_ready`` registered first.

Two faults stay open from T2:

- Hold repair added 12,208 buffers after the clock tree and 29,823 by
  global route, nearly all on scan shift paths, because the chains are
  stitched by location before the tree and neighbouring flip-flops sit on
  different gated branches. The chains should be stitched again after the
  tree, ordered by leaf clock buffer.
- The spine's registers are 128.7 ps apart at the slow corner with derates
  after the tree, over the 100 ps skew budget, and the slices' clock pins
  arrive at 220 to 252 ps against up to 546 ps at the spine's registers.

Clock skew and hold across the hierarchy
========================================

The flat run of S11 with T4 failed twice: core-clock skew of 147.7, 149.8
and 153.2 ps (slow, typical, fast) against 100 ps, and hold at the top's
port ``scan_out[33]``, -29.1 ps at the fast corner. We traced both to the
way the flat run measured them, tried two changes to the trees and one to
the top's hold repair, and then changed the two measures. Nothing from
T5, S12 or T6 was kept in the flow.

Where the latency goes
----------------------

A flat session at the slow corner, derates off, on the slice of S11 and the
top of T4 (the netlist and SPEF of the top's layout-only sign-off run):

=========================================  ===========
stretch                                    ps
=========================================  ===========
clock port to a slice's ``clk`` pin        285 to 292
``clk`` pin to the slice's registers       about 300
delay chain ahead of the spine's tree      191 (11 buffers)
spine's own tree                           about 350
=========================================  ===========

Every sink sits about 600 ps from the port. The late arrivals without
derates span 574.3 to 634.8 ps (60.5 ps). The old measure took the latest
late arrival against the earliest early one, with the SDC's 5% derates.
That adds the derates on both ends of the whole insertion delay, about 60
ps, and the library's gap between minimum and maximum pin capacitance,
28 ps at a pin on average. The common path from the clock port is a single
buffer, so pessimism removal does not take that back. Sign-off reports
clock skew as the spread of late arrivals without derates: 41.2 ps on S11.
The same measure on the slice alone gives 43.9 ps with the memories, and
the old one 90.2 ps.

Attempts on the trees
---------------------

- T5, top. The slice clock pins got a hand-built balanced tree (a buffer at
  the middle of every pair, every four and all eight pins, repeaters on
  spans over 120 um), and the spine's tree a skew bound of 25 ps for 50.
  After the tree the pins came 267 to 270 ps after the port (273 to 276 in
  T4) and the spine's registers lay 22 ps apart (39). Routed, the pins
  spread over 295 to 312 ps and the spine over 61 ps. The flow's flat
  figure rose from 88.4 to 103.0 ps at slow and from 100.0 to 104.7 ps at
  fast, so it was dropped. The routed wires, not the tree's plan, set the
  spread.
- S12, slice. The memories' clock buffers were fed two levels above the
  nearest leaf, and the tree got a skew bound of 15 ps. The bound changed
  nothing (17.2 ps after the tree, as in S11), and the memories came 40 ps
  early instead of 20 ps late: the routed spread rose from 59.0 to 88.2 ps.
  Dropped.

The hold miss
-------------

The top's SDC sets port delays from the mean clock arrival, through
sign-off's helper, which picks the register nearest the mean of the design
that the SDC is read into. In the flat design that mean is over both levels.
At the fast corner the slices' registers arrive about 30 ps after the
top's (the top is aligned to the slices at the slow corner, and the slices'
trees scale less), so the flat reference lies about 45 ps after the top's
own. ``scan_out[33]`` is driven by a flop behind a clock gate early in the
top's tree.

T6 gave the top's own scan outputs 50 ps more hold in the flow. Flat hold
at ``scan_out[33]`` passed, and the miss moved to ``egr_data[51]``, -25.1
ps at fast. Every top output with a small hold slack misses flat, so the
cause is the reference and not one port. T6 was dropped.

What changed
------------

- Skew is measured as sign-off measures it: late arrivals without derates,
  over every register and memory clock pin, at every corner. The derated
  spread is printed beside it.
- Flat timing judges the paths with an end inside a slice. Paths with both
  ends in the top have the same clocks and wires as in the top's own
  sign-off, which times them against their budgets' own reference. Their
  worst slack is printed as a note.

====================  =================  =================  =================
S11 with T4           slow               typical            fast
====================  =================  =================  =================
skew, old measure     147.7 ps           149.8 ps           153.2 ps
skew                  60.2 ps            77.9 ps            95.5 ps
flat hold, judged     +33.4 ps           +22.2 ps           +7.3 ps
hold within the top   no miss            -0.0 ps            -30.5 ps
====================  =================  =================  =================

Skew at the fast corner keeps 4.5 ps of margin. The slices' trees scale
less from slow to fast than the top's buffers, and the top can match the
two levels at one corner only. The slice alone spreads 43.9 ps, above the
40 ps that the specification gives a slice, so the top has less than its
60 ps at fast.

Not checked: the flat run of the layouts from ``make signoff`` of this
record's commit, which the sign-off record gives.

Splitting the spread between the corners (T7 to T9)
---------------------------------------------------

With the slice of S14, the top built by the flow as it stood (T7) came out
at 60.8, 85.5 and 99.4 ps of core-clock skew at slow, typical and fast,
0.6 ps inside the limit at fast. The delay chain ahead of the spine's tree
was sized and trimmed by the flow's own figure: the timer's latency with
both corners loaded, the latest slow arrival against the earliest fast one
(91.0 and 113.7 ps on T7). That is not what the check across the hierarchy
measures, so the chain was set for a spread that nobody judges.

The flow now aligns the spine by the measure of the check: late arrivals
without derates, at each corner on its own. A slice's own sinks are known
at the top only through its timing view, so the slice views stage times
each slice's earliest and latest sink behind its ``clk`` pin, for a range of
pin slews, from the slice's hand-off netlist and SPEF, and the top adds the
window to each pin's arrival. The delay buffers go in while the larger of
the two corners' skews falls. After routing, the trim may take the last
buffer out or add one more, by the same figure.

The first try (T8) met the skew but left hold at +0.3 ps at the slow
corner, on slice outputs into the egress buffers. The repair on routed
wires ran before the trim, which moved the spine two buffers later. With
the repair moved after the trim, it saw hold without derates, because the
skew figures take them off, and passed paths that missed by 0.1 ps once
the constraints were read again. T9 reads the constraints again before the
repair.

Flat runs of each layout's hand-off netlists and SPEFs (both levels,
derates off for skew, on for slack; 249 nets behind the top's output port
buffers kept their ports' names and had no parasitics in these runs, so
the runs are a comparison; T10 renames them, and the sign-off figures are
in the release record):

=============================  ================  ================  ================
figure                         T7 (before)       T8                T9 (kept)
=============================  ================  ================  ================
delay buffers, routed          12                14                14
skew, slow                     60.8 ps           84.2 ps           84.2 ps
skew, typical                  85.5 ps           61.0 ps           61.0 ps
skew, fast                     99.4 ps           79.5 ps           79.5 ps
flat hold, judged, worst       +12.4 ps (fast)   +0.7 ps (slow)    +12.4 ps (fast)
top setup / hold, flow         +30.3 / +12.7 ps  +29.1 / +0.3 ps   +29.1 / +14.4 ps
=============================  ================  ================  ================

T9, and T10 with the same clock, keep at least 15.8 ps of margin at every corner, against the 10 ps
that the hot-spot ECO needs for moving clock buffers. The slices' trees
still scale less than the top's from slow to fast, so the spread can only
be shared between the corners, not removed.

RTL freeze
==========

The RTL is frozen at commit 1bdf32d. From here on an RTL change needs a
reason from a report, a review or a failing test, and its commit message
gives it.

Outline
-------

The outline of this pass is fixed with the RTL. Every figure comes from the
layouts of runs S11 (slice) and T3 (top).

==========================  ==========================================
item                        value
==========================  ==========================================
slice block                 96.12 by 575.64 um, every port on the south edge
slice core                  93.96 by 573.48 um (1740 sites by 2124 rows)
slice utilization           53% routed (cells, taps and macros over core)
top die                     844.13 by 615.06 um
slice pitch, channel        104.544 um, 8.424 um
spine                       33.21 um (123 rows) under the slices
==========================  ==========================================

The plan had a slice of about 81 by 490 um and a die of about 720 by 530 um.
The slice is larger because it synthesizes to about 2.6 times the planned
instances (67,766 cells at a queue depth of 8), mostly in the bank
controllers' pending masked writes; the record on slice size gives the
breakdown. The spine grew from 30 um to 33 um because global routing of the
top overflowed its middle at 30.24 um.

Changes before the freeze
-------------------------

The first full pass called for these RTL changes, each with its report:

===========  ===========================================================
commit       change and reason
===========  ===========================================================
7da9b77      ``MSG_QUEUE_DEPTH`` from 16 to 8, the depth nearest the
             planned size (record on slice size)
7c2de58      the top's late paths of run T2: egress port stage gates,
             egress order FIFO head, ingress pin stage gates, core
             register read decode, acknowledge merge grant
2e46f46      queue entries and the reader's beat buffer as packed arrays,
             because sign-off's RTL comparison could not map the unpacked
             arrays written under one clock gate each
1bdf32d      the egress port stage as two entries with pointers, because
             ``egr_ready`` on a 316-bit hold multiplexer missed setup by
             101.7 ps in the routed top
===========  ===========================================================

Every slice and top bench run passes on the frozen RTL under sign-off
(slice 243 Gb/s and 12 cycles of completion latency, top 247.5 Gb/s), and
so do the four-state runs of both levels.

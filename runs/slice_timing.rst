Slice timing from placement to routing
======================================

The clock is 1.0 ns from the first run. Runs S1 to S4 were made on the
working tree while the RTL and the flow were being written; S6 is the
RTL of 3dfe9ac with the flow of 532a310, and S7 the same RTL with the flow
of c03d367.

Placement
---------

S1 mapped to RVT and LVT only and missed by 335 ps. Adding SLVT to the
synthesis libraries (17% of the cells after placement, against the 28%
allowed) brought the worst path into the -50 to -80 ps range.

S2 stitched the scan chains before timing repair. The layout tool's repair
rebuilt cones of logic and took scan inputs for ordinary loads, one chain
ran through an AND gate, and the worst slack fell to -180 ps. S3 stitches
after repair (-53 ps), and every later ``repair_timing`` now runs with
``-skip_remap``; the floorplan check fails on a chain that passes through
anything but buffers and inverters.

S4 showed the cause of the remaining miss:

::

  u_ingress.u_engine.plan[39] -> u_storage.u_cell_store.g_bank[4].u_bank_ctrl.urgent   -72.8 ps
  banks 2, 6 and 0 the same way                                                         -69 to -61 ps

The write port from the ingress reached each bank controller's urgent-merge
flag in the same cycle, across the length of the slice. The flag is now
judged on the pending entries as they stood before the cycle's write
(3dfe9ac). A write that fills an entry's mask can leave the flag set one
cycle longer, which only keeps the reader off that bank for the cycle.

Clock tree and routing
----------------------

=======================  ==========  ==========  ==========  ==============
run S6 (3dfe9ac)         WNS (ps)    TNS (ns)    hold (ps)   utilization
=======================  ==========  ==========  ==========  ==============
placement                -33.2       -11.6       -9.5        51%
clock tree               -31.6       -11.5       +9.2        52%
detailed routing         +2.5        0           +4.7        53%
=======================  ==========  ==========  ==========  ==============

Global routing left 5 tracks of overflow on 5 gcell edges, which the router
cleared; detailed routing ended with no violations. The clock tree's
latency at the slow corner runs from 270 ps (flip-flops) to 365 ps (memory
clock pins), 94 ps of skew inside the slice. The routed figures are the
flow's own.

S5, the same flow on the RTL before the storage cut, went through
sign-off's timing on freshly extracted parasitics (``--only
slack,electrical``, 27 minutes): setup at SS missed by 2.7 ps on 7 of
39,124 endpoints (``u_ingress.u_engine.plan[43]`` to the bank controllers
of banks 4 and 6), hold passed at every corner (+10.5 ps at FF), and the
electrical check failed on 123 ports that met logic with no buffer.

S7 answers both. Every port is buffered after stitching, the tree builder's
skew is bounded at 30 ps, and the layout tool's repair on routed wires runs
after detailed routing:

=======================  ==========  ==========  ==========  ==============
run S7                   WNS (ps)    TNS (ns)    hold (ps)   utilization
=======================  ==========  ==========  ==========  ==============
placement                -28.7       -           -           51%
clock tree               -33.3       -           +9.9        52%
detailed routing         +0.8        0           +13.2       53%
=======================  ==========  ==========  ==========  ==============

Detailed routing ended with no violations. The clock's latency at the slow
corner, derates included, runs from 267 ps to 357 ps (90 ps), the latest
pin being ``u_cell_bank_7``'s clock.

Sign-off's timing on S7 (``signoff run signoff/rsm_slice.toml --only
slack,electrical,clocks``, 29 minutes, on parasitics it extracted afresh):

::

  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
  PASS  slack        42 of 42 items passed
          note: paths that touch fakeram7_256x32, fakeram_256x128 are estimates: the timing views are typical only

Setup and hold pass in both modes at every corner. The reset port goes
straight to the reset synchronizer, which the port buffering leaves alone;
it stays on the pending list. The clocks check had not finished when this
record was written.


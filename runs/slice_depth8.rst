Slice at queue depth 8
======================

The slice moved to ``MSG_QUEUE_DEPTH`` = 8 (commit 7da9b77) for the outline
freeze, because that depth comes nearest the planned size. Synthesis gave
67,766 cells and 17,586 registers (S7 at 16: 72,500 and 18,860), and every
slice testbench run passes at 8 under sign-off (243 Gb/s, completion latency
12 cycles). Coverage is 98.4% of lines and branches, and the mutant bars are
29 of 30 and 18 of 20.

Core size
---------

S8 took the S7 core's routed area, scaled by the smaller synthesis, and aimed
at 53% on 1740 sites by 2088 rows (93.96 by 563.76 um). The routed slice
came out at 54% and missed setup:

::

  u_ingress.u_engine.plan[60] -> u_storage.u_cell_store.g_bank[3].u_bank_ctrl.sram_write_data[90]   -10.3 ps

The ingress plan register drives the write bus up the channel to the far
banks, and the clock tree stage had left it at -51.2 ps. Two changes went
into S9:

- The layout tool's repairs now price speed higher (a hook in ``tools/``),
  because the core has room and the tool's default gives up on a clock that
  is missed by more than 4%. On the S8 core this alone took the clock tree
  stage from -51.2 to -19.3 ps and the routed slice from -18.7 to -10.3 ps.
- The core is 36 rows taller (2124 rows, 93.96 by 573.48 um), so that the
  routed slice lands at 53%.

The port buffers are also kept through later repairs now, since a repair
had removed the reset's buffer in S7.

==================  ===========  ===========  ===========  ===========
figure              S8 place     S8 routed    S9 place     S9 routed
==================  ===========  ===========  ===========  ===========
WNS (ps)            -30.3        -10.3        -15.9        +21.1
TNS (ns)            -6.0         -0.17        -0.21        0
hold (ps)           -            +13.9        -            +13.3
utilization         52%          54%          51%          53%
==================  ===========  ===========  ===========  ===========

S9 met after the clock tree (+5.9 ps) and routed with no router violations
and no antenna violations. Its block outline is 96.12 by 575.64 um. Inside
the slice the clock arrives from 271.1 ps (a queue register) to 360.1 ps
(``u_cell_bank_7``'s clock pin) at the slow corner with derates, 89.0 ps
apart, and 57.6 ps apart without derates. The latest pins are the memories
at the north end, which hang on their own buffers after the tree. This
leaves little of the 100 ps that the whole hierarchy may spend.

The figures above are the flow's own. Sign-off's verdict on S9 is in the
record of the first full pass.

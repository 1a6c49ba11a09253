Hot-spot IR ECO (S15, T11)
==========================

The frozen design signed off with both levels inside their IR shares (S14
and T10, the release record), but with named hot spots on every rail (the
records of the IR hot spots of the slice and of the top). The ECO clears
them on the routed databases with added straps and vias and by moving the
clock buffers that sat on a hot spot. The frozen RTL, constraints and flow
are unchanged, so ``make`` still rebuilds S14 and T10, and the ECO runs as
stages of its own on their databases (``eco/``, ``mk/slice_eco.mk`` and
``mk/top_eco.mk``). S15 is the slice after its ECO, and T11 the top after
its own, built with S15's views.

Slice (S15)
-----------

The slice's worst places were cells at the ends of the rows beside the
memory columns. Those 3.8 to 4.0 um of rail hang off the last via stack
inside the rows, while the strap pair in the memory's halo has no rail
under it. Two changes were made, in this order:

- ``eco/slice_rails.tcl`` carries each M2 rail that ends at a halo on to the
  halo strap of its own net and puts a via stack there. It checks every
  shape on M2 to M5 and V2 to V4 of the signal wires, the grid and the
  cells' pins, and uses the grid's own stack or, where that does not fit, a
  stack of single cuts with patches that meet the minimum area. Of 3,340
  rail ends, 1,385 took a stack (1,244 the grid's own, 141 single cuts),
  and the rest were left for lack of room.
- ``eco/slice_spread.tcl`` then finds every cell that drives a clock net and
  still lies more than 1.5 um beyond the last stack of one of its rails,
  moves it onto that stack with every other cell locked, and routes its
  nets again. Six buffers moved: the memory clock buffers of banks 0, 1
  and 4 and of ``u_conn_state``, and ``clkbuf_7_13__f_clk`` and
  ``clkbuf_leaf_120_clk``. The memory clock buffers of the other banks had
  a new stack within reach and stayed. The incremental route ended with no
  violation.

Sign-off on S15 (``--only frozen,ir,slack,clocks,routing``, then the whole
run under the release bars in ``make signoff``):

::

  PASS  frozen       11 of 11 items passed, 186 s
          note: placement: frozen.except allows 6 changes
  PASS  slack        42 of 42 items passed, 761 s
  PASS  ir           2 of 2 items passed, 1714 s
  PASS  clocks       10 of 10 items passed, 2845 s
  PASS  routing      5 of 5 items passed, 3221 s

The first frozen check failed on its configuration, not on the layout. We
had read ``layers`` as the layers that the ECO may change, while it names
the layers that must stay as they were, and fill was listed as an
exception although it came back unchanged. The configuration now freezes
V5 and M6, the slice's pin layer, and lists only the six moved buffers.

Top (T11)
---------

On VDD the top's worst places were slices 1 and 4, whose pin rows lie up
to 10 um from a VDD M7 strap because the slice pitch is not a whole number
of strap pitches. On VSS the worst lay at the spine's west end, which has
no VSS bump row and whose top rows reach M6 through one strap only.
``eco/top_grid.tcl`` adds metal only, on free tracks, with the grid's own
via of each kind:

- M7 straps where a slice's pin rows have their middle or an end more than
  3 um from a strap of their net, with V6 onto every pin row and V7 onto
  every M8 row of the net that they cross, and M7 straps midway between the
  spine's straps and at the core's east edge (VDD 94 and VSS 86 pieces,
  3,450 V6 and 1,468 V7 arrays);
- VSS M9 straps of the grid's own 1.6 um width beside every VSS column over
  the spine, from the lowest VSS M8 strap to the first VSS row above the
  spine, with V8 arrays on every VSS M8 strap that they cross (133 straps,
  1,064 arrays);
- VSS M5 straps of the spine's top rows carried up to the top M6 strap,
  where M5 was free (8).

No cell moved, so the top's tree and the spine's alignment stayed as they
were. The clock buffers at the spine's west end (the tree of ingress stage
0's head gate) were left in place: the straps brought that place under the
goal, and moving them would change the spine's skew. Where the script
found no free track it left the piece out (66 M5 joins, among them all
of those at the west end, where signal wires take the M5 tracks, and 43 M7
pieces), and it prints each of them.

Sign-off on T11 (``--only frozen,ir,slack,clocks``, with the frozen slice's
power, then the whole run in ``make signoff``):

::

  PASS  frozen       17 of 17 items passed, 304 s
  PASS  slack        39 of 39 items passed, 2194 s
  PASS  ir           2 of 2 items passed, 3141 s
          note: static, with ideal supplies: VDD at the 1632 points of power.sources; VSS at the 1632 points of power.sources
  PASS  clocks       16 of 16 items passed

Before and after
----------------

Worst drop per rail, from sign-off's ir check at the virus power, against
0.8% (slice) and 1.6% (top) and the ECO's goals of 0.45% and 0.9%:

=====  ====  ========================================  ========================================
level  rail  before (S14, T10)                         after (S15, T11)
=====  ====  ========================================  ========================================
slice  VDD   3.84 mV, 0.548%, east strip at the top    2.48 mV, 0.355%, a filler beside
             of bank 7 (74.57, 571.05)                 ``clkbuf_leaf_125_clk`` in the channel
                                                       (43.01, 36.45)
slice  VSS   4.17 mV, 0.596%, bank 7's memory clock    2.73 mV, 0.390%, a register in the east
             buffer (74.52, 570.78)                    strip beside bank 5 (75.19, 400.14)
top    VDD   6.91 mV, 0.987%, ``u_slice_4``            5.28 mV, 0.754%, ``_42892_`` at the
             (474.01, 322.47)                          core's east edge (842.13, 46.17)
top    VSS   6.42 mV, 0.917%, the spine's top row at   5.72 mV, 0.817%, the same cell,
             its west end, ``load_slew12625``          ``load_slew12625`` (32.29, 32.94)
             (32.29, 32.94)
=====  ====  ========================================  ========================================

The "after" figures are those of the whole release runs in ``make
signoff`` (the release 1.0 record). The top's partial run above, on the
same layout, read 4.41 mV (VDD) and 5.00 mV (VSS) at the spine's west end;
the whole run reads 5.28 and 5.72 mV, the figures that the ECO script's own
estimate on a copy of the routed top had given. We have not traced the
difference between the two runs, and the whole run's figures stand. The
sum of the two levels' worst drops falls from 1.54% to 1.11% of the supply
on VDD and from 1.51% to 1.21% on VSS, against the 2.4% that both levels
share at the virus power.
The maps after the ECO are ``runs/pictures/ir_rsm_slice_eco_*.png`` and
``ir_rsm_top_eco_*.png``, beside the maps before it.

Timing and skew, from sign-off on each level and from the own flat check
across the hierarchy (``make flat-timing`` and ``make clock-skew`` on the
netlists and SPEFs of the sign-off runs):

=================================  ==================  ==================
figure                             before (S14, T10)   after (S15, T11)
=================================  ==================  ==================
slice setup, func SS               +25.1 ps            +25.1 ps
slice hold, func FF                +12.2 ps            +12.2 ps
slice clock skew (sign-off)        46.1 ps             46.1 ps
top setup, func SS                 +30.5 ps            +30.4 ps
top hold, func FF                  +12.3 ps            +12.1 ps
top clock skew (sign-off)          52.5 ps             52.5 ps
flat setup / hold                  +23.6 / +12.2 ps    +23.6 / +12.2 ps
core-clock skew across the         83.8, 67.8,         83.3, 68.0,
hierarchy, slow, typical, fast     87.0 ps             87.1 ps
=================================  ==================  ==================

The slice's slack moved by less than 0.1 ps and the top's by 0.2 ps at
most. The slice's clock insertion
in its Liberty views is unchanged (242.3 to 320.4 ps at SS, 163.7 to
235.9 ps at FF).

What failed or went unchecked
-----------------------------

- The first frozen check of the slice failed on its configuration (see
  above); it passed once ``layers`` named the layers to keep.
- 1,955 of the slice's 3,340 rail ends at a halo still have no stack: M2
  to M4 are taken there by signal wires or pins. We did not check which
  of them lie under the new worst places.
- The 256x32 memory of ``u_slot_aux`` has one strap pair in its halo, and
  its column reads about 2.5 mV on VDD, close to the new worst. The ECO
  added no strap in the slice's halos, so that column keeps its one pair.
- At the top, 66 VSS M5 joins (all of those at the spine's west end, where
  signal wires hold the M5 tracks) and 43 M7 pieces found no free track and
  were left out. The top's VSS worst stays at the spine's west end, at
  0.817% against the goal of 0.9%.
- The top's clock buffers at the spine's west end were not moved, for the
  reason given above.
- The drops are static, at the virus power, with ideal supplies at the bump
  points; dynamic drop and electromigration were not run. They rest on the
  memories' typical-only view and on the locked memory power, which sign-off
  adds to the Liberty power (pending row ``limits-macro-power``), so they
  are estimates and, on the memories' share, pessimistic.
- DRC ran on the windows that sign-off draws, not on the whole die, in the
  whole runs of ``make signoff`` (the release record).

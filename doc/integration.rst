Integration notes
=================

Ericeira-RSM is delivered as one hard block, ``rsm_top``, of 844.13 um by
615.06 um, which contains eight hardened ``rsm_slice`` blocks of 96.12 um by
575.64 um. It sits in the
strip beside the packet buffer, with the offload engine against its west
edge and the host delivery path leaving from its east edge. The ports and
their behaviour are specified in the Ericeira-RSM interface, and the design
and its budgets in the Ericeira-RSM specification.

Views
-----

The hand-off is the final design, after the hot-spot ECO of each level
(runs S15 and T11). ``make handoff`` collects it under
``build/handoff/rsm_slice/`` and ``build/handoff/rsm_top/`` from the ECO
stages' views and the two levels' sign-off runs, and fails if any file is
missing. ``make signoff`` builds all of it from a clean checkout and
collects it as its last step. Views are not committed. NAME below is
``rsm_slice`` or ``rsm_top``.

=================  ============================  ==========================================
view               file                          use
=================  ============================  ==========================================
layout             ``NAME.gds``                  merged with the standard cells and, in the
                                                 top, the slice's GDS; the SRAMs are empty
                                                 cells, as the kit ships no SRAM layout
abstract           ``NAME.lef``                  placement and routing of the chip: outline,
                                                 pins, supply pins and obstructions
timing             ``NAME_ss.lib``,              chip timing, one file per corner: SS 0.63 V
                   ``NAME_tt.lib``,              100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
                   ``NAME_ff.lib``
netlist            ``NAME.v``                    gate-level simulation, equivalence and
                                                 flat timing; scan chains stitched
parasitics         ``NAME_ss.spef``,             flat timing with the netlist; one file per
                   ``NAME_tt.spef``,             corner (ASAP7 has one set of rules, so the
                   ``NAME_ff.spef``              three are equal)
constraints        ``NAME_func.sdc``,            the committed constraints of each mode, as
                   ``NAME_shift.sdc``            read by the layout tool
power activity     ``NAME_virus_activity.tcl``   switching activity of every net in the
                                                 power-virus run of the testbench, as the
                                                 sign-off command's power check derived it,
                                                 for the chip's own power and IR analysis
IR results         ``ir/VDD.voltage.csv``,       voltage of every supply pin and current of
                   ``ir/VSS.voltage.csv``,       every grid resistor from the level's
                   ``ir/*.current.csv``,         sign-off IR run, with the worst drop of each
                   ``ir/summary.txt``            rail and where it lies
verdict            ``signoff_verdict.txt``       the verdict of the level's whole sign-off
                                                 run, and whether it used the release bars
=================  ============================  ==========================================

Each Liberty file is written in a session that holds only that corner, and
from constraints that leave out the clock port's driving cell. Otherwise that
cell's delay would be counted into every arc of the view. Figures that rest
on the SRAM models, which have a typical view only, are estimates.

The frozen design's views (``make views-slice`` and ``make views-top``, under
``build/rsm_slice/views/`` and ``build/rsm_top/views/``) still build, but
they are not the hand-off.

Placement
---------

The eight slices stand in one row over the spine, ``u_slice_0`` at the west
end, all in the same orientation with their ports on their south edges. The
slice pitch is 104.544 um (96.12 um of slice and an 8.42 um channel). The
exact positions come from the top's floorplan and are fixed at RTL freeze.

=========  ========================================  ==============
edge       interface                                 pin layers
=========  ========================================  ==============
west       ingress and acknowledge reports           M4, M6
east       egress                                    M4, M6
north      APB                                       M5, M7
south      clocks, resets, test and scan             M5, M7
=========  ========================================  ==============

The ingress and egress pins are grouped at the south ends of their edges,
next to the spine. Signals inside the block route up to M7, and M8 and M9
carry its power mesh. The LEF's obstructions show what is left for the
chip.

Inside the block, each slice has all its pins on its south edge, on M3 and
M5, facing the spine. Slices route up to M5, and the top's signals cross
over them on M6 and M7.

Power
-----

The block has one supply, VDD, and one ground, VSS.

- Each slice brings its supply out as M6 straps, and the top's M7 straps land
  on them.
- The top's M8 and M9 mesh runs under the bumps, and each bump feeds the M9
  straps of its own rail under its pad.
- The block's grid and its IR analysis assume one bump array at a 50 um
  pitch over the block, carrying VDD and VSS in a checkerboard, centred on
  the die: 17 columns from x = 22.06 um and 12 rows from y = 32.53 um, with
  VDD where column and row add up to an even number.

The static drop from the bumps to any cell is at most 2.4% of the supply
under the power-virus workload, which is 3% at 1.25 times that power. The
drop in the package and the bumps themselves is outside this figure and is
the chip's.

Clocks and resets
-----------------

The integrator provides:

- ``clk`` at 1.0 GHz. The block's clock tree starts at its ``clk`` pin on the
  south edge. The chip's tree should balance that pin against the block's
  clock insertion delay, which is reported with the views.
- ``pclk`` at 100 MHz, asynchronous to ``clk``.
- ``rst_n`` and ``presetn``, active low. Each may be asserted at any time,
  alone or with the other, and is released through a synchronizer inside the
  block. ``rst_n`` must stay low for at least five rising edges of ``clk``,
  and ``presetn`` for at least four ``pclk`` cycles, while its clock runs,
  because the registers take the synchronized reset on a clock edge.
- ``scan_en`` and ``test_mode`` tied low in functional operation.

After ``rst_n`` rises, the block keeps ``ing_ready`` low for the 256-cycle
initialization sweep of the slices. Connections can be opened over APB once
STATUS shows all slices initialized. A command written earlier is held and
carried out after the sweep.

Port timing
-----------

Each port is registered next to its pin. The chip's paths to and from the
pins must fit in these budgets, counted from the mean clock arrival at the
block's port registers:

=============================  ==========================================
ports                          time outside the block
=============================  ==========================================
``ing_*``, in and out          400 ps of the 1.0 ns period
``egr_*``, in and out          500 ps of the 1.0 ns period
``apb_*``, in and out          4 ns of the 10 ns period
=============================  ==========================================

Offload engine
--------------

The offload engine must:

- keep the ingress rules of the interface, with segments of 1 to 1,024
  bytes, and open each connection over APB before sending on it,
- resend a connection's bytes from ``ing_ack_seq`` when it gets an
  acknowledge report,
- also resend on a timer, because reports are best effort and are lost
  when a slice's report FIFO is full (``ACK_LOST`` counts them),
- send the same byte values on every resend,
- ignore reports for a connection that it has closed, whose sequence number
  is not specified.

When a slice is short of cells, the first connection whose in-order data
does not fit is granted the reserve, and its segment is cut back to the end
of its current piece and to the free cells. The rest is reported as
trimmed, and the engine resends it (specification, section Window,
islands, drops and ownership). Since the fix of Design review, R14, this
makes progress whatever segment sizes the engine resends.

The host side must take whole pieces and rebuild long messages from their
``egr_piece`` flags and ``egr_msg_len``. Holding ``egr_ready`` low fills the
slices' queues, and then the ingress stops too.

Test
----

The block has 37 scan chains on ``scan_in[36:0]`` and ``scan_out[36:0]``,
assigned as in the interface, section Ports of rsm_top. Bits 0 to 35 shift
on ``clk`` and bit 36 on ``pclk``. Shift runs both clocks at 10 ns with
``scan_en`` and ``test_mode`` high and both resets held high. ``test_mode``
bypasses the reset synchronizers, so the resets act straight from the pins in
test. Chain lengths are set when the chains are stitched after placement,
and are given in the netlist view.

The slice as a block
--------------------

Chip integration that reuses ``rsm_slice`` alone takes these figures from
its post-ECO views (run S17):

- Ports: every port is registered next to its pin, and each side of the
  boundary owns half of the period: 500 ps outside the slice for every
  input and output, counted from the mean clock arrival at the slice's
  port registers (``rsm_slice_func.sdc``). Inputs are taken as driven by a
  BUFx2 and outputs as loaded by 5 fF.
- Clock: the Liberty views give a minimum period of 986.2 ps at SS, 768.4
  ps at TT and 660.6 ps at FF. The clock insertion from the ``clk`` pin,
  with an ideal edge, is 258.0 to 332.4 ps at SS, 206.8 to 277.0 ps at TT
  and 178.6 to 248.7 ps at FF (min and max clock tree paths, rise and
  fall); sign-off measures 39.4 ps of skew inside the slice.
- Power: 112.8 mW on the power-virus workload at TT, of which the memories
  take 72.9 mW (locked memory power added to their Liberty power, so an
  estimate) and the clock 7.8 mW; leakage 1.8 mW.
- IR: the slice's worst static drop under the virus is 0.41% on VDD and
  0.349% on VSS of its 0.8% share, over its M6 supply straps.

Status
------

This section gives the sign-off state of each level at hand-off.

- Slice: S17, the hot-spot ECO on S16 (the RTL with the interface mends).
  Its whole sign-off run of the ECO configuration under the release bars
  ended SIGNOFF PASS: setup +11.5 ps, hold +9.3 ps, 112.8 mW on the virus
  workload, IR drop 0.41% (VDD) and 0.349% (VSS) against the slice's 0.8%
  share. The GDS holds the SRAMs as empty cells.
- Top: T15, the hot-spot ECO on T14, built with S17's views on the
  checkerboard bump array, with M8 and M9 covered by straps of both rails.
  Its whole sign-off run of the ECO configuration under the release bars
  ended SIGNOFF PASS: setup +24.2 ps, hold +12.8 ps, 920.7 mW on the virus
  workload, IR drop 0.832% (VDD) and 0.780% (VSS) against the top's 1.6%
  share, with each slice at the 112.8 mW of its own run.
- Release 1.0 (S15, T11, on the earlier RTL and a bump lattice per rail)
  signed off at both levels (the release record).
- Across the hierarchy the core clock's late arrivals spread over 69.9,
  80.2 and 95.1 ps at the slow, typical and fast corners, against 100 ps.
  The slices' trees scale less between corners than the top's, so the
  spine is aligned to split the spread between the slow and fast corners.
  An integrator timing the die flat sees this skew, and the port budgets of
  the top count from the top's own mean arrival.

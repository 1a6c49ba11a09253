IR hot spots of the slice
=========================

The routed slice passed sign-off's ir check under the power virus, with
both rails inside the slice's share of 0.8% (5.60 mV at 0.7 V):

::

  pass VDD: worst drop 3.84 mV, 0.548% at FILLER_2111_1360/VDD on M1 (74.57, 571.05) um; 0 of 897598 pins over the limit
  pass VSS: worst drop 4.17 mV, 0.596% at u_storage.u_cell_store.u_cell_bank_7.u_macro_clock_buffer/VSS on M1 (74.52, 570.78) um; 0 of 897598 pins over the limit

The power-grid section of the Ericeira-RSM specification plans an ECO of
added straps and vias where the IR runs show hot spots. This record names
those hot spots in the slice, from the voltage and current files of that
run (``build/signoff_runs/rsm_slice/ir``), the power list it solved with,
and the special nets and placement of the routed DEF.

Maps
----

``make ir-maps`` drew both rails (``runs/pictures/ir_rsm_slice_VDD.png``
and ``ir_rsm_slice_VSS.png``). The drop is low almost everywhere: the mean
over all pins is 0.20 mV on each rail. The maps show no broad region near
the limit, only single rail segments, and each of the worst ones lies on
the channel side of a memory column.

Where the grid is thin
----------------------

The slice's M5 pairs stand every 5.4 um, with VSS 0.192 um west of VDD, and
the M6 pairs that are the slice's pins stand every 5.4 um across the whole
slice. The rows of the central channel stop at the memories' 2 um halo, at
x = 19.87 um in the west and 76.25 um in the east. The pair that falls in
each halo (VSS 18.28 and VDD 18.47 um, VSS 77.68 and VDD 77.87 um) runs the
whole height and takes vias to M6, but no rail lies under it. The last
pair that takes the rails is at 23.68 and 23.87 um in the west and at
72.28 and 72.47 um in the east. Along each column, beside the banks and
the control memories, the last 3.8 to 4.0 um of every row therefore hangs
off one V2 to V4 stack through the 18 nm M1 and M2 rails. We call these
bands the west and east strips.

=====  ==========================  ============================
rail   stub in the west strip      stub in the east strip
=====  ==========================  ============================
VDD    4.00 um (23.87 to 19.87)    3.78 um (72.47 to 76.25)
VSS    3.81 um (23.68 to 19.87)    3.97 um (72.28 to 76.25)
=====  ==========================  ============================

Of the pins that drop more than 2 mV, 599 of 651 on VDD and 596 of 696 on
VSS lie in the two strips between y = 101 and 573 um.

Hot spots
---------

``scripts/ir_map.py`` with ``--clusters 12`` gave the places below. A
place is the worst pin and every pin within 10 um, and in each the pins
within 90% of its peak lie on one rail, over 1.3 to 2.1 um of the strip.
The instance is the one that draws nearly all the current of its rail
segment in the strip, with its power from the run's power list.

VDD:

==  ==========================  ================  ============  ==============================================
#   place                       x, y (um)         drop          cause
==  ==========================  ================  ============  ==============================================
1   east strip, top of bank 7   74.52, 571.05     3.84 mV       bank 7's memory clock buffer (BUFx24, 31.6 uW)
                                                  (0.548%)      on the 3.78 um stub
2   west strip, top of bank 0   21.38, 271.89     3.67 mV       bank 0's memory clock buffer (28.5 uW) on the
                                                  (0.525%)      4.00 um stub
3   west strip, top of bank 3   21.60, 527.85     3.62 mV       bank 3's memory clock buffer (30.3 uW)
4   west strip, top of bank 2   21.33, 442.53     3.54 mV       bank 2's memory clock buffer (27.9 uW)
5   west strip, top of          21.60, 186.57     3.53 mV       its memory clock buffer (28.7 uW)
    ``u_conn_state``
6   west strip, top of bank 1   21.60, 357.21     3.45 mV       bank 1's memory clock buffer (28.8 uW)
7   east strip, top of bank 6   74.52, 485.73     3.09 mV       bank 6's memory clock buffer (29.0 uW)
8   west strip, beside bank 1   21.17, 312.93     2.94 mV       ``clkbuf_7_13__f_clk`` (20.5 uW)
==  ==========================  ================  ============  ==============================================

VSS:

==  ==========================  ================  ============  ==============================================
#   place                       x, y (um)         drop          cause
==  ==========================  ================  ============  ==============================================
1   east strip, top of bank 7   74.52, 570.78     4.17 mV       bank 7's memory clock buffer (31.6 uW) on the
                                                  (0.596%)      3.97 um stub
2   west strip, top of bank 0   21.38, 271.62     3.43 mV       bank 0's memory clock buffer on the 3.81 um
                                                  (0.490%)      stub
3   west strip, top of bank 3   21.60, 527.58     3.36 mV       bank 3's memory clock buffer
4   west strip, top of bank 1   21.60, 356.94     3.33 mV       bank 1's memory clock buffer
5   east strip, top of bank 6   74.63, 485.46     3.33 mV       bank 6's memory clock buffer
6   west strip, top of          21.60, 186.30     3.26 mV       its memory clock buffer
    ``u_conn_state``
7   west strip, beside bank 1   21.17, 312.66     3.17 mV       ``clkbuf_7_13__f_clk``
8   east strip, top of          74.63, 186.30     3.11 mV       its memory clock buffer (29.5 uW)
    ``u_slot_ptr``
==  ==========================  ================  ============  ==============================================

Each memory's clock buffer stands at the channel-side corner of its
memory's north edge, next to the clock pin, and so at the far end of a
stub. The buffer draws little (28 to 32 uW, about 45 uA), but it draws it
through the rail. At hot spot 1 the current file shows 27.8 uA along the M2
rail from the stack at x = 72.39 um to the buffer at 74.55 um. That is
2.2 um of 18 nm M2, about 100 ohm at 0.832 ohm per square, so about 2.8 mV
of the 3.84 mV lies on the rail. The rest lies in the via stack and the
M5 strap up to the M6 strap. VDD drops more in the west and VSS in the
east, because VDD is the east strap of each pair, and its stub is the
longer one in the west.

The next places outside the strips are clock-tree buffers in the channel
(``clkbuf_leaf_125_clk``, 2.48 mV on VDD, and ``clkbuf_6_2_0_clk``, 2.47 mV
on VSS) and ``u_slot_aux``, the 256x32 memory, at 2.47 mV on VDD and 2.34 mV
on VSS. Only one strap pair crosses its 8.36 um width, against three over
each 256x128 memory, whose drop is 1.34 to 1.40 mV on both rails.

The memories draw 72.9 mW of the slice's 111.1 mW in the power list. Their
current flows into the M5 straps that cross their M4 pins, and none of the
worst places lies over a memory. Every M5 strap in the channel runs the
full height without a break in the current file, so the 256-bit buses in
the channel took no strap, and they are not a cause at these figures.

ECO trial
---------

The trial script (``eco/slice_straps.tcl``, since removed) took the
places that ``scripts/ir_map.py`` printed (``--clusters 12`` for each rail)
and, for each, found its rail, the nearest M5 strap of its net and the M6
straps above and below by query of the database. It added an M5 strap of the grid's 120 nm width from the
hot spot's rail to the nearer M6 strap of its net, on the free M5 track
nearest the hot spot, with a V5 via at the M6 end. Stacks land on the hot
spot's rail and on the other rails of the net that the strap crosses. They
are the grid's own V2 to V4 arrays, or single-cut vias where those do not
fit. A place counts as free when no signal wire, signal via or grid shape
comes within the spacing for the wider of the two shapes or within the
end-of-line keepout. No M6 was needed, because the M6 straps already stand
every 5.4 um.

We ran it on a copy of the routed slice, read from the DEF into OpenROAD,
with ``analyze_power_grid`` on both rails before and after the change in
the same session. The instance powers and layer resistances came from the
sign-off run's ``VDD.tcl``, and the slice's M6 pins were the sources. The
before figures equal sign-off's, but the after figures are our estimate,
not sign-off's figure:

=====  ==========  =======  ==========  ======  ================
rail   before      after    places      straps  pins over 2 mV
=====  ==========  =======  ==========  ======  ================
VDD    3.84 mV     3.67 mV  12          5       651 to 466
VSS    4.17 mV     3.43 mV  12          5       696 to 509
=====  ==========  =======  ==========  ======  ================

Where a strap went in, the place fell by half to three quarters:

==========================  ==============  ==============
place                       VDD (mV)        VSS (mV)
==========================  ==============  ==============
bank 7, east strip          3.84 to 1.29    4.17 to 1.12
bank 3, west strip          3.62 to 1.01    3.36 to 1.09
bank 2, west strip          3.54 to 1.64    3.09 to 1.55
``u_conn_state``, west      3.53 to 0.91    3.26 to 1.09
bank 6, east strip          3.09 to 1.55    3.33 to 1.66
==========================  ==============  ==============

The other 14 places were left alone, so the worst drop only moved to the
next of them (bank 0 on both rails). At each, no track had both a free M5
run to an M6 strap and room on M2 to M4 for a stack at the hot spot's
rail. The strips carry the memories' pin wiring. M5 in the west strip
beside bank 0 and the east strip beside bank 5 is about 71 to 74% used
(29% beside bank 7), M3 carries a wire on nearly every other track, and
beside bank 0 an M4 wire runs on the track next to the rail from 20.4 to
22.6 um.

The router's checker (``drt::check_drc``), over a box 2 um around each new
strap, found no fault before or after the change. A first version of the
script kept only each layer's plain spacing (24 nm on M5). The checker
then found 10 faults next to its 13 straps: nine M5 spacing faults,
because M5 needs 72 nm beside a wire wider than 25 nm, and one end-of-line
keepout on M4. The clearances above were added after that, and three
places lost their strap. Both solves report every shape of each net as
connected.

What followed
-------------

The 14 places that the trial could not reach needed tracks that the strips
do not have. The ECO that was made instead (runs S15, the record of the
hot-spot ECO) leaves M5 alone. It carries the rails on to the strap pairs
in the halos, where M2 to M4 are freer, and moves the clock buffers that
sat beyond the last stack onto it. The trial script was removed when that
ECO landed, and its figures above stay our estimates.

What was read and what was not
------------------------------

- Read: the run's ``VDD`` and ``VSS`` voltage and current files, the
  instance powers in its ``VDD.tcl``, and the special nets, tracks and
  placement of the slice's routed DEF. The ECO trial also read the signal
  wires near each place.
- The top has no ir output in the build folder yet, so its hot spots are
  not named here.
- Only static drop was read. The ir log gives 0.713 mA as the largest
  current in one resistor, and ASAP7 has no current limits to judge it by.
- The power list gives each 256x128 memory 6.85 to 6.94 mW and the 256x32
  memory 4.05 mW, above the 4.0 and 1.2 mW of the slice's power settings.
  The reason was not followed up.

Runs
====

Every run below was made on this machine with the flow in this repository.
Timing is the flow's own analysis at the slow corner (SS, 0.63 V, 100 C),
5% OCV and the SRAMs' typical-only view derated by 10%, so it is an estimate
until sign-off extracts the layout. Hold is at the fast corner after the
clock tree, and with ideal clocks before it. Area is the standard cells,
taps and macros over the core. A dash means the stage did not produce the
figure.

.. list-table::
   :header-rows: 1
   :widths: 6 8 14 9 9 8 8 6 14

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - utilization
   * - S1
     - slice
     - placement
     - -335
     - -2,239
     - -
     - -
     - -
     - -
   * - S2
     - slice
     - placement
     - -180
     - -611
     - -
     - -
     - -
     - -
   * - S3
     - slice
     - placement
     - -53
     - -24
     - -
     - -
     - -
     - -
   * - S4
     - slice
     - placement
     - -73
     - -55
     - -9
     - -
     - -
     - 53%
   * - S5
     - slice
     - detailed route
     - -5
     - -0.15
     - 13
     - -
     - 0
     - 53%
   * - S6
     - slice
     - detailed route, GDS
     - +2.5
     - 0
     - 4.7
     - 0
     - 0
     - 53%
   * - S7
     - slice
     - detailed route, GDS, views
     - +0.8
     - 0
     - 13.2
     - 0
     - 0
     - 53%
   * - S8
     - slice, depth 8
     - detailed route, GDS, views
     - -10.3
     - -0.17
     - 13.9
     - -
     - -
     - 54%
   * - S9
     - slice, depth 8
     - detailed route, GDS, views
     - +21.1
     - 0
     - 13.3
     - 0
     - 0
     - 53%
   * - S10
     - slice, depth 8
     - detailed route, GDS, views
     - +9.9
     - 0
     - 13.8
     - -
     - -
     - 53%
   * - S11
     - slice, depth 8
     - GDS, views, whole sign-off
     - +9.9
     - 0
     - 13.7
     - 7 tracks (global), 0 after detailed routing
     - 0
     - 53%
   * - T1
     - top
     - placement
     - -230
     - -242
     - -6
     - -
     - -
     - 15% outside the slices
   * - T2
     - top
     - global route
     - -14.6
     - -0.03
     - 10.2
     - 1,875 tracks
     - -
     - 16% outside the slices
   * - T3
     - top
     - detailed route, GDS, views
     - -101.7
     - -23.4
     - 15.9
     - 643 tracks (global), 0 after detailed routing
     - 0
     - 15% outside the slices
   * - T4
     - top
     - detailed route, GDS, views, whole sign-off
     - +21.2
     - 0
     - 14.6
     - 510 tracks (global), 0 after detailed routing
     - 0
     - 15% outside the slices
   * - S12
     - slice
     - detailed route (memory clock feed two levels up, skew bound 15 ps)
     - +16.8
     - 0
     - 13.7
     - -
     - 0
     - 53%
   * - T5
     - top
     - detailed route (hand-built slice clock tree, spine skew bound 25 ps)
     - +3.5
     - 0
     - 10.5
     - -
     - 0
     - -
   * - T6
     - top
     - detailed route, GDS, views (50 ps more hold at the top's scan outputs)
     - +45.0
     - 0
     - 14.1
     - 527 tracks (global), 0 after detailed routing
     - 0
     - 15% outside the slices

   * - S13
     - slice, R14 cut in two cycles
     - placement
     - -58.4
     - -32.7
     - -
     - -
     - -
     - -
   * - S14
     - slice, R14 fix
     - GDS, views, whole sign-off
     - +20.8
     - 0
     - 12.4
     - 0 after detailed routing
     - 0
     - 53%
   * - T7
     - top, with S14
     - detailed route, GDS, views
     - +30.3
     - 0
     - 12.7
     - 0 after detailed routing
     - 0
     - -
   * - T8
     - top, spine aligned by late-arrival skew
     - detailed route, GDS, views
     - +29.1
     - 0
     - 0.3
     - 266 tracks (global), 0 after detailed routing
     - 0
     - -
   * - T9
     - top, as T8 with the routed repair after the trim
     - detailed route, GDS, views
     - +29.1
     - 0
     - 14.4
     - 266 tracks (global), 0 after detailed routing
     - 0
     - -
   * - T10
     - top, as T9 with the nets behind output port buffers renamed
     - detailed route, GDS, views, whole sign-off
     - +29.1
     - 0
     - 14.4
     - 266 tracks (global), 0 after detailed routing
     - 0
     - -

   * - S15
     - slice, hot-spot ECO on S14
     - GDS, views, whole sign-off
     - +25.1 (sign-off)
     - 0
     - 12.2 (sign-off)
     - 0 after the incremental route
     - 0
     - 53%
   * - T11
     - top, hot-spot ECO on T10, with S15
     - GDS, views, whole sign-off
     - +30.4 (sign-off)
     - 0
     - 12.1 (sign-off)
     - no routing (metal-only ECO)
     - 0
     - -
   * - S16-1
     - slice, RTL with the mends of the reserve grant, fences and reader
     - GDS, views
     - -62.6
     - -53.0
     - 11.8
     - 0 after detailed routing
     - 0
     - 54%
   * - S16-2 to S16-6
     - slice, the RTL bisected (release RTL with some of the mends)
     - clock tree, two of them routed
     - -101.3 to -4.9 (clock tree)
     - -
     - -
     - -
     - -
     - -
   * - S16
     - slice, final RTL with the new repair settings
     - GDS, views
     - +13.8
     - 0
     - 10.2
     - 0 after detailed routing
     - 0
     - 54%
   * - S17
     - slice, hot-spot ECO on S16
     - GDS, views, whole sign-off
     - see the record
     - -
     - -
     - 0 after the incremental route
     - -
     - 54%
   * - T12
     - top on one 50 um bump array, with S16
     - detailed route, GDS, views
     - +29.4
     - 0
     - 10.3
     - 232 (global), 0 after detailed routing
     - 0
     - -
   * - T13
     - top, hot-spot ECO on T12, with S17
     - GDS, views
     - see the record
     - -
     - -
     - no routing (metal-only ECO)
     - -
     - -
   * - T14
     - top, M8 and M9 covered, spine M5 at half pitch, with S16
     - detailed route, GDS, views
     - +21.0
     - 0
     - 13.2
     - 867 (global), 0 after detailed routing
     - 0
     - -
   * - T15
     - top, hot-spot ECO on T14, with S17
     - GDS, views, whole sign-off
     - see the record
     - -
     - -
     - no routing (metal-only ECO)
     - -
     - -

Records
-------

- `Slice size and the queue depth <slice_size.rst>`_ (S1 to S6)
- `Slice timing from placement to routing <slice_timing.rst>`_ (S1 to S6)
- `Byte rotation read past its vector <four_state_rotation.rst>`_
- `Completion latency of the spill case <latency_spill.rst>`_
- `Top area and placement <top_first_pass.rst>`_ (T1, T2)
- `Slice at queue depth 8 <slice_depth8.rst>`_ (S8 to S11)
- `Top through routing <top_routed.rst>`_ (T3, T4)
- `RTL freeze <rtl_freeze.rst>`_
- `First whole sign-off <signoff_first.rst>`_
- `Clock skew and hold across the hierarchy <clock_skew.rst>`_ (T5, S12, T6, T7 to T9)
- `make signoff from a clean checkout <signoff_make.rst>`_ (S11, T4)
- `Sign-off after a rebuild from nothing <signoff_rebuild.rst>`_ (S11, T4)
- `The top's whole sign-off run <signoff_top.rst>`_ (S11, T4)
- `Pending-store overflow assertion in the bench build <r15_overflow.rst>`_
- `Reserve progress (R14) <r14_reserve.rst>`_ (S13, S14)
- `Sign-off under the release bars <signoff_release.rst>`_ (S14, T10)
- `IR hot spots of the slice <ir_hotspots.rst>`_
- `IR hot spots of the top <ir_hotspots_top.rst>`_ (T10)
- `Hot-spot IR ECO <eco.rst>`_ (S15, T11)
- `Release 1.0 <release_1.0.rst>`_ (S15, T11)
- `Reserve grant, command order and contiguity <interface_mends.rst>`_ (S16-1 to S16, S17)
- `Top grid for the checkerboard bump array <top_grid.rst>`_ (T14, T15)

# MEMORY COLUMNS
# Listed from south to north, the control memories next to the ports and the
# cell banks farthest from them. Both columns start at one height above the
# port band. The memories' pins are on their own west edge, so the west column
# is mirrored to turn its pins to the channel as well.
set columns {
  west {MY {u_conn_state u_cell_bank_0 u_cell_bank_1 u_cell_bank_2 u_cell_bank_3}}
  east {R0 {u_slot_ptr u_slot_aux u_cell_bank_4 u_cell_bank_5 u_cell_bank_6 u_cell_bank_7}}
}
set gap $::env(MACRO_GAP)
set halo $::env(MACRO_HALO)

# place_macro moves each memory up by a fraction of a micron to put its pins
# on the M4 tracks, so every memory gets half a micron of allowance.
set allowance 0.5
set tallest 0.0
dict for {side plan} $columns {
  set height 0.0
  foreach name [lindex $plan 1] {
    set height [expr {$height + [[[find_macro $name] getMaster] getHeight] / double($dbu) + $gap + $allowance}]
  }
  set tallest [expr {max($tallest, $height)}]
}
set column_bottom [expr {$core_bottom + floor(($core_top - $core_bottom - $tallest) / $row_height) * $row_height}]

# Each column is aligned on its channel side, where the pins are.
dict for {side plan} $columns {
  lassign $plan orientation names
  set column_width 0.0
  foreach name $names {
    set column_width [expr {max($column_width, [[[find_macro $name] getMaster] getWidth] / double($dbu))}]
  }
  set channel_edge [expr {$side eq "west" ? $core_left + $column_width : $core_right - $column_width}]

  set y $column_bottom
  foreach name $names {
    set inst [find_macro $name]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set x [expr {$side eq "west" ? $channel_edge - $width : $channel_edge}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set top [expr {[[$inst getBBox] yMax] / double($dbu)}]
    set y [expr {$core_bottom + ceil(($top + $gap - $core_bottom) / $row_height) * $row_height}]
  }

  # A hard blockage over the column, its gaps and its halo keeps cells out.
  set x_low [expr {$side eq "west" ? $core_left : $channel_edge - $halo}]
  set x_high [expr {$side eq "west" ? $channel_edge + $halo : $core_right}]
  odb::dbBlockage_create $block [expr {round($x_low * $dbu)}] [expr {round(($column_bottom - $halo) * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round(min($top + $halo, $core_top) * $dbu)}]
}

# PINS
# Every port is on the south edge, in interface groups from west to east in
# the order of the spine: segments in, configuration, clock and test, events,
# messages out. Each group gets a stretch of the edge in proportion to its
# pin count.
set groups [list \
  segments {seg_valid seg_ready seg_sop seg_eop seg_conn* seg_seq* seg_bytes* seg_data*} \
  configuration {cfg_*} \
  control {clk rst_n test_mode scan_en scan_in* scan_out*} \
  events {evt_*} \
  messages {msg_valid msg_ready msg_sop msg_eop msg_last_bytes* msg_beats* msg_conn* msg_queue* msg_flags* msg_len* msg_piece* msg_data*}]

set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set edge_margin 1.0

set total 0
dict for {group patterns} $groups {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {![llength $matched]} {
      error "pin plan: $pattern matches no port"
    }
    lappend names {*}$matched
  }
  dict set group_pins $group $names
  incr total [llength $names]
}
if {$total != [llength [get_ports *]]} {
  error "pin plan: $total of [llength [get_ports *]] ports are in a group"
}

set start [expr {$die_left + $edge_margin}]
set usable [expr {$die_width - 2 * $edge_margin}]
dict for {group names} $group_pins {
  set end [expr {$start + $usable * [llength $names] / double($total)}]
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $start $end]
  set_io_pin_constraint -pin_names $names -group -order
  set start $end
}
place_pins -hor_layers M4 -ver_layers $::env(PIN_LAYERS)

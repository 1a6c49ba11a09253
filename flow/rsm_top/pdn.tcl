source flow/load.tcl
load_checkpoint $::env(SCAN_DIR) scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP ARRAY
# One array at the bump pitch, centred on the die with every pad inside it,
# carries both rails in a checkerboard. VDD takes the bumps whose column and
# row add up to an even number, VSS the others.
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set columns [expr {int(floor(($die_width - $pad) / $pitch)) + 1}]
set rows [expr {int(floor(($die_height - $pad) / $pitch)) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $pitch) / 2}]

set bumps {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    lappend bumps [list $net [expr {$first_x + $column * $pitch}] [expr {$first_y + $row * $pitch}]]
  }
}

# CORE GRID
# M1 and M2 follow the rows of the spine and channels, M5 and M6 strap them
# as in the slice. The slices block M1 to M6, so these stop at their halo.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(STRAP_M5_WIDTH) -spacing $::env(STRAP_M5_SPACING) \
  -pitch $::env(STRAP_M5_PITCH) -offset $::env(STRAP_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(STRAP_M6_WIDTH) -spacing $::env(STRAP_M6_SPACING) \
  -pitch $::env(STRAP_M6_PITCH) -offset $::env(STRAP_M6_OFFSET)

# M7 straps cross the whole core, over the slices too, where they take the
# slices' M6 pins. They use a tenth of the M7 tracks, which leaves the rest
# for the APB wires over the strip. They stop at the core's edge, because the
# north and south ports on M7 sit at the die's edge on any track, and
# straps carried to the boundary shorted ten of them.
add_pdn_stripe -grid core -layer M7 -width $::env(STRAP_M7_WIDTH) -spacing $::env(STRAP_M7_SPACING) \
  -pitch $::env(STRAP_M7_PITCH) -offset $::env(STRAP_M7_OFFSET)

# M8 AND M9
# Both layers carry only supply at the top. Each is covered from edge to
# edge by straps of the two rails in turn at the strap pitch, half of its
# area, so that the current of each bump spreads in both directions. The
# straps stand so that every bump column and row lies midway between two
# of them: a pad then covers BUMP_STRAPS straps of each rail, wherever the
# checkerboard puts its rail. Straps just under 1 um wide, 1 um apart,
# passed the deck; the grid generator drops wider ones at that spacing.
set strap_width $::env(BUMP_STRAP_WIDTH)
set strap_pitch $::env(BUMP_STRAP_PITCH)
set straps_per_pad $::env(BUMP_STRAPS)
foreach {layer first origin} [list M9 $first_x $core_left M8 $first_y $core_bottom] {
  foreach {net_name step} {VDD 0.5 VSS 1.5} {
    set offset [expr {fmod($first + $step * $strap_pitch - $origin, 2 * $strap_pitch)}]
    if {$offset < 0} { set offset [expr {$offset + 2 * $strap_pitch}] }
    add_pdn_stripe -grid core -layer $layer -nets $net_name -width $strap_width \
      -spacing [expr {2 * $strap_pitch - $strap_width}] -pitch [expr {2 * $strap_pitch}] \
      -offset $offset -extend_to_boundary
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The default via arrays from V5 up stand closer than the deck allows, so
# every connection above M5 gets an explicit cut pitch.
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch $::env(CUT_PITCH_V5)
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(CUT_PITCH_V6)
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $::env(CUT_PITCH_V7)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(CUT_PITCH_V8)

# SLICE GRID
# Only vias: the top's M7 straps land on each slice's M6 supply pins.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $::env(SLICE) \
  -halo "$::env(SLICE_HALO) $::env(SLICE_HALO) $::env(SLICE_HALO) $::env(SLICE_HALO)"
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $::env(CUT_PITCH_V6)

pdngen

# DOUBLED V6 ARRAYS
# Where a core M6 strap runs over a slice beside the slice's M6 obstruction,
# pdngen lands the M7 strap on it twice: a full array, and a one-row array on
# the 48 nm sliver left at the obstruction's edge, 8 nm from the first. The
# router's check counts each such pair of cuts (4,116 on the first routed
# top), so the one-row arrays next to a full one are removed.
set m6 [[ord::get_db_tech] findLayer M6]
set removed 0
foreach net_name {VDD VSS} {
  set full {}
  set slivers {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      set via [expr {[$box isVia] ? [$box getBlockVia] : "NULL"}]
      if {$via eq "NULL" || [$via getBottomLayer] ne $m6} {
        continue
      }
      if {[$box getDY] < round(0.1 * $dbu)} {
        lappend slivers $box
      } else {
        lappend full [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set reach [expr {round(0.05 * $dbu)}]
  foreach box $slivers {
    foreach other $full {
      lassign $other x_min y_min x_max y_max
      if {[$box xMax] > $x_min && [$box xMin] < $x_max \
          && [$box yMax] + $reach > $y_min && [$box yMin] - $reach < $y_max} {
        odb::dbSBox_destroy $box
        incr removed
        break
      }
    }
  }
}
puts "pdn: $removed one-row V6 arrays beside full ones removed"

# SPINE TOP ROWS
# The M5 straps of the spine end at its top row, short of the M6 strap just
# below the slices, so the top rows would reach M6 only through the strap
# 5.4 um lower, and their rails carry the current of the packed port
# buffers there. Each M5 strap is carried up over the next M6 strap of its
# net within 1.5 um and takes a V5 array on it, where that strap and the
# extension stay outside every slice.
set m5 [[ord::get_db_tech] findLayer M5]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SLICE)} { lappend slices [$inst getBBox] }
}
set carried 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m5_straps {}
  set m6_straps {}
  set via_use {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [$via getBottomLayer] eq $m5} { dict incr via_use $via }
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box getTechLayer] eq $m5 && [$box getDY] > [$box getDX]} { lappend m5_straps $rect }
      if {[$box getTechLayer] eq $m6 && [$box getDX] > [$box getDY]} { lappend m6_straps $rect }
    }
  }
  set via5 ""
  dict for {via count} $via_use {
    if {$via5 eq "" || $count > [dict get $via_use $via5]} { set via5 $via }
  }
  if {$via5 eq ""} { error "pdn: no V5 array on $net_name" }
  set via_top 0
  foreach box [$via5 getBoxes] {
    if {[$box getTechLayer] eq $m5} { set via_top [expr {max($via_top, [$box yMax])}] }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach strap $m5_straps {
    lassign $strap x0 y0 x1 y1
    set target ""
    foreach row $m6_straps {
      lassign $row a b c d
      if {$a > $x0 || $c < $x1 || $b <= $y1 || $b - $y1 >= round(1.5 * $dbu)} continue
      if {$target eq "" || $b < [lindex $target 1]} { set target $row }
    }
    if {$target eq ""} continue
    lassign $target a b c d
    set top [expr {max($d, ($b + $d) / 2 + $via_top)}]
    set inside 0
    foreach outline $slices {
      if {$x1 > [$outline xMin] && $x0 < [$outline xMax] && $top > [$outline yMin] && $y1 < [$outline yMax]} { set inside 1 }
    }
    if {$inside} continue
    odb::dbSBox_create $wire $m5 $x0 $y1 $x1 $top STRIPE
    odb::dbSBox_create $wire $via5 [expr {($x0 + $x1) / 2}] [expr {($b + $d) / 2}] STRIPE
    incr carried
  }
}
puts "pdn: $carried M5 straps carried up to the M6 strap above them"

check_power_grid -net VDD
check_power_grid -net VSS

# BUMP LIST
# Every bump must sit on an M9 strap of its own rail, so that sign-off can
# feed the grid there.
set m9 [[ord::get_db_tech] findLayer M9]
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
        dict lappend straps $net_name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
}

# One line per strap under a pad, with the strap's x and the bump's y.
set csv [open $::env(GRID_DIR)/bumps.csv w]
puts $csv "net,bump_x,bump_y,strap_x"
foreach bump $bumps {
  lassign $bump net_name x y
  set under [lsort -real -unique [lmap centre [dict get $straps $net_name] {
    expr {abs($centre - $x) <= $pad / 2 ? $centre : [continue]}
  }]]
  if {[llength $under] != $straps_per_pad} {
    error [format "pdn: %d M9 straps of %s under the bump at %.3f %.3f" [llength $under] $net_name $x $y]
  }
  foreach centre $under {
    puts $csv [format "%s,%.3f,%.3f,%.3f" $net_name $x $y $centre]
  }
}
close $csv
puts [format "pdn: %d bumps, %d columns by %d rows, first at %.3f %.3f" \
  [llength $bumps] $columns $rows $first_x $first_y]

# CHECKPOINT
save_checkpoint $::env(GRID_DIR) grid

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

# M9 columns and M8 rows run under every column and row of the array, each
# line a set of narrow straps of both rails in turn that spans most of a
# pad, so that every bump lands on the straps of its own rail in its line.
# The grid generator silently drops a strap that comes too close to another:
# 1.6 um straps were dropped even 1.4 um from one of the other rail, while
# straps just under 1 um wide stand 1 um apart.
set straps_per_line $::env(BUMP_STRAPS)
set strap_width $::env(BUMP_STRAP_WIDTH)
set strap_pitch $::env(BUMP_STRAP_PITCH)
set line_pitch $::env(BUMP_PITCH)
set span [expr {(2 * $straps_per_line - 1) * $strap_pitch + $strap_width}]

# Adds one strap of a rail on a layer at the bump pitch, the first centred
# on the given position.
proc add_lattice_straps {layer net_name position origin} {
  set width $::env(BUMP_STRAP_WIDTH)
  add_pdn_stripe -grid core -layer $layer -nets $net_name -width $width \
    -spacing [expr {$::env(BUMP_PITCH) - $width}] -pitch $::env(BUMP_PITCH) \
    -offset [expr {$position - $origin}] -extend_to_boundary
}

# The first line's straps, in order of position, alternating VDD and VSS.
proc line_straps {line} {
  set span [expr {(2 * $::env(BUMP_STRAPS) - 1) * $::env(BUMP_STRAP_PITCH) + $::env(BUMP_STRAP_WIDTH)}]
  set straps {}
  for {set strap 0} {$strap < 2 * $::env(BUMP_STRAPS)} {incr strap} {
    lappend straps [expr {$strap % 2 ? "VSS" : "VDD"}] \
      [expr {$line - $span / 2 + $::env(BUMP_STRAP_WIDTH) / 2 + $strap * $::env(BUMP_STRAP_PITCH)}]
  }
  return $straps
}

set first_column [expr {$first_x - floor(($first_x - $core_left) / $line_pitch) * $line_pitch}]
foreach {net_name position} [line_straps $first_column] {
  add_lattice_straps M9 $net_name $position $core_left
}

# SPINE
# The spine is lower than the bump pitch, so no M8 line would cross it. The
# M8 lines start above the spine instead, and below the first of them the
# spine and the slices' south ends get straps of both rails in turn at the
# strap pitch, which reach the M9 columns of either rail within a few
# microns of every cell.
set strip_bottom $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SLICE)} {
    set strip_bottom [expr {min($strip_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set row $first_y
while {$row - $span / 2 > $strip_bottom} {
  set row [expr {$row - $line_pitch}]
}
while {$row - $span / 2 < $strip_bottom} {
  set row [expr {$row + $line_pitch}]
}
foreach {net_name position} [line_straps $row] {
  add_lattice_straps M8 $net_name $position $core_bottom
}

set net_name VDD
set line [expr {$row - $span / 2 + $strap_width / 2 - $strap_pitch}]
while {$line - $strap_width / 2 >= $core_bottom} {
  set net_name [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  add_pdn_stripe -grid core -layer M8 -nets $net_name -width $strap_width \
    -spacing [expr {$line_pitch - $strap_width}] -pitch $line_pitch \
    -offset [expr {$line - $core_bottom}] -number_of_straps 1 -extend_to_boundary
  puts [format "pdn: spine strap of %s on M8 at %.3f um" $net_name $line]
  set line [expr {$line - $strap_pitch}]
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
  if {[llength $under] != $straps_per_line} {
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

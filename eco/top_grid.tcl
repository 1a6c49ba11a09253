read_db $::env(ECO_START)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set slice_master rsm_slice
set supplies {VDD VSS}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# SLICES
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} { lappend slices $inst }
}
if {$slices eq ""} { error "ECO: no instance of $slice_master" }

# EXISTING GRID
# Straps by net and layer, and per layer pair the via that the grid uses
# most, so that every added cut follows a definition that passed the deck.
set layers [dict create]
foreach name {M5 M6 M7 M8 M9} { dict set layers $name [$tech findLayer $name] }
set straps [dict create]
set via_use [dict create]
foreach name $supplies {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "ECO: no supply net $name" }
  foreach layer {M5 M6 M7 M8 M9} { dict set straps $name $layer {} }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL"} { dict incr via_use [list [[$via getBottomLayer] getName] $via] }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {![dict exists $layers $layer]} continue
      set tall [expr {[$box getDY] > [$box getDX]}]
      if {$tall != ([[dict get $layers $layer] getDirection] eq "VERTICAL")} continue
      dict set straps $name $layer [linsert [dict get $straps $name $layer] end \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  foreach layer {M5 M6 M7 M8} {
    if {[dict get $straps $name $layer] eq ""} { error "ECO: no $layer strap of $name" }
  }
}
set vias [dict create]
dict for {key count} $via_use {
  lassign $key bottom via
  if {![dict exists $vias $bottom] || $count > [lindex [dict get $vias $bottom] 1]} {
    dict set vias $bottom [list $via $count]
  }
}
dict for {bottom pair} $vias { dict set vias $bottom [lindex $pair 0] }
foreach bottom {M5 M6 M7 M8} {
  if {![dict exists $vias $bottom]} { error "ECO: the grid has no via from $bottom up" }
}

# Extent of a via's shapes on one layer, around its origin.
proc via_extent {via layer_name} {
  set extent {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] ne $layer_name} continue
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$extent eq ""} { set extent $rect; continue }
    lassign $extent a b c d
    set extent [list [expr {min($a, [lindex $rect 0])}] [expr {min($b, [lindex $rect 1])}] \
      [expr {max($c, [lindex $rect 2])}] [expr {max($d, [lindex $rect 3])}]]
  }
  if {$extent eq ""} { error "ECO: via [$via getName] has no shape on $layer_name" }
  return $extent
}

set m7_width [expr {[lindex [dict get $straps VDD M7] 0 2] - [lindex [dict get $straps VDD M7] 0 0]}]
set half [expr {$m7_width / 2}]
foreach {bottom top} {M6 M7 M7 M8} {
  lassign [via_extent [dict get $vias $bottom] $bottom] a b c d
  lassign [via_extent [dict get $vias $bottom] $top] e f g h
  if {max($c - $a, $g - $e) > $m7_width} {
    error "ECO: via [[dict get $vias $bottom] getName] is wider than the M7 strap"
  }
}

# CLEARANCE
# The spacing table gives the clearance of a shape by its width and run.
# On M5 to M7 its wide row (72 nm) also covers the end-of-line keepout and
# corner spacing of the kit's deck, which the database does not expose.
proc clearance {layer width length} {
  return [[dict get $::layers $layer] findV55Spacing $width $length]
}

# Every new wire is held to its layer's minimum width, maximum width and
# minimum area before it is made. The database gives the area in square
# microns or in square database units, depending on its version.
proc add_wire {swire layer x0 y0 x1 y1} {
  set tech_layer [dict get $::layers $layer]
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  if {$width < [$tech_layer getMinWidth] || ([$tech_layer hasMaxWidth] && $width > [$tech_layer getMaxWidth])} {
    error "ECO: $layer wire [um $x0] [um $y0] [um $x1] [um $y1] breaks the width rule"
  }
  set minimum [expr {[$tech_layer hasArea] ? [$tech_layer getArea] : 0}]
  if {$minimum < 1} { set minimum [expr {$minimum * $::dbu * $::dbu}] }
  if {$area < $minimum} {
    error "ECO: $layer wire [um $x0] [um $y0] [um $x1] [um $y1] is below the minimum area"
  }
  odb::dbSBox_create $swire $tech_layer $x0 $y0 $x1 $y1 STRIPE
}

# The vias are copied from the grid, and their cuts must still keep the cut
# layer's spacing. V5 and V6 carry theirs in a cut-class table that the
# database does not expose, so the deck's 45 nm stands in for it there.
set deck_cut_spacing [expr {round(0.045 * $dbu)}]
dict for {bottom via} $vias {
  if {$bottom ni {M5 M6 M7 M8} || ![$via hasParams]} continue
  set params [$via getViaParams]
  set needed [expr {max([[$params getCutLayer] getSpacing], $deck_cut_spacing)}]
  foreach {count spacing} [list [$params getNumCutCols] [$params getXCutSpacing] [$params getNumCutRows] [$params getYCutSpacing]] {
    if {$count > 1 && $spacing < $needed} { error "ECO: via [$via getName] has cuts [um $spacing] um apart" }
  }
}

# OBSTACLES
# Every signal shape on M5 to M9, the supply shapes of both nets, and the
# slices' outlines on M5 and M6, binned by micron along the layer's cross
# direction so that a long strap is checked against its own column or row.
set obstacles [dict create]

proc bin_range {layer x0 y0 x1 y1} {
  if {[[dict get $::layers $layer] getDirection] eq "VERTICAL"} {
    return [list [expr {$x0 / $::dbu}] [expr {$x1 / $::dbu}]]
  }
  return [list [expr {$y0 / $::dbu}] [expr {$y1 / $::dbu}]]
}

proc add_obstacle {layer x0 y0 x1 y1 {owner ""}} {
  if {![dict exists $::layers $layer]} return
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  set length [expr {max($x1 - $x0, $y1 - $y0)}]
  set space [clearance $layer $width $length]
  lassign [bin_range $layer $x0 $y0 $x1 $y1] first last
  for {set bin $first} {$bin <= $last} {incr bin} {
    dict lappend ::obstacles $layer,$bin [list $x0 $y0 $x1 $y1 $owner $space $width]
  }
}

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set signal_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          add_obstacle [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
      } else {
        add_obstacle [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
      incr signal_shapes
    }
  }
}
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      add_obstacle [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
foreach name $supplies {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        add_obstacle [[$via getBottomLayer] getName] {*}$rect $name
        add_obstacle [[$via getTopLayer] getName] {*}$rect $name
      } else {
        add_obstacle [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name
      }
    }
  }
}
foreach inst $slices {
  set outline [$inst getBBox]
  foreach layer {M5 M6} {
    add_obstacle $layer [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax] [$inst getName]
  }
}
puts "ECO: [llength $slices] slices, $signal_shapes signal shapes read"

# A box is free when no obstacle comes within the larger clearance of the
# two. Shapes of the given owners are passed over.
proc free {layer x0 y0 x1 y1 {owners {}}} {
  set own [clearance $layer [expr {min($x1 - $x0, $y1 - $y0)}] [expr {max($x1 - $x0, $y1 - $y0)}]]
  set reach [expr {$own + 1000}]
  lassign [bin_range $layer [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]] first last
  for {set bin $first} {$bin <= $last} {incr bin} {
    if {![dict exists $::obstacles $layer,$bin]} continue
    foreach obstacle [dict get $::obstacles $layer,$bin] {
      lassign $obstacle a b c d owner space
      if {$owner ne "" && $owner in $owners} continue
      set space [expr {max($space, $own)}]
      if {$x1 + $space > $a && $x0 - $space < $c && $y1 + $space > $b && $y0 - $space < $d} { return 0 }
    }
  }
  return 1
}

set counts [dict create]
proc count {key {amount 1}} {
  dict incr ::counts $key $amount
}

# SPINE TOP ROWS
# Where a supply M5 strap of the spine stops short of the M6 strap of its
# net just above it, the top rows reach M6 only through the strap below.
# The strap is carried up over that M6 strap and takes a V5 array on it,
# where M5 is free and the M6 strap lies outside every slice. The grid
# stage carries them before routing since T14, so that this part finds
# them carried; on a layout without that, signal wires on the neighbouring
# M5 tracks block most of these.
set via5 [dict get $vias M5]
lassign [via_extent $via5 M5] v5_x0 v5_y0 v5_x1 v5_y1
set m5 [dict get $layers M5]
foreach name $supplies {
  set net [$block findNet $name]
  foreach strap [dict get $straps $name M5] {
    lassign $strap x0 y0 x1 y1
    set centre [expr {($x0 + $x1) / 2}]
    set carried 0
    foreach other [dict get $straps $name M5] {
      if {[lindex $other 0] == $x0 && [lindex $other 2] == $x1 && [lindex $other 1] == $y1} { set carried 1 }
    }
    if {$carried} continue
    set target ""
    foreach row [dict get $straps $name M6] {
      lassign $row a b c d
      if {$a > $x0 || $c < $x1} continue
      if {$b > $y1 && $b - $y1 < 1500 && ($target eq "" || $b < [lindex $target 1])} { set target $row }
    }
    if {$target eq ""} continue
    lassign $target a b c d
    set row_centre [expr {($b + $d) / 2}]
    set top [expr {max($d, $row_centre + $v5_y1)}]
    set inside 0
    foreach inst $slices {
      set outline [$inst getBBox]
      if {$x1 > [$outline xMin] && $x0 < [$outline xMax] && $top > [$outline yMin] && $y1 < [$outline yMax]} { set inside 1 }
    }
    if {$inside} continue
    if {![free M5 $x0 $y1 $x1 $top [list $name]]} {
      puts "ECO: $name M5 strap at x = [um $centre] stays at y = [um $y1], M5 not free up to [um $top]"
      count skipped,M5
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    add_wire $swire M5 $x0 $y1 $x1 $top
    odb::dbSBox_create $swire $via5 $centre $row_centre STRIPE
    add_obstacle M5 $x0 $y1 $x1 $top $name
    puts "ECO: $name M5 strap at x = [um $centre] carried from y = [um $y1] to [um $top], [$via5 getName] at y = [um $row_centre]"
    count $name,M5
    count $name,V5
  }
}

# M7 STRAPS
# New M7 straps take the grid's width and stand on M7 tracks. A strap is
# cut into pieces around whatever blocks its track, and each piece lands on
# at least two M6 straps of its net.
set reach [expr {round(3.0 * $dbu)}]
set m7 [dict get $layers M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set via6 [dict get $vias M6]
set via7 [dict get $vias M7]
lassign [via_extent $via6 M6] v6_x0 v6_y0 v6_x1 v6_y1
lassign [via_extent $via6 M7] v6_top_x0 v6_top_y0 v6_top_x1 v6_top_y1
lassign [via_extent $via7 M7] v7_x0 v7_y0 v7_x1 v7_y1

# Free stretches of a column of M7 between y0 and y1, as a list of pairs.
proc free_stretches {x0 x1 y0 y1} {
  set own [clearance M7 [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  set blocked {}
  for {set bin [expr {($x0 - $own) / $::dbu - 1}]} {$bin <= ($x1 + $own) / $::dbu + 1} {incr bin} {
    if {![dict exists $::obstacles M7,$bin]} continue
    foreach obstacle [dict get $::obstacles M7,$bin] {
      lassign $obstacle a b c d owner space
      set space [expr {max($space, $own)}]
      if {$x1 + $space <= $a || $x0 - $space >= $c} continue
      lappend blocked [list [expr {$b - $space}] [expr {$d + $space}]]
    }
  }
  set stretches {}
  set start $y0
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span low high
    if {$low > $start} { lappend stretches [list $start [expr {min($low, $y1)}]] }
    set start [expr {max($start, $high)}]
    if {$start >= $y1} break
  }
  if {$start < $y1} { lappend stretches [list $start $y1] }
  return [lmap stretch $stretches { expr {[lindex $stretch 1] > [lindex $stretch 0] ? $stretch : [continue]} }]
}

# Pieces of a strap on a track: within each free stretch, from the first to
# the last pin row that it holds whole, two rows at least.
proc strap_pieces {track rows bottom top} {
  set pieces {}
  foreach stretch [free_stretches [expr {$track - $::half}] [expr {$track + $::half}] $bottom $top] {
    lassign $stretch low high
    set held {}
    foreach row $rows {
      lassign $row a b c d
      set middle [expr {($b + $d) / 2}]
      if {min($b, $middle + $::v6_top_y0) >= $low && max($d, $middle + $::v6_top_y1) <= $high} { lappend held $row }
    }
    if {[llength $held] < 2} continue
    set first [lindex [lsort -integer -index 1 $held] 0]
    set last [lindex [lsort -integer -index 1 $held] end]
    lappend pieces [list [lindex $first 1] [lindex $last 3] $held]
  }
  return $pieces
}

# Adds the pieces of one M7 strap with their V6 and V7 arrays.
proc add_strap {net track pieces where} {
  set name [$net getName]
  set x0 [expr {$track - $::half}]
  set x1 [expr {$track + $::half}]
  foreach piece $pieces {
    lassign $piece low high held_rows
    set swire [odb::dbSWire_create $net ROUTED]
    add_wire $swire M7 $x0 $low $x1 $high
    add_obstacle M7 $x0 $low $x1 $high $name
    foreach row $held_rows {
      lassign $row a b c d
      odb::dbSBox_create $swire $::via6 $track [expr {($b + $d) / 2}] STRIPE
    }
    set joined 0
    foreach row [dict get $::straps $name M8] {
      lassign $row a b c d
      set middle [expr {($b + $d) / 2}]
      if {$a > $x0 || $c < $x1 || $middle + $::v7_y0 < $low || $middle + $::v7_y1 > $high} continue
      odb::dbSBox_create $swire $::via7 $track $middle STRIPE
      incr joined
    }
    puts [format "ECO: %s: %s M7 strap at x = %s from y = %s to %s, %d %s on M6, %d %s on M8" \
      $where $name [um $track] [um $low] [um $high] [llength $held_rows] [$::via6 getName] \
      $joined [$::via7 getName]]
    count $name,M7
    count $name,V6 [llength $held_rows]
    count $name,V7 $joined
  }
}

# SPINE STRAPS
# Over the spine the cells reach an M7 strap along the 0.288 um M6 straps,
# up to 5.4 um. A strap of each net is added midway between two of its M7
# straps, on the free track that lands on the most spine M6 straps, with V6
# arrays on them and V7 arrays on the M8 straps of the net.
set spine_top [tcl::mathfunc::min {*}[lmap inst $slices { [$inst getBBox] yMin }]]
foreach name $supplies {
  set net [$block findNet $name]
  set rows {}
  foreach row [dict get $straps $name M6] {
    if {[lindex $row 1] < $spine_top} { lappend rows $row }
  }
  if {[llength $rows] < 2} { error "ECO: the spine has fewer than two M6 straps of $name" }
  set rows [lsort -integer -index 1 $rows]
  set bottom [lindex $rows 0 1]
  set top [lindex $rows end 3]
  set centres {}
  foreach strap [dict get $straps $name M7] {
    lassign $strap a b c d
    if {$b <= $bottom && $d >= $top} { lappend centres [expr {($a + $c) / 2}] }
  }
  set centres [lsort -integer $centres]
  foreach west [lrange $centres 0 end-1] east [lrange $centres 1 end] {
    if {$east - $west <= 2 * $reach} continue
    set point [expr {($west + $east) / 2}]
    set best ""
    foreach track $tracks {
      set distance [expr {abs($track - $point)}]
      if {$distance > ($east - $west) / 2 - $reach} continue
      set pieces [strap_pieces $track $rows $bottom $top]
      set held 0
      foreach piece $pieces { incr held [llength [lindex $piece 2]] }
      if {$held == 0} continue
      if {$best eq "" || $held > [lindex $best 0] || ($held == [lindex $best 0] && $distance < [lindex $best 1])} {
        set best [list $held $distance $track $pieces]
      }
    }
    set where "spine $name between [um $west] and [um $east]"
    if {$best eq ""} {
      puts "ECO: $where has no free M7 track"
      count skipped,M7
      continue
    }
    lassign $best held distance track pieces
    add_strap $net $track $pieces $where
  }
}

# SLICE STRAPS
# Sign-off draws a slice's current at the middle and both ends of each of
# its M6 pin rows. Each of these points that lies more than 3 um from an M7
# strap of its net gets a new strap on a free M7 track nearby, with V6
# arrays on the pin rows of the net and V7 arrays on the M8 straps of the
# net that it crosses. An end that faces the die's edge is left alone,
# because a strap there loads the M8 rows that carry the margin's cells to
# the first bump column, and those cells then drop more than the slice gains.
foreach inst $slices {
  set outline [$inst getBBox]
  set outer {}
  foreach {side beyond} {west xMax east xMin} {
    set facing 1
    foreach other $slices {
      set edge [[$other getBBox] $beyond]
      if {($side eq "west" && $edge <= [$outline xMin]) || ($side eq "east" && $edge >= [$outline xMax])} { set facing 0 }
    }
    if {$facing} { lappend outer $side }
  }
  foreach name $supplies {
    set net [$block findNet $name]
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { error "ECO: [$inst getName] has no $name pin" }
    set rows {}
    foreach item [$iterm getGeometries] {
      lassign $item layer rect
      if {$layer ne [dict get $layers M6] || [$rect dx] < [$outline dx] / 2} continue
      lappend rows [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    if {$rows eq ""} { error "ECO: [$inst getName] has no $name pin row on M6" }
    set rows [lsort -integer -index 1 $rows]
    set west [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]]
    set east [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]]
    set bottom [lindex $rows 0 1]
    set top [lindex $rows end 3]

    # A strap at the slice's edge lands on the rows with part of its width.
    set centres {}
    foreach strap [dict get $straps $name M7] {
      lassign $strap a b c d
      if {$c <= $west || $a >= $east || $b > $bottom || $d < $top} continue
      lappend centres [expr {(max($a, $west) + min($c, $east)) / 2}]
    }
    foreach {place point} [list west $west middle [expr {($west + $east) / 2}] east $east] {
      set nearest [expr {2 * ($east - $west)}]
      foreach centre $centres { set nearest [expr {min($nearest, abs($centre - $point))}] }
      if {$nearest <= $reach || $place in $outer} continue
      set where [expr {$place eq "middle" ? "[$inst getName] $name middle" : "[$inst getName] $name $place end"}]

      # The track whose pieces hold the most rows wins, the nearer on a tie.
      set best ""
      foreach track $tracks {
        if {$track - $half < $west || $track + $half > $east} continue
        if {$track + $v6_x0 < $west || $track + $v6_x1 > $east} continue
        set distance [expr {abs($track - $point)}]
        if {$distance >= $nearest - $reach} continue
        set pieces [strap_pieces $track $rows $bottom $top]
        set held 0
        foreach piece $pieces { incr held [llength [lindex $piece 2]] }
        if {$held == 0} continue
        if {$best eq "" || $held > [lindex $best 0] || ($held == [lindex $best 0] && $distance < [lindex $best 1])} {
          set best [list $held $distance $track $pieces]
        }
      }
      if {$best eq "" || [lindex $best 0] < [llength $rows] / 4} {
        puts "ECO: $where, [um $nearest] um from a strap, has no free M7 track within reach"
        count skipped,M7
        continue
      }
      lassign $best held distance track pieces
      add_strap $net $track $pieces "$where, [um $nearest] um from a strap"
      lappend centres $track
    }
  }
}

# CORE EDGES
# East of the last slice the margin reaches its M8 rows through the one M7
# strap at the slice's edge. Where a core edge lies more than 3 um from the
# nearest M7 strap of a net, a strap is added as near to the edge as the
# net's M6 straps allow.
set core [$block getCoreArea]
foreach name $supplies {
  set net [$block findNet $name]
  set rows {}
  foreach row [dict get $straps $name M6] {
    if {[lindex $row 2] - [lindex $row 0] > [$core dx] / 2} { lappend rows $row }
  }
  set rows [lsort -integer -index 1 $rows]
  set west [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 0 }]]
  set east [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 2 }]]
  set bottom [lindex $rows 0 1]
  set top [lindex $rows end 3]
  set centres [lsort -integer [lmap strap [dict get $straps $name M7] { expr {([lindex $strap 0] + [lindex $strap 2]) / 2} }]]
  foreach {side edge} [list west [$core xMin] east [$core xMax]] {
    set last [expr {$side eq "west" ? [lindex $centres 0] : [lindex $centres end]}]
    if {abs($edge - $last) <= $reach} continue
    set best ""
    foreach track $tracks {
      if {$track + $v6_x0 < $west || $track + $v6_x1 > $east || abs($track - $last) < $reach} continue
      if {($side eq "west") != ($track < $last)} continue
      set distance [expr {abs($track - $edge)}]
      set pieces [strap_pieces $track $rows $bottom $top]
      set held 0
      foreach piece $pieces { incr held [llength [lindex $piece 2]] }
      if {$held == 0} continue
      if {$best eq "" || $held > [lindex $best 0] || ($held == [lindex $best 0] && $distance < [lindex $best 1])} {
        set best [list $held $distance $track $pieces]
      }
    }
    set where "core $side edge $name, [um [expr {abs($edge - $last)}]] um from a strap"
    if {$best eq ""} {
      puts "ECO: $where has no free M7 track"
      count skipped,M7
      continue
    }
    lassign $best held distance track pieces
    add_strap $net $track $pieces $where
  }
}

# SPINE COLUMNS
# A rail with no bump over the spine (ECO_SPINE_COLUMN_NETS) carries the
# spine's current up the M9 straps of each of its columns to the first bump
# row above. Straps of the grid's own M9 width, which passed the deck, at
# their wide spacing fill the free M9 beside every column, from the lowest
# M8 strap of the rail to the top of that first row, with the grid's V8
# arrays on every M8 strap of the rail that they cross.
set spine_column_nets $::env(ECO_SPINE_COLUMN_NETS)
set m9 [dict get $layers M9]
set via8 [dict get $vias M8]
lassign [via_extent $via8 M8] v8_x0 v8_y0 v8_x1 v8_y1
lassign [via_extent $via8 M9] v9_x0 v9_y0 v9_x1 v9_y1
foreach name $spine_column_nets {
  set net [$block findNet $name]
  if {[dict get $straps $name M9] eq ""} { error "ECO: no M9 strap of $name" }
  set m9_width [tcl::mathfunc::min {*}[lmap strap [dict get $straps $name M9] { expr {[lindex $strap 2] - [lindex $strap 0]} }]]
  if {$v9_x1 - $v9_x0 > $m9_width} { error "ECO: via [$via8 getName] is wider than [um $m9_width] um" }
  set rows [lsort -integer -index 1 [dict get $straps $name M8]]
  set low [lindex $rows 0 1]
  set high ""
  set previous ""
  foreach row $rows {
    lassign $row a b c d
    if {$high ne "" && $b - $previous > $strap_gap} break
    if {$high ne ""} { set high $d; set previous $d; continue }
    if {$b >= $spine_top} { set high $d; set previous $d; set strap_gap [expr {2 * ($d - $b)}] }
  }
  if {$high eq ""} { error "ECO: no M8 strap of $name above the spine" }

  set columns {}
  foreach strap [lsort -integer -index 0 [dict get $straps $name M9]] {
    lassign $strap a b c d
    if {$b > $low || $d < $high} continue
    if {$columns ne "" && $a - [lindex $columns end 1] < 2 * ($c - $a)} {
      lset columns end 1 $c
    } else {
      lappend columns [list $a $c]
    }
  }
  if {$columns eq ""} { error "ECO: no M9 column of $name over the spine" }

  set space [clearance M9 $m9_width [expr {$high - $low}]]
  set die [$block getDieArea]
  foreach column $columns {
    lassign $column column_west column_east
    foreach {side step} {west -1 east 1} {
      set x [expr {$step < 0 ? $column_west - $space - $m9_width : $column_east + $space}]
      while {$x >= [$die xMin] && $x + $m9_width <= [$die xMax] && [free M9 $x $low [expr {$x + $m9_width}] $high]} {
        set swire [odb::dbSWire_create $net ROUTED]
        add_wire $swire M9 $x $low [expr {$x + $m9_width}] $high
        add_obstacle M9 $x $low [expr {$x + $m9_width}] $high $name
        set centre [expr {$x + $m9_width / 2}]
        set joined 0
        foreach row $rows {
          lassign $row a b c d
          set middle [expr {($b + $d) / 2}]
          if {$middle + $v8_y0 < $b || $middle + $v8_y1 > $d || $middle < $low || $middle > $high} continue
          if {$a > $centre + $v8_x0 || $c < $centre + $v8_x1} continue
          odb::dbSBox_create $swire $via8 $centre $middle STRIPE
          incr joined
        }
        puts [format "ECO: %s column at x = %s to %s, %s side: %s M9 strap at x = %s from y = %s to %s, %d %s on M8" \
          $name [um $column_west] [um $column_east] $side $name [um $centre] [um $low] [um $high] $joined [$via8 getName]]
        count $name,M9
        count $name,V8 $joined
        set x [expr {$x + $step * ($m9_width + $space)}]
      }
    }
  }
}

# SUMMARY
foreach name $supplies {
  set line "ECO: $name added"
  foreach kind {M5 V5 M7 V6 V7 M9 V8} {
    append line " $kind [expr {[dict exists $counts $name,$kind] ? [dict get $counts $name,$kind] : 0}]"
  }
  puts $line
}
foreach kind {M5 M7} {
  if {[dict exists $counts skipped,$kind]} { puts "ECO: [dict get $counts skipped,$kind] $kind additions left out, no free track" }
}

# ECO_OUT is the stem of the database and DEF written.
write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def

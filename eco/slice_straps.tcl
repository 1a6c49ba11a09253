# HOT SPOTS
# ECO_MAPS lists the printed outputs of scripts/ir_map.py, one file a rail.
set hot_spots {}
foreach map $::env(ECO_MAPS) {
  set stream [open $map]
  set net ""
  foreach line [split [read $stream] \n] {
    regexp {ir/(\S+)\.voltage\.csv:} $line -> net
    if {[regexp {^\s*\d+\s+[\d.]+\s+[\d.]+\s+([\d.]+)\s+([\d.]+)\s} $line -> x y]} {
      if {$net eq ""} { error "$map names no rail ahead of its hot spots" }
      lappend hot_spots [list $net $x $y]
    }
  }
  close $stream
}
if {$hot_spots eq ""} { error "no hot spots in $::env(ECO_MAPS)" }

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { lappend supplies $net }
}

# With ECO_ESTIMATE set to a folder, each rail is solved before and after
# the change, with the instance powers that the caller has set.
proc estimate {stage} {
  if {![info exists ::env(ECO_ESTIMATE)]} return
  foreach net $::supplies {
    set name [$net getName]
    analyze_power_grid -net $name -voltage_file $::env(ECO_ESTIMATE)/${stage}_$name.voltage.csv
  }
}

estimate before

# EXISTING GRID
# Per net, the M2 rails, the vertical M5 straps and the M6 straps, and one
# via of each kind from the grid's own stacks.
set layers [dict create]
foreach name {M2 M3 M4 M5 M6} { dict set layers $name [$tech findLayer $name] }
set vias [dict create]
set grid [dict create]
foreach net $supplies {
  set name [$net getName]
  foreach kind {M2 M5 M6} { dict set grid $name,$kind {} }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL"} {
          set bottom [[$via getBottomLayer] getName]
          if {![dict exists $vias $bottom]} { dict set vias $bottom $via }
        }
        continue
      }
      set kind [[$box getTechLayer] getName]
      if {$kind ni {M2 M5 M6}} continue
      set tall [expr {[$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]}]
      if {($kind eq "M5") != $tall} continue
      dict lappend grid $name,$kind [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach bottom {M2 M3 M4 M5} {
  if {![dict exists $vias $bottom]} { error "the grid has no via from $bottom up" }
}

# Only shapes within 6 um of a hot spot are kept. That covers an M6 pitch
# up and down and the stub across.
set boxes {}
foreach spot $hot_spots {
  lassign $spot name x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  lappend boxes [list [expr {$x - 6 * $dbu}] [expr {$y - 6 * $dbu}] [expr {$x + 6 * $dbu}] [expr {$y + 6 * $dbu}]]
}

# OBSTACLES
# Every shape on M2 to M5 near a hot spot, signal wires and both nets'
# grid, binned by micron of y. Each keeps the clearance it needs: the
# spacing for its width, which is 72 nm on M4 and M5 for wires wider than
# 25 nm, and at least the end-of-line keepout, which the plain spacing
# misses.
proc clearance {layer x0 y0 x1 y1} {
  set tech_layer [dict get $::layers $layer]
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  set length [expr {max($x1 - $x0, $y1 - $y0)}]
  set space [$tech_layer getSpacing $width $length]
  foreach rule [$tech_layer getTechLayerEolKeepOutRules] { set space [expr {max($space, [$rule getForwardExt])}] }
  return $space
}

proc in_boxes {x0 y0 x1 y1} {
  foreach box $::boxes {
    lassign $box a b c d
    if {$x1 > $a && $x0 < $c && $y1 > $b && $y0 < $d} { return 1 }
  }
  return 0
}

proc add_obstacle {layer x0 y0 x1 y1 {owner ""}} {
  if {$layer ni {M2 M3 M4 M5} || ![in_boxes $x0 $y0 $x1 $y1]} return
  set space [clearance $layer $x0 $y0 $x1 $y1]
  for {set bin [expr {$y0 / $::dbu}]} {$bin <= $y1 / $::dbu} {incr bin} {
    dict lappend ::obstacles $layer,$bin [list $x0 $y0 $x1 $y1 $owner $space]
  }
}

set obstacles [dict create]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          add_obstacle [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
      } else {
        add_obstacle [[$shape getTechLayer] getName] {*}$rect
      }
    }
  }
}
foreach net $supplies {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        add_obstacle [[$via getBottomLayer] getName] {*}$rect $name
        add_obstacle [[$via getTopLayer] getName] {*}$rect $name
      } else {
        add_obstacle [[$box getTechLayer] getName] {*}$rect $name
      }
    }
  }
}

# A box is free when no obstacle comes within the larger clearance of the
# two. The shapes of the owners, its own net and its own strap, are passed
# over.
proc free {layer x0 y0 x1 y1 {owners {}}} {
  set own [clearance $layer $x0 $y0 $x1 $y1]
  for {set bin [expr {($y0 - 2 * $own) / $::dbu - 1}]} {$bin <= ($y1 + 2 * $own) / $::dbu} {incr bin} {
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

# STACKS
# The grid's own stack first, and where its wide pads do not fit between
# the signal wires, a stack of the technology's single-cut default vias.
set stacks [dict create grid [dict create M2 [dict get $vias M2] M3 [dict get $vias M3] M4 [dict get $vias M4]]]
foreach via [$tech getVias] {
  if {![$via isDefault]} continue
  set bottom [[$via getBottomLayer] getName]
  set cuts 0
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} { incr cuts }
  }
  if {$bottom in {M2 M3 M4} && $cuts == 1 && ![dict exists $stacks single $bottom]} { dict set stacks single $bottom $via }
}
if {[dict size [dict get $stacks single]] != 3} { error "the technology has no single-cut via from M2, M3 or M4 up" }

# The footprint of each stack on each layer from M2 to M5, around its origin.
set footprints [dict create]
dict for {kind parts} $stacks {
  foreach bottom {M2 M3 M4} {
    foreach box [[dict get $parts $bottom] getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M2 M3 M4 M5}} continue
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[dict exists $footprints $kind $layer]} {
        lassign [dict get $footprints $kind $layer] a b c d
        set rect [list [expr {min($a, [lindex $rect 0])}] [expr {min($b, [lindex $rect 1])}] \
          [expr {max($c, [lindex $rect 2])}] [expr {max($d, [lindex $rect 3])}]]
      }
      dict set footprints $kind $layer $rect
    }
  }
}

proc stack_free {kind x y owners} {
  dict for {layer rect} [dict get $::footprints $kind] {
    lassign $rect a b c d
    if {![free $layer [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}] $owners]} { return 0 }
  }
  return 1
}

proc add_stack {kind swire x y owners} {
  dict for {bottom via} [dict get $::stacks $kind] {
    odb::dbSBox_create $swire $via $x $y STRIPE
  }
  dict for {layer rect} [dict get $::footprints $kind] {
    lassign $rect a b c d
    add_obstacle $layer [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}] \
      [expr {$layer eq "M5" ? [lindex $owners 1] : ""}]
  }
}

# NEW STRAPS
# Each hot spot gets an M5 strap of the grid's width from its rail to the
# nearest M6 strap of its net, above or below, on the free track nearest
# to it, with a V5 via at the M6 end. Stacks land on the hot spot's rail and
# on every rail of the net that the strap crosses where M2 to M4 are free.
set m5 [dict get $layers M5]
set track_xs [[$block findTrackGrid $m5] getGridX]
lassign [lindex [dict get $grid [[lindex $supplies 0] getName],M5] 0] x0 y0 x1 y1
set half [expr {($x1 - $x0) / 2}]
set end [tcl::mathfunc::max {*}[lmap kind {grid single} { lindex [dict get $footprints $kind M5] 3 }]]
set margin [expr {$half + [lindex [dict get $footprints grid M2] 2]}]
set counts [dict create]
foreach net $supplies { dict set counts [$net getName] [list 0 0 0.0] }

foreach spot $hot_spots {
  lassign $spot name x y
  set net [$block findNet $name]
  if {$net eq "NULL" || $net ni $supplies} { error "hot spot on $name, which is no supply net" }
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]

  set rail ""
  foreach box [dict get $grid $name,M2] {
    lassign $box a b c d
    if {$y >= $b - 1 && $y <= $d + 1 && $x >= $a && $x <= $c} { set rail $box; break }
  }
  set where [format "(%.3f, %.3f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {$rail eq ""} { puts "ECO: $name hot spot $where lies on no rail of its net, left alone"; continue }
  lassign $rail rail_x0 rail_y0 rail_x1 rail_y1
  set rail_y [expr {($rail_y0 + $rail_y1) / 2}]

  set reach ""
  foreach box [dict get $grid $name,M5] {
    lassign $box a b c d
    if {$b > $rail_y || $d < $rail_y} continue
    set distance [expr {abs(($a + $c) / 2 - $x)}]
    if {$reach eq "" || $distance < $reach} { set reach $distance }
  }
  if {$reach eq "" || $reach < 6 * $half} { puts "ECO: $name hot spot $where sits on a strap, left alone"; continue }

  set levels {}
  foreach box [dict get $grid $name,M6] {
    lassign $box a b c d
    if {$a > $x || $c < $x} continue
    if {$d < $rail_y} { lappend levels [list [expr {$rail_y - $b}] $b [expr {$rail_y + $end}] [expr {($b + $d) / 2}]] }
    if {$b > $rail_y} { lappend levels [list [expr {$d - $rail_y}] [expr {$rail_y - $end}] $d [expr {($b + $d) / 2}]] }
  }
  set levels [lrange [lsort -integer -index 0 $levels] 0 1]

  set tracks {}
  foreach track $track_xs {
    if {$track - $margin < $rail_x0 || $track + $margin > $rail_x1 || abs($track - $x) > $reach - 6 * $half} continue
    lappend tracks [list [expr {abs($track - $x)}] $track]
  }

  set placed 0
  set options {}
  foreach kind {grid single} {
    foreach choice [lsort -integer -index 0 $tracks] { lappend options [list $kind [lindex $choice 1]] }
  }
  foreach option $options {
    lassign $option kind track
    set owners [list $name $name,$track]
    if {![stack_free $kind $track $rail_y $owners]} continue
    foreach level $levels {
      lassign $level gap y0 y1 via_y
      if {![free M5 [expr {$track - $half}] $y0 [expr {$track + $half}] $y1 $owners]} continue
      set swire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $swire $m5 [expr {$track - $half}] $y0 [expr {$track + $half}] $y1 STRIPE
      odb::dbSBox_create $swire [dict get $vias M5] $track $via_y STRIPE
      set landed 0
      foreach box [dict get $grid $name,M2] {
        lassign $box a b c d
        set middle [expr {($b + $d) / 2}]
        if {$middle < $y0 + $end || $middle > $y1 - $end || $a > $track - $half || $c < $track + $half} continue
        if {$middle == $rail_y} {
          add_stack $kind $swire $track $middle $owners
        } elseif {[stack_free grid $track $middle $owners]} {
          add_stack grid $swire $track $middle $owners
        } elseif {[stack_free single $track $middle $owners]} {
          add_stack single $swire $track $middle $owners
        } else continue
        incr landed
      }
      add_obstacle M5 [expr {$track - $half}] $y0 [expr {$track + $half}] $y1 [lindex $owners 1]
      lassign [dict get $counts $name] straps landings microns
      dict set counts $name [list [incr straps] [incr landings $landed] [expr {$microns + ($y1 - $y0) / double($dbu)}]]
      puts [format "ECO: %s hot spot %s: strap at x = %.3f from %.3f to %.3f um, %d stacks, %s at the hot spot" \
        $name $where [expr {$track / double($dbu)}] \
        [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] $landed $kind]
      set placed 1
      break
    }
    if {$placed} break
  }
  if {!$placed} {
    puts [format "ECO: %s hot spot %s has no free track within %.3f um, left alone" $name $where [expr {$reach / double($dbu)}]]
  }
}

dict for {name figures} $counts {
  lassign $figures straps landings microns
  puts [format "ECO: %s %d straps (%.1f um of M5), %d stacks" $name $straps $microns $landings]
}

estimate after

# ECO_OUT is the stem of the DEF and database written.
write_def $::env(ECO_OUT).def
write_db $::env(ECO_OUT).odb

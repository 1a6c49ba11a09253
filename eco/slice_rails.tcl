read_db $::env(ECO_START)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY GRID
# Per net, the M2 rails, the upright M5 straps and one via of each level
# from the grid's own stacks, with the M3 patch that each stack carries.
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { lappend supplies $net }
}
if {[llength $supplies] != 2} { error "ECO: expected one power and one ground net, found [llength $supplies]" }

set layers [dict create]
foreach name {M1 M2 M3 M4 M5 V2 V3 V4} { dict set layers $name [$tech findLayer $name] }
set vias [dict create]
set patch ""
set grid [dict create]
foreach net $supplies {
  set name [$net getName]
  dict set grid $name,M2 {}
  dict set grid $name,M5 {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL"} {
          set bottom [[$via getBottomLayer] getName]
          if {$bottom in {M2 M3 M4} && ![dict exists $vias $bottom]} { dict set vias $bottom $via }
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set tall [expr {[$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]}]
      if {$layer eq "M2" && !$tall} { dict lappend grid $name,M2 $rect }
      if {$layer eq "M5" && $tall} { dict lappend grid $name,M5 $rect }
      if {$layer eq "M3" && $patch eq ""} {
        set patch [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
      }
    }
  }
  if {[dict get $grid $name,M2] eq "" || [dict get $grid $name,M5] eq ""} { error "ECO: $name has no M2 rails or no M5 straps" }
}
foreach bottom {M2 M3 M4} {
  if {![dict exists $vias $bottom]} { error "ECO: the grid has no stack via from $bottom up" }
}
if {$patch eq ""} { error "ECO: the grid's stacks carry no M3 patch" }

# RAIL ENDS
# A rail that stops at a macro's halo is fed only from the last stack
# inside the rows. Where a strap of its own net runs in the halo within
# reach, the rail is carried on under that strap and takes a stack there,
# so that the end of the rows is fed from both sides.
set reach [expr {round(2.5 * $dbu)}]
set pad ""
foreach box [[dict get $vias M2] getBoxes] {
  if {[[$box getTechLayer] getName] eq "M2"} { set pad [expr {([$box xMax] - [$box xMin]) / 2}] }
}
if {$pad eq ""} { error "ECO: the grid's M2 stack via has no M2 pad" }
set candidates {}
foreach net $supplies {
  set name [$net getName]
  foreach rail [dict get $grid $name,M2] {
    lassign $rail x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    foreach side {west east} {
      set end [expr {$side eq "west" ? $x0 : $x1}]
      set best ""
      foreach strap [dict get $grid $name,M5] {
        lassign $strap a b c d
        if {$b > $y0 || $d < $y1} continue
        set middle [expr {($a + $c) / 2}]
        set gap [expr {$side eq "west" ? $end - $middle : $middle - $end}]
        if {$gap <= 0 || $gap > $reach} continue
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $middle] }
      }
      if {$best eq ""} continue
      lappend candidates [list $net $side $end $y $y0 $y1 [lindex $best 1]]
    }
  }
}
if {$candidates eq ""} { error "ECO: no rail ends beside a strap of their own net" }

# OBSTACLES
# Shapes on M1 to M5 and V2 to V4 in the x windows of the candidates,
# signal wires, both nets' grid, and the pins and obstructions of the
# cells, binned by micron of y. A metal shape keeps the spacing for its
# width across its layer's direction, and twice the minimum spacing along
# it, which covers the end-of-line, end-to-end and corner rules (31 to
# 48 nm).
set windows {}
foreach candidate $candidates {
  lassign $candidate net side end y y0 y1 strap
  set window [list [expr {min($end, $strap) - $dbu}] [expr {max($end, $strap) + $dbu}]]
  if {$window ni $windows} { lappend windows $window }
}

proc in_window {x0 x1} {
  foreach window $::windows {
    if {$x1 > [lindex $window 0] && $x0 < [lindex $window 1]} { return 1 }
  }
  return 0
}

proc clearance {layer x0 y0 x1 y1} {
  set tech_layer [dict get $::layers $layer]
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  set length [expr {max($x1 - $x0, $y1 - $y0)}]
  set space [$tech_layer getSpacing $width $length]
  if {[$tech_layer getType] eq "CUT"} { return [list $space $space] }
  set along [expr {max($space, 2 * [$tech_layer getSpacing])}]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} { return [list $along $space] }
  return [list $space $along]
}

proc add_obstacle {layer x0 y0 x1 y1 {owner ""}} {
  if {![dict exists $::layers $layer] || ![in_window $x0 $x1]} return
  lassign [clearance $layer $x0 $y0 $x1 $y1] x_space y_space
  for {set bin [expr {$y0 / $::dbu}]} {$bin <= $y1 / $::dbu} {incr bin} {
    dict lappend ::obstacles $layer,$bin [list $x0 $y0 $x1 $y1 $owner $x_space $y_space]
  }
}

proc add_via_obstacles {via x y owner} {
  foreach box [$via getBoxes] {
    add_obstacle [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $owner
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
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        add_via_obstacles $via $x $y ""
      } else {
        add_obstacle [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}
foreach net $supplies {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        lassign [$box getViaXY] x y
        add_via_obstacles $via $x $y $name
      } else {
        add_obstacle [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name
      }
    }
  }
}

# Pins and obstructions of the placed cells and macros near the windows.
foreach inst [$block getInsts] {
  set bbox [$inst getBBox]
  if {![in_window [$bbox xMin] [$bbox xMax]]} continue
  set transform [$inst getTransform]
  set master [$inst getMaster]
  set shapes {}
  foreach term [$inst getITerms] {
    set owner ""
    set signal [$term getNet]
    if {$signal ne "NULL" && [$signal getSigType] in {POWER GROUND}} { set owner [$signal getName] }
    foreach pin [[$term getMTerm] getMPins] {
      foreach box [$pin getGeometry] { lappend shapes [list $box $owner] }
    }
  }
  foreach box [$master getObstructions] { lappend shapes [list $box ""] }
  foreach item $shapes {
    lassign $item box owner
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    set rect [odb::Rect]
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $transform apply $rect
    add_obstacle [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $owner
  }
}

# A box is free when no obstacle comes within the larger clearance of the
# two. Shapes of the box's own net are passed over.
proc free {layer x0 y0 x1 y1 owner} {
  lassign [clearance $layer $x0 $y0 $x1 $y1] own_x own_y
  for {set bin [expr {($y0 - 2 * $own_y) / $::dbu - 1}]} {$bin <= ($y1 + 2 * $own_y) / $::dbu + 1} {incr bin} {
    if {![dict exists $::obstacles $layer,$bin]} continue
    foreach obstacle [dict get $::obstacles $layer,$bin] {
      lassign $obstacle a b c d other x_space y_space
      if {$other eq $owner} continue
      set x_space [expr {max($x_space, $own_x)}]
      set y_space [expr {max($y_space, $own_y)}]
      if {$x1 + $x_space > $a && $x0 - $x_space < $c && $y1 + $y_space > $b && $y0 - $y_space < $d} { return 0 }
    }
  }
  return 1
}

proc via_free {via x y owner skip} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] in $skip} continue
    if {![free [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $owner]} { return 0 }
  }
  return 1
}

# STACKS
# The grid's own stack first, with its M3 patch. Where its wide pads do not
# fit between the signal wires, a stack of the technology's single-cut
# vias, with patches on M3 and M4 that meet the minimum area.
set single [dict create]
foreach via [$tech getVias] {
  if {![$via isDefault]} continue
  set bottom [[$via getBottomLayer] getName]
  set cuts 0
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} { incr cuts }
  }
  if {$bottom in {M2 M3 M4} && $cuts == 1} { dict set single $bottom $via }
}
if {[dict size $single] != 3} { error "ECO: the technology has no single-cut via from M2, M3 or M4 up" }
set m4_pad ""
foreach box [[dict get $vias M4] getBoxes] {
  if {[[$box getTechLayer] getName] eq "M4"} { set m4_pad [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]] }
}
set stacks [list \
  [list grid [dict filter $vias key M2 M3 M4] [dict create M3 $patch]] \
  [list single $single [dict create M3 {18 38} M4 $m4_pad]]]

# EXTENSIONS
# The rail is carried on at its own width to the far side of the stack's
# M2 pad. Each extension goes in only with a whole stack. The stack's pads
# on M2 and M5 lie inside the extension and the strap, and those on a
# patched layer inside the patch, so only the rest is checked pad by pad.
set m2 [dict get $layers M2]
set counts [dict create]
foreach net $supplies { dict set counts [$net getName] [dict create grid 0 single 0 none 0] }
foreach candidate $candidates {
  lassign $candidate net side end y y0 y1 strap
  set name [$net getName]
  if {$side eq "west"} {
    set extension [list [expr {$strap - $pad}] $y0 $end $y1]
  } else {
    set extension [list $end $y0 [expr {$strap + $pad}] $y1]
  }
  set chosen none
  if {[free M2 {*}$extension $name]} {
    foreach stack $stacks {
      lassign $stack kind stack_vias patches
      set fits 1
      set boxes {}
      dict for {layer size} $patches {
        lassign $size width height
        set box [list [expr {$strap - $width / 2}] [expr {$y - $height / 2}] [expr {$strap + $width / 2}] [expr {$y + $height / 2}]]
        if {![free $layer {*}$box $name]} { set fits 0 }
        lappend boxes $layer $box
      }
      dict for {bottom via} $stack_vias {
        if {$fits && ![via_free $via $strap $y $name [concat M2 M5 [dict keys $patches]]]} { set fits 0 }
      }
      if {!$fits} continue
      set swire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $swire $m2 {*}$extension FOLLOWPIN
      add_obstacle M2 {*}$extension $name
      foreach {layer box} $boxes {
        odb::dbSBox_create $swire [dict get $layers $layer] {*}$box STRIPE
        add_obstacle $layer {*}$box $name
      }
      dict for {bottom via} $stack_vias {
        odb::dbSBox_create $swire $via $strap $y STRIPE
        add_via_obstacles $via $strap $y $name
      }
      set chosen $kind
      break
    }
  }
  dict set counts $name $chosen [expr {[dict get $counts $name $chosen] + 1}]
}

dict for {name figures} $counts {
  puts "ECO: $name rail ends carried to a halo strap: [dict get $figures grid] with the grid's stack,\
    [dict get $figures single] with single cuts, [dict get $figures none] left for lack of room"
}

write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def

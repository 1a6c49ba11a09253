# SCAN RE-STITCHING
# The chains of placement run by location, so neighbouring hops often cross
# between gated branches of the tree, and hold repair then pads thousands of
# shift paths. Once the tree is built the top's own chains are stitched again
# in the order of the tree: leaf nets as a depth-first walk from the clock
# port, so that consecutive leaves share a parent, and the flops of each leaf
# by nearest neighbour. The slices' chains stay as they are.
set block [ord::get_db_block]

proc restitch_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc restitch_is_excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Removes a net that nothing reads any more, with the buffers that only
# drove it, such as those of the old chains' long hops.
proc restitch_remove_unread {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      return
    }
    lappend drivers $pin
  }
  set feeding {}
  foreach pin $drivers {
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || ![string match BUF* [$master getName]]} {
      return
    }
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend feeding [$other getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach other [lsort -unique $feeding] {
    restitch_remove_unread $other
  }
}

# Depth-first walk of a clock net's tree. Children are visited west to
# east, and a leaf net's scan flops are appended as they are met.
proc restitch_walk {net visited} {
  upvar $visited seen
  if {[info exists seen([$net getId])]} {
    return {}
  }
  set seen([$net getId]) 1
  set flops {}
  set children {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match SDFH* [$master getName]] && [[$pin getMTerm] getName] eq "CLK"} {
      lappend flops $inst
      continue
    }
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lassign [$out getAvgXY] found x y
        lappend children [list $x $y [$out getNet]]
      }
    }
  }
  set order {}
  if {[llength $flops]} {
    lappend order [list $net $flops]
  }
  foreach child [lsort -integer -index 0 $children] {
    lappend order {*}[restitch_walk [lindex $child 2] seen]
  }
  return $order
}

# Nearest-neighbour order of a leaf's flops, from the given point.
proc restitch_nearest {flops x y} {
  set left {}
  foreach flop $flops {
    lassign [[$flop findITerm CLK] getAvgXY] found fx fy
    lappend left [list $fx $fy $flop]
  }
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $left $best]
    set left [lreplace $left $best $best]
    lassign $entry x y
    lappend order [lindex $entry 2]
  }
  return [list $order $x $y]
}

# Counts the hops of the top's chains whose two flops sit on different leaf
# nets, before and after.
proc restitch_count_hops {flops} {
  set crossing 0
  foreach flop $flops {
    set source [[$flop findITerm SI] getNet]
    while {$source ne "NULL"} {
      set driver [restitch_driver $source]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set source [[[$driver getInst] findITerm A] getNet]
    }
    if {$source eq "NULL" || $driver eq ""} {
      continue
    }
    set previous [$driver getInst]
    if {[string match SDFH* [[$previous getMaster] getName]] \
        && [[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
      incr crossing
    }
  }
  return $crossing
}

# CHAINS IN TREE ORDER
set chains {}
set all_flops {}
foreach {clock bits} [list clk $::env(CORE_SCAN_CHAINS) pclk $::env(APB_SCAN_CHAIN)] {
  array unset visited
  set leaves [restitch_walk [[$block findBTerm $clock] getNet] visited]
  set ordered {}
  set x 0
  set y 0
  foreach leaf $leaves {
    lassign [restitch_nearest [lindex $leaf 1] $x $y] flops x y
    lappend ordered {*}$flops
  }
  lappend all_flops {*}$ordered
  set count [llength $ordered]
  for {set group 0} {$group < [llength $bits]} {incr group} {
    set first [expr {$group * $count / [llength $bits]}]
    set last [expr {($group + 1) * $count / [llength $bits] - 1}]
    lappend chains [lindex $bits $group] [lrange $ordered $first $last]
  }
  puts "scan_restitch: $clock has [llength $leaves] leaf nets with $count scan flops"
}

# Every scan flop of the top must be on a chain, and none twice.
set placed_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr placed_flops
    if {[restitch_is_excluded [$inst getName]]} {
      error "scan_restitch: synchronizer stage [$inst getName] is a scan flop"
    }
  }
}
if {[llength [lsort -unique $all_flops]] != $placed_flops || [llength $all_flops] != $placed_flops} {
  error "scan_restitch: [llength $all_flops] flops reached from the clock ports, $placed_flops scan flops placed"
}
puts "scan_restitch: [restitch_count_hops $all_flops] hops across leaf nets before"

# STITCHING
# Old hops are cut first, with the buffers that served them alone.
set cut {}
foreach flop $all_flops {
  set pin [$flop findITerm SI]
  if {[$pin getNet] ne "NULL"} {
    lappend cut [[$pin getNet] getName]
    $pin disconnect
  }
}
foreach {bit order} $chains {
  set port [$block findBTerm "scan_out\[$bit\]"]
  if {[$port getNet] ne "NULL"} {
    lappend cut [[$port getNet] getName]
    $port disconnect
  }
}
foreach name [lsort -unique $cut] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    restitch_remove_unread $net
  }
}

foreach {bit order} $chains {
  if {![llength $order]} {
    error "scan_restitch: chain $bit has no flops"
  }
  set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
  if {$previous eq "NULL"} {
    error "scan_restitch: scan_in\[$bit\] has no net"
  }
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }
  [$block findBTerm "scan_out\[$bit\]"] connect $previous
  set last [lindex $order end]
  if {[restitch_is_excluded [$last getName]]} {
    error "scan_restitch: chain $bit ends on synchronizer stage [$last getName]"
  }
  puts "scan_restitch: chain $bit has [llength $order] flops, ends on [$last getName]"
}
puts "scan_restitch: [restitch_count_hops $all_flops] hops across leaf nets after"

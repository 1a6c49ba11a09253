source flow/load.tcl
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_sdc $::env(SDC_FILE)
source $::env(RC_SCRIPT)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_OUT)

# STACKS ON THE RAILS
# The x of every via from an M2 rail up, by net and rail height.
set stacks [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      if {[[$via getBottomLayer] getName] ne "M2"} continue
      lassign [$box getViaXY] x y
      dict lappend stacks $y $x
    }
  }
}
if {[dict size $stacks] == 0} { error "ECO: the grid has no stacks on its rails" }

# Distance from x to the nearest stack on the rail at y, and that stack,
# where x lies beyond the last stack at either end of the rail.
proc end_stack {x y} {
  if {![dict exists $::stacks $y]} { return "" }
  set xs [lsort -integer [dict get $::stacks $y]]
  if {$x < [lindex $xs 0]} { return [list [expr {[lindex $xs 0] - $x}] [lindex $xs 0]] }
  if {$x > [lindex $xs end]} { return [list [expr {$x - [lindex $xs end]}] [lindex $xs end]] }
  return [list 0 $x]
}

# The farther of the cell's two rails, by the distance from its middle to
# the last stack, with that stack.
proc rail_reach {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set worst ""
  foreach y [list [$box yMin] [$box yMax]] {
    set stack [end_stack $x $y]
    if {$stack eq ""} { return "" }
    if {$worst eq "" || [lindex $stack 0] > [lindex $worst 0]} { set worst $stack }
  }
  return $worst
}

# CLOCK DRIVERS AT RAIL ENDS
# A buffer or gate that drives a clock net and sits more than
# SPREAD_REACH um beyond the last stack of either rail draws its current
# along a rail fed from one side only. The hot spots of the frozen slice
# were such cells at the ends of the rows beside the memories. Each is
# moved so that its middle lies on that stack.
set limit [expr {round($::env(SPREAD_REACH) * $dbu)}]
set movers {}
foreach inst [$block getInsts] {
  set drives_clock 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set drives_clock 1 }
  }
  if {!$drives_clock} continue
  set reach [rail_reach $inst]
  if {$reach eq "" || [lindex $reach 0] <= $limit} continue
  lappend movers [list $inst [$inst getLocation] $reach]
}
if {$movers eq ""} {
  puts "ECO: no clock driver lies farther than $::env(SPREAD_REACH) um from a stack"
}

# PLACEMENT
# Every other cell is locked, so that only the mover is legalized, one at
# a time, and each keeps its own status afterwards. Fill is taken out and
# put back. A move stands only where it brings the cell at least halfway
# closer to the stack.
remove_fillers
global_route -start_incremental
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set moved {}
foreach mover $movers {
  lassign $mover inst location reach
  set name [$inst getName]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[lindex $reach 1] - $width / 2}] [lindex $location 1]
  detailed_placement
  $inst setPlacementStatus LOCKED
  set after [rail_reach $inst]
  set from [format "(%.3f, %.3f)" [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  lassign [$inst getLocation] x y
  set to [format "(%.3f, %.3f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {$after eq "" || [lindex $after 0] * 2 > [lindex $reach 0]} {
    $inst setLocation {*}$location
    puts "ECO: $name stays at $from, no room nearer a stack"
    continue
  }
  lappend moved $inst
  puts [format "ECO: %s moved from %s to %s, %.2f um beyond the last stack before and %.2f after" $name $from $to \
    [expr {[lindex $reach 0] / double($dbu)}] [expr {[lindex $after 0] / double($dbu)}]]
}
foreach inst [$block getInsts] {
  $inst setPlacementStatus [dict get $statuses [$inst getName]]
}
check_placement -verbose
filler_placement $::env(FILL_CELLS)
global_connect

# ROUTING
# The nets of the moved cells are routed again. The rest keep their wires.
set nets {}
foreach inst $moved {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} { lappend nets $net }
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
}
puts "ECO: [llength $moved] cells moved, [llength $nets] nets routed again"
global_route -end_incremental -congestion_report_file $out.congestion.rpt
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $out.drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -or_seed $::env(ROUTE_SEED) -verbose 1
set_thread_count $::env(THREADS)

write_db $out.odb
write_def $out.def

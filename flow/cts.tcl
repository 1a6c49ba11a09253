source flow/load.tcl
source flow/stage_reports.tcl
load_checkpoint $::env(PLACE_DIR) place
set_dont_use $::env(DONT_USE)
foreach hook $::env(REPAIR_SETTINGS_HOOKS) {
  source $hook
}
set stage_dir $::env(CTS_DIR)
set block [ord::get_db_block]

# CLOCK WIRES
# The platform's clock estimate is 51 ohm/um, far above the M5 that the tree
# is routed on, so the tree would be built for a slower wire than it gets.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# MEMORY CLOCK PINS
# The tree builder would give the memories a tree of their own, balanced
# apart from the registers. Their pins are taken off now and joined to the
# register tree once it stands.
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $::env(MEMORY_CLOCK_PIN)]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "cts: memory [$inst getName] has no connected $::env(MEMORY_CLOCK_PIN) pin"
  }
  lappend memory_pins $pin
  $pin disconnect
}
puts "cts: [llength $memory_pins] memory clock pins taken off the tree"

# CLOCK TREE
# Cells left unnamed in the settings are chosen by the tree builder.
set tree_options {}
foreach {option setting} {-root_buf CTS_ROOT_BUFFER -buf_list CTS_BUFFERS -sink_clustering_size CTS_CLUSTER_SIZE
  -sink_clustering_max_diameter CTS_CLUSTER_DIAMETER} {
  if {$::env($setting) ne ""} {
    lappend tree_options $option $::env($setting)
  }
}
clock_tree_synthesis {*}$tree_options {*}$::env(CTS_TOOL_ARGS)

# MEMORY CLOCK BUFFERS
# Each memory gets a buffer of its own in the channel beside its clock pin,
# fed from the net that feeds the nearest leaf buffer. The pin then sits at
# the depth of the register leaves, without a long wire to a far leaf. The
# buffer is a strong one because a memory clock pin loads it like a whole
# cluster of registers.
proc pin_location {iterm} {
  set found [$iterm getAvgXY]
  if {[lindex $found 0]} {
    return [lrange $found 1 2]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm is${direction}Signal]} {
      return $iterm
    }
  }
  error "cts: [$inst getName] has no $direction pin"
}

# Nets of the free-running tree, followed from the clock port through
# buffers and inverters only. A memory fed from a leaf behind a clock gate
# would be clocked only when that gate opens, which run S9 did to u_slot_aux.
set free_nets {}
set pending [list [[$block findBTerm $::env(CLOCK_PORT)] getNet]]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $free_nets [$net getName]]} {
    continue
  }
  dict set free_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]]} {
      continue
    }
    set output [[signal_pin [$iterm getInst] Output] getNet]
    if {$output ne "NULL"} {
      lappend pending $output
    }
  }
}

set leaf_buffers {}
set leaf_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isClocked] || $net eq "NULL" || [dict exists $leaf_nets [$net getName]]} {
      continue
    }
    dict set leaf_nets [$net getName] 1
    foreach driver [$net getITerms] {
      set feed [[signal_pin [$driver getInst] Input] getNet]
      if {[$driver isOutputSignal] && [dict exists $free_nets [$net getName]] && $feed ne "NULL" \
          && [dict exists $free_nets [$feed getName]]} {
        lappend leaf_buffers [list [$driver getInst] {*}[pin_location $driver]]
      }
    }
  }
}
if {![llength $leaf_buffers]} {
  error "cts: no leaf buffers of the free-running register tree found"
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set channel_offset [expr {round(($::env(MACRO_HALO) + 1.0) * $dbu)}]
set buffer_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]
set memory_report [open $stage_dir/memory_clock.rpt w]
foreach pin $memory_pins {
  lassign [pin_location $pin] pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaf_buffers {
    lassign $leaf inst x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  set feed [[signal_pin $nearest Input] getNet]
  set memory [[$pin getInst] getName]
  set buffer [odb::dbInst_create $block $buffer_master ${memory}_clock_buffer]
  set net [odb::dbNet_create $block ${memory}_clock]
  $net setSigType CLOCK
  [signal_pin $buffer Input] connect $feed
  [signal_pin $buffer Output] connect $net
  $pin connect $net
  set width [$buffer_master getWidth]
  set x [expr {$pin_x < $core_middle ? $pin_x + $channel_offset : $pin_x - $channel_offset - $width}]
  $buffer setLocation $x [expr {$pin_y - [$buffer_master getHeight]}]
  $buffer setPlacementStatus PLACED
  puts $memory_report [format "%-48s fed by %-28s %6.1f um from %s" $memory \
    [$feed getName] [expr {$nearest_distance / double($dbu)}] [$nearest getName]]
}
close $memory_report
detailed_placement

# PORT BUDGETS
# The port delays count from the mean clock arrival, so the constraints are
# read again now that the tree sets that arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $stage_dir/skew_before_repair.rpt

# TIMING REPAIR
# Hold is repaired at both corners. The memories ask 50 ps of hold on every
# input, which the repair reads from their views.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set arrivals [open $stage_dir/memory_arrival.rpt w]
foreach pin $memory_pins {
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  foreach corner {slow fast} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 1 [get_pins $name]]
    puts $arrivals "$corner $name\n$text"
  }
}
close $arrivals
report_stage $stage_dir

# CHECKPOINT
save_checkpoint $stage_dir cts

# The tree is built, so the constraints read with the checkpoint propagate
# the clocks.
set ::clock_tree_built 1
source flow/load.tcl
source flow/stage_reports.tcl
source flow/rsm_top/figures.tcl
load_checkpoint $::env(GLOBAL_ROUTE_DIR) global_route
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set stage_dir $::env(ROUTE_DIR)

# ANTENNAS
# Diodes go in only where the check on the global routes finds a violation.
set antenna_violations [check_antennas -report_file $stage_dir/antenna_global.rpt]
if {$antenna_violations > 0} {
  global_route -start_incremental
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  global_route -end_incremental
}

# DETAILED ROUTING
# Signals stay on M2 to M7. M8 and M9 hold only the bump straps of the grid.
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -or_seed $::env(ROUTE_SEED) \
  -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] -verbose 1
save_checkpoint $stage_dir detailed

# CLOCK TRIM ON ROUTED WIRES
# Routing moves the slices' clock pins about 15 ps later than the placement's
# estimate that the chain was aligned on, and spreads the spine's tree
# further. The last delay buffer ahead of the spine's root is taken out, or
# one more is added after it, if that lowers the larger of the two corners'
# skews, and the touched nets are routed again.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set trim_limit 2
for {set trim 0} {$trim < $trim_limit} {incr trim} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $stage_dir/trim.spef
  read_spef $stage_dir/trim.spef
  unset_timing_derate
  set delay_buffers [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match spine_clock_delay_* [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  if {![llength $delay_buffers]} {
    break
  }
  set last [$block findInst [lindex $delay_buffers end]]
  set input [get_pins [$last getName]/A]
  set output [get_pins [$last getName]/Y]
  set slow_step [expr {[late_arrival $output slow] - [late_arrival $input slow]}]
  set fast_step [expr {[late_arrival $output fast] - [late_arrival $input fast]}]
  set now [expr {max([flat_skew slow], [flat_skew fast])}]
  set fewer [expr {max([flat_skew slow -$slow_step], [flat_skew fast -$fast_step])}]
  set more [expr {max([flat_skew slow $slow_step], [flat_skew fast $fast_step])}]
  puts [format "route: skew %.1f ps with %d delay buffers, %.1f ps with one fewer, %.1f ps with one more" $now \
    [llength $delay_buffers] $fewer $more]
  if {$fewer >= $now && $more >= $now} {
    break
  }
  global_route -start_incremental
  if {$fewer < $now && $fewer <= $more} {
    set feed [[$last findITerm A] getNet]
    set driven [[$last findITerm Y] getNet]
    foreach pin [$driven getITerms] {
      if {[$pin isInputSignal]} {
        $pin disconnect
        $pin connect $feed
      }
    }
    odb::dbInst_destroy $last
    odb::dbNet_destroy $driven
  } else {
    set feed [[$last findITerm Y] getNet]
    regexp {(\d+)$} [$last getName] -> index
    set name spine_clock_delay_[incr index]
    set buffer [odb::dbInst_create $block $delay_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    foreach pin [$feed getITerms] {
      if {[$pin isInputSignal]} {
        $pin disconnect
        $pin connect $net
      }
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    detailed_placement
  }
  global_route -end_incremental
  detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -or_seed $::env(ROUTE_SEED) \
    -verbose 1
}
read_sdc $::env(SDC_FILE)

# REPAIR ON ROUTED WIRES
# Repair follows the trim, because a delay buffer moved at the spine's root
# shifts every hold slack between the spine and the slices. The trim's skew
# figures take the derates off, so the constraints are read again first.
# The layout tool's own repair on extracted wires comes from the tool include.
foreach hook $::env(TOP_ROUTED_REPAIR_HOOKS) {
  source $hook
}
set_thread_count $::env(THREADS)

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# CHECKPOINT
# The database is written before extraction, which drops the router's
# patches.
save_checkpoint $stage_dir route

# REPORTS
# The router's own check runs again on the filled layout.
detailed_route -check_only -output_drc $stage_dir/drc_final.rpt
set drc_count "unknown, no report written"
if {[file exists $stage_dir/drc_final.rpt]} {
  set channel [open $stage_dir/drc_final.rpt]
  set drc_count [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
set report [open $stage_dir/drc_count.rpt w]
puts $report "router violations after fill: $drc_count"
close $report
check_antennas -report_file $stage_dir/antenna.rpt
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $stage_dir/route.spef
read_spef $stage_dir/route.spef
report_hold_buffers $stage_dir
report_stage $stage_dir
report_clock_figures $stage_dir

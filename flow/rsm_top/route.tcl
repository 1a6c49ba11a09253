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

# REPAIR ON ROUTED WIRES
# The layout tool's own repair on extracted wires comes from the tool include.
foreach hook $::env(TOP_ROUTED_REPAIR_HOOKS) {
  source $hook
}

# CLOCK TRIM ON ROUTED WIRES
# Routing spreads the spine's tree further than the estimate that it was
# aligned on (33 to 61 ps at the slow corner on the first routed top). While
# the spine holds the latest register at the slow corner and the earliest at
# the fast one, the last delay buffer ahead of its root comes out, if that
# lowers the larger of the two flat skews, and its nets are routed again.
set block [ord::get_db_block]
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
  set slow_step [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
  set fast_step [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
  with_output_to_variable slow_text {report_clock_latency -clock clk -corner slow -include_internal_latency}
  with_output_to_variable fast_text {report_clock_latency -clock clk -corner fast -include_internal_latency}
  regexp {rise -> rise.*?network latency (\S+)\s.*?network latency (\S+)\s} $slow_text -> slow_early slow_late
  regexp {rise -> rise.*?network latency (\S+)\s.*?network latency (\S+)\s} $fast_text -> fast_early fast_late
  set slow_skew [flat_skew slow]
  set fast_skew [flat_skew fast]
  set after [expr {max($slow_skew - $slow_step, $fast_skew + $fast_step)}]
  puts [format "route: flat skew %.1f ps slow (%s latest), %.1f ps fast (%s earliest), %.1f ps without %s" \
    $slow_skew $slow_late $fast_skew $fast_early $after [$last getName]]
  if {[string match u_slice_* $slow_late] || [string match u_slice_* $fast_early] \
      || $after >= max($slow_skew, $fast_skew)} {
    break
  }
  global_route -start_incremental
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
  global_route -end_incremental
  detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -or_seed $::env(ROUTE_SEED) \
    -verbose 1
}
read_sdc $::env(SDC_FILE)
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

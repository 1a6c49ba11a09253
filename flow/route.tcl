source flow/load.tcl
source flow/stage_reports.tcl
set ::clock_tree_built 1
load_checkpoint $::env(CTS_DIR) cts
set_dont_use $::env(DONT_USE)
foreach hook $::env(REPAIR_SETTINGS_HOOKS) {
  source $hook
}
set stage_dir $::env(ROUTE_DIR)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# GLOBAL ROUTING
# Signals stay on M2 to M5. M6 carries only the supply straps that the top
# lands on, so it is no routing layer here.
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
set congestion_report $stage_dir/congestion.rpt
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
  save_checkpoint $stage_dir overflow
  puts "route: global routing ends with overflow, see $congestion_report and overflow.def"
  error "route: global routing overflows ($message)"
}
save_checkpoint $stage_dir global

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $stage_dir/global_setup_wns.rpt
report_tns -max -digits 1 > $stage_dir/global_setup_tns.rpt
report_worst_slack -min -digits 1 > $stage_dir/global_hold_wns.rpt
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $stage_dir/global_setup_wns.rpt
report_tns -max -digits 1 >> $stage_dir/global_setup_tns.rpt
report_worst_slack -min -digits 1 >> $stage_dir/global_hold_wns.rpt

# ANTENNAS
# The check runs on the global routes; diodes are only added where it finds
# a violation.
set antenna_violations [check_antennas -report_file $stage_dir/antenna_global.rpt]
if {$antenna_violations > 0} {
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
}

# DETAILED ROUTING
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -or_seed $::env(ROUTE_SEED) \
  -verbose 1

# REPAIR ON ROUTED WIRES
# A repair on extracted wires that reroutes what it changes is the layout
# tool's own, so it comes from the tool include when there is one.
foreach hook $::env(ROUTED_REPAIR_HOOKS) {
  source $hook
}
set_thread_count $::env(THREADS)

# Threshold flavours are settled on extracted wires, at both corners.
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $stage_dir/vt_share.spef
read_spef $stage_dir/vt_share.spef
source flow/vt_share.tcl

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# CHECKPOINT
# The database is written before extraction, which drops the router's
# patches.
save_checkpoint $stage_dir route

# REPORTS
check_antennas -report_file $stage_dir/antenna.rpt
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $stage_dir/route.spef
read_spef $stage_dir/route.spef
report_stage $stage_dir

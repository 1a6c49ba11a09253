# The tree is built, so the constraints read with the checkpoint propagate
# the clocks.
set ::clock_tree_built 1
source flow/load.tcl
load_checkpoint $::env(CTS_DIR) cts
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set stage_dir $::env(GLOBAL_ROUTE_DIR)
source flow/rsm_top/figures.tcl

# CAPACITY
# Pairs of layer range and the share of its capacity held back.
foreach {layers share} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $share
}

# GLOBAL ROUTE
# Overflow is reported rather than fatal, so that the stage shows where the
# spine runs out of tracks.
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt \
  -guide_file $stage_dir/route.guide

# TIMING BEFORE REPAIR
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $stage_dir/setup_wns_before_repair.rpt
report_worst_slack -min -digits 1 > $stage_dir/hold_wns_before_repair.rpt

# TIMING REPAIR
# The repair works on the global routes' wires and reroutes what it changes.
# repair_design is left out here because at this stage it buffered 44,000
# nets for edge rate over the slices and cost 900 ps of setup.
# Hold is left to the repair on routed wires. The global routes put the
# slices' clock pins about 90 ps later than the routed tree does, and a hold
# repair here added 6,500 buffers, which left 61 ps of hold and 69 ps of
# setup lost on the scan inputs of the slices once routed.
global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_clock_skew -setup -corner $corner -include_internal_latency -digits 1 > $stage_dir/skew_setup_$corner.rpt
  report_clock_skew -hold -corner $corner -include_internal_latency -digits 1 > $stage_dir/skew_hold_$corner.rpt
}
report_worst_slack -max -digits 1 > $stage_dir/setup_wns.rpt
report_tns -max -digits 1 > $stage_dir/setup_tns.rpt
report_worst_slack -min -digits 1 > $stage_dir/hold_wns.rpt
report_tns -min -digits 1 > $stage_dir/hold_tns.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $stage_dir/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 1 > $stage_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_hold_buffers $stage_dir
report_clock_figures $stage_dir

# CHECKPOINT
save_checkpoint $stage_dir global_route

source flow/load.tcl
load_checkpoint $::env(PLACE_DIR) place
set_dont_use $::env(DONT_USE)
set stage_dir $::env(CTS_DIR)

# CLOCK WIRES
# The platform's clock wire estimate is far above the upper layers that the
# tree is routed on.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# CLOCK TREE
# Each slice's clock pin is a sink whose insertion delay comes from its
# timing view, so the tree reaches the slices that much earlier than the
# spine's registers.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW)
detailed_placement

# PORT BUDGETS
# The port delays count from the mean clock arrival, so the constraints are
# read again now that the tree sets it.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
report_clock_skew -setup -include_internal_latency -digits 1 > $stage_dir/skew_before_repair.rpt

# TIMING REPAIR
# The scan chains are stitched, so setup repair keeps logic and pins as they
# are.
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_skew -setup -corner $corner -include_internal_latency -digits 1 > $stage_dir/skew_setup_$corner.rpt
  report_clock_skew -hold -corner $corner -include_internal_latency -digits 1 > $stage_dir/skew_hold_$corner.rpt
  report_clock_latency -corner $corner -digits 1 > $stage_dir/latency_$corner.rpt
}
report_worst_slack -max -digits 1 > $stage_dir/setup_wns.rpt
report_tns -max -digits 1 > $stage_dir/setup_tns.rpt
report_worst_slack -min -digits 1 > $stage_dir/hold_wns.rpt
report_tns -min -digits 1 > $stage_dir/hold_tns.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $stage_dir/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 1 > $stage_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_design_area > $stage_dir/area.rpt

# Clock arrival at each slice's pin, to hold against the spine's latency.
set arrivals [open $stage_dir/slice_arrival.rpt w]
foreach name $::env(SLICE_INSTANCES) {
  foreach corner {slow fast} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 1 [get_pins $name/clk]]
    puts $arrivals "$corner $name/clk\n$text"
  }
}
close $arrivals

# CHECKPOINT
save_checkpoint $stage_dir cts

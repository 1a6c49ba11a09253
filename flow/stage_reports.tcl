# Writes the slack, clock and limit reports of a stage into its folder, at
# both corners.
proc report_stage {stage_dir} {
  foreach corner {slow fast} {
    report_clock_skew -setup -corner $corner -digits 1 > $stage_dir/skew_setup_$corner.rpt
    report_clock_skew -hold -corner $corner -digits 1 > $stage_dir/skew_hold_$corner.rpt
    report_clock_latency -corner $corner -digits 1 > $stage_dir/latency_$corner.rpt
    report_checks -path_delay max -corner $corner -format end -group_path_count 5 -digits 1 > $stage_dir/setup_$corner.rpt
    report_checks -path_delay min -corner $corner -format end -group_path_count 5 -digits 1 > $stage_dir/hold_$corner.rpt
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

  # Without derates the latency report gives the tree's own spread, which is
  # what the skew budget of the slice counts. The derates stay off.
  unset_timing_derate
  foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1 > $stage_dir/latency_nominal_$corner.rpt
  }
}

# MODE
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::MODE]} {
  set mode $::MODE
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "rsm_slice.sdc: unknown mode $mode"
}

# CLOCK
# The ASAP7 libraries count in ps and fF, and so does every figure here.
set period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memory macros have a typical view only, so they carry twice the derate.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# TEST CONTROLS
# Sign-off times each mode with the test controls held. The layout flow sets
# both_modes and leaves scan_en free instead, so that one session repairs
# functional and shift paths together.
set both_modes [expr {[info exists ::both_modes] && $::both_modes}]
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports test_mode]
  if {!$both_modes} {
    set_case_analysis 0 [get_ports scan_en]
  }
}

# DRIVERS AND LOADS
# Every port is driven and loaded by a register of the spine beside the slice.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Both sides of the slice boundary register every port, so each side owns half
# of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {$period / 2}]

# segments in
set segment_inputs [get_ports {seg_valid seg_data[*] seg_sop seg_eop seg_conn[*] seg_seq[*] seg_bytes[*]}]
set_input_delay {*}$outside -max $budget $segment_inputs
set_input_delay {*}$outside -min 0 $segment_inputs
set_output_delay {*}$outside -max $budget [get_ports seg_ready]
set_output_delay {*}$outside -min 0 [get_ports seg_ready]

# messages out
set message_outputs [get_ports {msg_valid msg_data[*] msg_sop msg_eop msg_last_bytes[*] msg_beats[*]
  msg_conn[*] msg_queue[*] msg_flags[*] msg_len[*] msg_piece[*]}]
set_output_delay {*}$outside -max $budget $message_outputs
set_output_delay {*}$outside -min 0 $message_outputs
set_input_delay {*}$outside -max $budget [get_ports msg_ready]
set_input_delay {*}$outside -min 0 [get_ports msg_ready]

# configuration
set config_inputs [get_ports {cfg_valid cfg_op[*] cfg_conn[*] cfg_seq[*] cfg_queue[*]}]
set_input_delay {*}$outside -max $budget $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max $budget [get_ports cfg_ready]
set_output_delay {*}$outside -min 0 [get_ports cfg_ready]

# events
set event_outputs [get_ports evt_*]
set_output_delay {*}$outside -max $budget $event_outputs
set_output_delay {*}$outside -min 0 $event_outputs

# scan
set_input_delay {*}$outside -max $budget [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max $budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# scan_en switches only between shift and capture, at the shift rate, and its
# tree spans the whole slice. The flow therefore gives the tree a full
# functional period and still checks its hold.
if {$mode eq "func" && $both_modes} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# RESET
# rst_n is asserted asynchronously and released through the two-stage reset
# synchronizer, so it has no hold requirement. The bound keeps its spread to
# the synchronizer and, in shift, to the bypassed reset logic within a period.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# MODE
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::MODE]} {
  set mode $::MODE
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "rsm_top.sdc: unknown mode $mode"
}

# CLOCKS
# The ASAP7 libraries count in ps and fF, and so does every figure here.
set shift_period 10000
set core_period [expr {$mode eq "shift" ? $shift_period : 1000}]
set apb_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports egr_*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# ingress, west edge
set ingress_inputs [get_ports {ing_valid ing_data[*] ing_sop ing_eop ing_conn[*] ing_seq[*] ing_bytes[*]}]
set ingress_outputs [get_ports {ing_ready ing_ack_valid ing_ack_conn[*] ing_ack_seq[*]}]
set_input_delay {*}$core_outside -max 400 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 400 $ingress_outputs
set_output_delay {*}$core_outside -min 0 $ingress_outputs

# egress, east edge
set egress_outputs [get_ports {egr_valid egr_data[*] egr_sop egr_eop egr_last_bytes[*] egr_conn[*]
  egr_queue[*] egr_flags[*] egr_msg_len[*] egr_piece[*]}]
set_output_delay {*}$core_outside -max 500 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs
set_input_delay {*}$core_outside -max 500 [get_ports egr_ready]
set_input_delay {*}$core_outside -min 0 [get_ports egr_ready]

# APB, north edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan, south edge
# Chains 0 to 35 shift on clk and chain 36 on pclk. In shift each side of the
# pins has half the period. Chains 0 to 31 pass straight through the top into
# the slices, whose own budgets already take half of a functional period, so
# in func mode, where the pins carry nothing, the outside keeps a tenth.
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 36} {incr bit} {
  lappend core_scan_inputs [get_ports "scan_in\[$bit\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$bit\]"]
}
set apb_scan_input [get_ports {scan_in[36]}]
set apb_scan_output [get_ports {scan_out[36]}]
set scan_share [expr {$mode eq "shift" ? 2 : 10}]
set core_budget [expr {$core_period / $scan_share}]
set apb_budget [expr {$apb_period / $scan_share}]
set_input_delay {*}$core_outside -max $core_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max $apb_budget $apb_scan_input
set_input_delay {*}$apb_outside -min 0 $apb_scan_input
set_output_delay {*}$apb_outside -max $apb_budget $apb_scan_output
set_output_delay {*}$apb_outside -min 0 $apb_scan_output

# scan_en changes state only while both clocks run at the shift period, so
# in the flow's combined session it is timed from clk with half that period
# as input delay and bounded by the full period. The port bound outranks the
# crossing bounds below, which would otherwise hold its paths to 1 ns.
if {$mode eq "func" && $both_modes} {
  set_input_delay {*}$core_outside -max [expr {$shift_period / 2}] [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
  set_max_delay $shift_period -from [get_ports scan_en]
}

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Every APB access crosses by a request and
# acknowledge handshake through two-stage synchronizers, and the data it
# carries is held until the other side answers. The bound keeps each crossing
# within one core period, and the crossing has no hold relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# RESETS
# rst_n and presetn are asserted asynchronously and released through the
# reset synchronizer of their own domain, so they have no hold requirement.
# The bound keeps their spread to the synchronizers within one core period.
# Shift holds both resets high, so in that mode they are constants. Bounding
# them instead would need the shift period, which the limits do not allow,
# and test_mode hands them to every flop's reset in the slices.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {rst_n presetn}]
} else {
  set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
  set_false_path -hold -from [get_ports {rst_n presetn}]
}

source flow/load.tcl
source flow/rsm_top/figures.tcl
load_checkpoint $::env(PLACE_DIR) place
set_dont_use $::env(DONT_USE)
set stage_dir $::env(CTS_DIR)

# CLOCK WIRES
# The platform's clock wire estimate is far above the upper layers that the
# tree is routed on.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# SPINE TREE
# The slices' clock pins are taken off while the spine's tree is built. On one
# tree their pins spread over 26 ps, and the spine was padded to their
# internal latency at the slow corner alone.
set block [ord::get_db_block]
set clock_port_net [[$block findBTerm clk] getNet]
set slice_clock_pins {}
foreach name $::env(SLICE_INSTANCES) {
  set pin [[$block findInst $name] findITerm clk]
  $pin disconnect
  lappend slice_clock_pins $pin
}
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW)
set spine_root ""
foreach pin [$clock_port_net getITerms] {
  if {[$pin isInputSignal]} {
    set spine_root $pin
  }
}
if {$spine_root eq "" || [llength [$clock_port_net getITerms]] != 1} {
  error "cts: the clock port should drive the spine's root buffer alone"
}

# SLICE TREE
# The slices get a tree of their own from a buffer at the clock port, so that
# their pins arrive together.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
set slice_root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] slice_clock_root]
$slice_root setLocation [$port_box xMin] [expr {round($::env(CORE_MARGIN) * $dbu)}]
$slice_root setPlacementStatus PLACED
set slice_clock_net [odb::dbNet_create $block slice_clock]
$slice_clock_net setSigType CLOCK
[$slice_root findITerm A] connect $clock_port_net
[$slice_root findITerm Y] connect $slice_clock_net
foreach pin $slice_clock_pins {
  $pin connect $slice_clock_net
}
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -clk_nets slice_clock
detailed_placement

# ALIGNMENT
# A slice's internal tree scales less from the slow to the fast corner than
# the top's buffers (0.72 against 0.6), so the two can match at one corner
# only. Delay buffers go in front of the spine's root, one at a time, while
# the larger of the two corners' skews falls, so that the spread splits
# between the corners. The skews count late arrivals alone, as the check
# across the hierarchy does, and take the slices' own arrivals from the
# windows timed at the slice views stage.
unset_timing_derate
estimate_parasitics -placement
set worst [expr {max([flat_skew slow], [flat_skew fast])}]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
lassign [$spine_root getAvgXY] found root_x root_y
set delay_buffers 0
while {$delay_buffers < $::env(CLOCK_DELAY_LIMIT)} {
  set feed [$spine_root getNet]
  set buffer [odb::dbInst_create $block $delay_master spine_clock_delay_$delay_buffers]
  set net [odb::dbNet_create $block spine_clock_delay_${delay_buffers}_net]
  $net setSigType CLOCK
  $buffer setLocation $root_x $root_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  $spine_root disconnect
  $spine_root connect $net
  [$buffer findITerm Y] connect $net
  estimate_parasitics -placement
  set trial [expr {max([flat_skew slow], [flat_skew fast])}]
  if {$trial >= $worst} {
    $spine_root disconnect
    $spine_root connect $feed
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    break
  }
  set worst $trial
  incr delay_buffers
}
puts [format "cts: %d delay buffers ahead of the spine's tree, skew %.1f ps slow, %.1f ps fast" $delay_buffers \
  [flat_skew slow] [flat_skew fast]]
detailed_placement

# SCAN CHAINS IN TREE ORDER
source flow/rsm_top/scan_restitch.tcl
detailed_placement

# PORT BUFFERS
# Every signal port but the clocks meets one buffer placed at its pin, so the
# pins present one known load and drive. This runs after the chains are
# stitched again, so that their ends are buffered too, and the buffers are
# kept through later repairs. An input's buffer takes over every load of the
# port's net. An output's buffer drives the port alone, because the net of a
# chain's last flop also has loads of its own far from the scan pins. The
# net left behind an output is renamed, because it would still carry the
# port's name, and a netlist written from the layout would then join the
# two into a loop.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set port_buffers {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || [$net getSigType] eq "CLOCK"
      || [lsearch -exact $::env(CLOCK_PORTS) [$port getName]] >= 0} {
    continue
  }
  set pins [$net getITerms]
  set only [expr {[llength $pins] == 1 ? [[lindex $pins 0] getInst] : ""}]
  if {$only ne "" && [string match BUF* [[$only getMaster] getName]]} {
    lappend port_buffers [$only getName]
    continue
  }
  set name port_buffer_[llength $port_buffers]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set buffered [odb::dbNet_create $block ${name}_net]
  if {[$port getIoType] eq "INPUT"} {
    foreach pin $pins {
      $pin disconnect
      $pin connect $buffered
    }
  } else {
    $port disconnect
    $port connect $buffered
    $net rename ${name}_source
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  lappend port_buffers $name
}
set_dont_touch [get_cells $port_buffers]
puts "cts: [llength $port_buffers] port buffers kept"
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
report_hold_buffers $stage_dir
report_clock_figures $stage_dir

# CHECKPOINT
save_checkpoint $stage_dir cts

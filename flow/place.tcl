source flow/load.tcl
load_checkpoint $::env(GRID_DIR) grid
set_dont_use $::env(DONT_USE)
set stage_dir $::env(PLACE_DIR)

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
save_checkpoint $stage_dir global

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement

# SCAN STITCHING
# The chains are stitched once timing repair is done, because rebuilding cones
# of logic takes SI pins for ordinary loads and would put gates into the
# chains. Later repairs must leave them alone (-skip_remap).
source flow/scan_stitch.tcl

# PORT BUFFERS
# Every port meets a buffer before any logic, so the pins present one known
# load and drive to the level above. It runs after stitching, so that the
# chain ends are buffered too.
buffer_ports -inputs -outputs

# Later repairs remove buffers from paths with slack, and took the reset's
# port buffer in run S7, so every buffer on a port net is kept.
set port_buffers {}
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getSigType] ne "SIGNAL"} {
    continue
  }
  foreach pin [$net getITerms] {
    if {[string match BUF* [[[$pin getInst] getMaster] getName]]} {
      lappend port_buffers [[$pin getInst] getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "place: [llength $port_buffers] port buffers kept"

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# CONSTRAINT CHECK
# An unconstrained endpoint, an unclocked register, a loop or an output
# without a budget stops the flow. Inputs are not held to have a delay,
# because the asynchronous reset has a set_max_delay in its place.
with_output_to_variable problems {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks -no_output_delay
}
if {[string trim $problems] ne ""} {
  puts $problems
  error "place: check_setup found problems"
}

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $stage_dir/setup_wns.rpt
report_tns -max > $stage_dir/setup_tns.rpt
report_worst_slack -min > $stage_dir/hold_wns.rpt
report_tns -min > $stage_dir/hold_tns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $stage_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_design_area > $stage_dir/area.rpt

# Share of SLVT among the standard cells, taps aside, against its 28% limit.
set cells 0
set fast_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr fast_cells
  }
}
set vt_file [open $stage_dir/vt.rpt w]
puts $vt_file [format "SLVT %d of %d cells, %.1f%%" $fast_cells $cells [expr {100.0 * $fast_cells / $cells}]]
close $vt_file

# The scan enable must reach its flops through a buffer tree of its own.
set tree_nets [list [get_nets scan_en]]
set tree_buffers 0
set tree_fanout 0
set scan_pins 0
while {[llength $tree_nets]} {
  set net [lindex $tree_nets 0]
  set tree_nets [lrange $tree_nets 1 end]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set tree_fanout [expr {max($tree_fanout, [llength $loads])}]
  foreach pin $loads {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin lib_pin_name] eq "SE"} {
      incr scan_pins
    } elseif {[regexp {^(BUF|INV|CKBUF|CKINV|HB)} [get_property $cell ref_name]]} {
      incr tree_buffers
      lappend tree_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
}
set tree_file [open $stage_dir/scan_en.rpt w]
puts $tree_file "scan_en tree: $tree_buffers buffers, largest fanout $tree_fanout, $scan_pins SE pins"
close $tree_file

# CHECKPOINT
save_checkpoint $stage_dir place
write_verilog $stage_dir/place.v

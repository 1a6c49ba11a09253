source flow/load.tcl
load_checkpoint $::env(GRID_DIR) grid
set_dont_use $::env(DONT_USE)
set stage_dir $::env(PLACE_DIR)

# GLOBAL PLACEMENT
# The pins and slices are fixed by the floorplan.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
save_checkpoint $stage_dir global

# SLICE OUTPUT BUFFERS
# The slice's port wires are long (its views give output pins up to 42 fF),
# so the pin alone takes most of the slew limit. Each slice output therefore
# drives one buffer placed right under the pin, and the buffer drives the net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(SLICE_OUTPUT_BUFFER)]
set output_buffers {}
foreach name $::env(SLICE_INSTANCES) {
  set slice [$block findInst $name]
  set buffer_y [expr {[[$slice getBBox] yMin] - round(($::env(SLICE_HALO) + 0.5) * $dbu) - [$buffer_master getHeight]}]
  foreach pin [$slice getITerms] {
    set net [$pin getNet]
    if {![$pin isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master "${name}_out_[llength $output_buffers]"]
    set buffered_net [odb::dbNet_create $block "${name}_out_[llength $output_buffers]_net"]
    foreach load [$net getITerms] {
      if {$load ne $pin} {
        $load disconnect
        $load connect $buffered_net
      }
    }
    foreach port [$net getBTerms] {
      $port disconnect
      $port connect $buffered_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered_net
    lassign [$pin getAvgXY] found pin_x pin_y
    $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] / 2}] $buffer_y
    $buffer setPlacementStatus PLACED
    lappend output_buffers [$buffer getName]
  }
}

# Timing repair removes buffers from paths with slack, these too, so they are
# kept as placed.
set_dont_touch [get_cells $output_buffers]
puts "place: [llength $output_buffers] slice outputs buffered"
detailed_placement

# SCAN CHAINS
source flow/rsm_top/scan_chains.tcl

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# Repair buffers take their supplies here.
global_connect

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $stage_dir/setup_wns.rpt
report_tns -max > $stage_dir/setup_tns.rpt
report_worst_slack -min > $stage_dir/hold_wns.rpt
report_tns -min > $stage_dir/hold_tns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $stage_dir/setup_paths.rpt
report_checks -path_delay max -group_path_count 500 -format end > $stage_dir/setup_ends.rpt

# Paths launched inside the design, apart from the port inputs.
set launch_pins [all_registers -clock_pins]
foreach name $::env(SLICE_INSTANCES) {
  lappend launch_pins [get_pins $name/clk]
}
report_checks -path_delay max -from $launch_pins -group_path_count 10 -digits 1 > $stage_dir/setup_internal.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_design_area > $stage_dir/area.rpt

# The design area counts the slices, so the spine's own utilization is the
# standard cells over the core outside the slices.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set slice_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
  if {[[$inst getMaster] isBlock]} {
    set slice_area [expr {$slice_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $slice_area}]
set report [open $stage_dir/utilization.rpt w]
puts $report [format "standard cells %.1f um2, core outside the slices %.1f um2, utilization %.1f%%" \
  $cell_area $free_area [expr {100.0 * $cell_area / $free_area}]]
close $report
report_net scan_en > $stage_dir/scan_en.rpt

# POWER GRID ESTIMATE
# Static drop with every bump as a source. Each slice draws a fixed power
# until the slice's own power run gives a figure, so the result is an
# estimate. The platform gives M8 and M9 no resistance, which stops the
# analysis, so they take the values of the extraction rules.
set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE)
foreach name $::env(SLICE_INSTANCES) {
  set_pdnsim_inst_power -inst $name -power $::env(SLICE_POWER) -corner slow
}
foreach {net_name volts} [list VDD $::env(SUPPLY_VOLTAGE) VSS 0.0] {
  set bumps [open $::env(GRID_DIR)/bumps.csv]
  set sources [open $stage_dir/$net_name.vsrc w]
  set written {}
  foreach line [lrange [split [string trim [read $bumps]] "\n"] 1 end] {
    lassign [split $line ,] net x y
    if {$net eq $net_name && ![dict exists $written $x,$y]} {
      puts $sources "$x, $y, $::env(BUMP_PAD), $volts"
      dict set written $x,$y 1
    }
  }
  close $bumps
  close $sources
  analyze_power_grid -net $net_name -corner slow -vsrc $stage_dir/$net_name.vsrc \
    -voltage_file $stage_dir/ir_$net_name.csv
}

# CHECKPOINT
save_checkpoint $stage_dir place
write_verilog $stage_dir/place.v

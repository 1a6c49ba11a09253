set corner $::env(VIEW_CORNER)
set libraries [dict get [list slow $::env(SLICE_CELL_LIB_FILES) fast $::env(SLICE_CELL_FAST_LIB_FILES)] $corner]
foreach lib [concat $libraries $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

# SLICE AND PARASITICS
# The hand-off netlist with its extracted wires, or else the slice's database,
# extracted when routed and estimated when only placed.
if {$::env(SLICE_DATABASE) eq ""} {
  read_verilog $::env(SLICE_NETLIST)
  link_design $::env(SLICE)
  read_spef [dict get [list slow $::env(SLICE_SPEF_SLOW) fast $::env(SLICE_SPEF_FAST)] $corner]
} else {
  read_db $::env(SLICE_DATABASE)
  source $::env(RC_SCRIPT)
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  } else {
    estimate_parasitics -placement
  }
}

# CLOCK IN FUNCTIONAL MODE
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# LATE ARRIVAL WINDOWS
# The skew across the hierarchy counts late arrivals without derates, so the
# window is the earliest and latest late arrival over every register and
# memory clock pin, from the clk pin, for a range of slews at that pin. The
# timing view's clock tree paths cannot stand in: the shortest is an early
# arrival, about 12 ps before the late one at the slow corner.
set sinks [all_registers -clock clk -clock_pins]
set windows [open $::env(SLICE_VIEWS)/clock_windows_$corner.rpt w]
foreach slew $::env(SLICE_CLOCK_SLEWS) {
  set_input_transition $slew [get_ports clk]
  set arrivals [lsort -real [lmap pin $sinks {get_property $pin arrival_max_rise}]]
  puts $windows [format "%s %.1f %.2f %.2f %d" $corner $slew [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
}
close $windows

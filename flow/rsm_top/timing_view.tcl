# Each view is written in a session that holds only its own corner, because
# with several corners loaded every view gets the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set libraries [dict get [list slow $::env(SLICE_CELL_LIB_FILES) typical $::env(SLICE_CELL_TYPICAL_LIB_FILES) \
  fast $::env(SLICE_CELL_FAST_LIB_FILES)] $corner]
foreach lib [concat $libraries $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(SLICE_DATABASE)
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built $routed

# CONSTRAINTS
# The slice's own constraints, less the driving cell on its inputs, whose
# delay would otherwise be counted into every arc of the view.
set source [open $::env(SLICE_SDC)]
set view_sdc $::env(SLICE_VIEWS)/rsm_slice_$corner.sdc
set copy [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $view_sdc
source $::env(RC_SCRIPT)

# A routed database has its clock tree and is extracted. A placed one is
# timed with ideal clocks and estimated wires.
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# VIEW
set view [dict get {slow rsm_slice_ss typical rsm_slice_tt fast rsm_slice_ff} $corner]
write_timing_model -library_name $view -cell_name $::env(SLICE) $::env(SLICE_VIEWS)/$view.lib

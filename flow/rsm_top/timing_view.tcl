# Each view is written in a session that holds only its own corner, because
# with several corners loaded every view gets the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set libraries [dict get [list slow $::env(CELL_LIB_FILES) fast $::env(CELL_FAST_LIB_FILES)] $corner]
foreach lib [concat $libraries $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(SLICE_DATABASE)

# CONSTRAINTS
# The slice's own constraints, less the driving cell on its inputs, whose
# delay would otherwise be counted into every arc of the view.
set source [open $::env(SLICE_SDC)]
set view_sdc $::env(ABSTRACT_DIR)/rsm_slice_view.sdc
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
estimate_parasitics -placement

# VIEW
set view [dict get {slow rsm_slice_ss fast rsm_slice_ff} $corner]
write_timing_model -library_name $view -cell_name $::env(SLICE) $::env(SLICE_VIEWS)/$view.lib

source flow/load.tcl

# NETLIST
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(SYNTH_DIR)/synth.v
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC_FILE)
source $::env(RC_SCRIPT)

# OUTLINE
initialize_floorplan -site $::env(SITE) -rows $::env(CORE_ROWS) -sites $::env(CORE_SITES) \
  -core_space $::env(CORE_MARGIN)
source $::env(TRACKS_SCRIPT)
align_tracks
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Returns the one macro instance whose path holds the given name.
proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])[string map {. \\.} $name](\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "find_macro: $name matches [llength $found] macros"
  }
  return [lindex $found 0]
}

# MACROS AND PINS
source $::env(FLOORPLAN_PLAN)

# TAPS
# Rows within the halo of a macro are cut. Pieces narrower than
# ROW_MIN_WIDTH, such as the notch beside the short slot_aux memory, are
# dropped, because they lie under the column's blockage.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width $::env(ROW_MIN_WIDTH)

# CHECKPOINT
report_design_area
save_checkpoint $::env(FLOORPLAN_DIR) floorplan

set views_dir $::env(VIEWS_DIR)
set design $::env(DESIGN_TOP)
set part $::env(VIEW_PART)

# LIBRARIES
# One corner a session, or the fast view would take the slow clock-to-output.
set corner [expr {$part eq "corner" ? $::env(VIEW_CORNER) : "ss"}]
set cell_libraries [dict get [list ss $::env(LIB_FILES) tt $::env(TYPICAL_LIB_FILES) ff $::env(FAST_LIB_FILES)] $corner]
foreach lib [concat $cell_libraries $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(FINAL_DIR)/final.odb
set ::clock_tree_built 1

switch $part {
  corner {
    # CONSTRAINTS WITHOUT THE DRIVING CELL
    # The driving cell's delay would be counted into every arc of the model.
    set source [open $::env(SDC_FILE)]
    set view_sdc $::env(VIEWS_WORK_DIR)/timing_$corner.sdc
    set copy [open $view_sdc w]
    foreach line [split [read $source] "\n"] {
      if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $copy $line
      }
    }
    close $source
    close $copy
    set ::MODE func
    read_sdc $view_sdc

    # PARASITICS AND TIMING MODEL
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    write_spef $views_dir/${design}_$corner.spef
    read_spef $views_dir/${design}_$corner.spef
    write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
    report_clock_latency -digits 1 > $::env(VIEWS_WORK_DIR)/latency_$corner.rpt
    report_clock_skew -digits 1 > $::env(VIEWS_WORK_DIR)/skew_$corner.rpt
  }
  constraints {
    set ::MODE $::env(VIEW_MODE)
    read_sdc $::env(SDC_FILE)
    write_sdc $views_dir/${design}_$::MODE.sdc
  }
  abstract {
    write_abstract_lef $views_dir/$design.lef
    write_verilog -remove_cells $::env(FILL_CELLS) $views_dir/$design.v
  }
  default {
    error "views: unknown part $part"
  }
}

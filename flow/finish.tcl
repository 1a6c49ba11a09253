source flow/load.tcl
set ::clock_tree_built 1
load_checkpoint $::env(ROUTE_DIR) route
set stage_dir $::env(FINAL_DIR)
check_placement -verbose

# NETLIST AND LAYOUT
# Fillers carry no logic and are left out of the netlist.
save_checkpoint $stage_dir final
write_verilog -remove_cells $::env(FILL_CELLS) $stage_dir/final.v
report_design_area > $stage_dir/area.rpt
report_cell_usage -verbose > $stage_dir/cells.rpt

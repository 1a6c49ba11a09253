set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set MODE func
set both_modes 1
file mkdir $out

set_thread_count $::env(THREADS)

# LIBRARIES
# The first file sets the units, so the memories, in ns and pF, come last.
read_liberty {*}$::env(LIB_FILES)
read_liberty {*}$::env(MACRO_LIB_FILES)

set_dont_use $::env(DONT_USE)

# REGISTERS
# Keep every register by its RTL name so that the equivalence check and the
# scan swap find them. Constant and duplicate flops stay too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# BUILD
synthesize -effort high -stages $out/stages
write_netlist -flat $out/synth.v

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_cell_usage -flat > $out/cells_flat.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -group_path_count 20 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt

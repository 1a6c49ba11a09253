read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PLACE_DIR)/place.def

# PICTURE
# The supply grid covers the die, so it is left out to show the cells.
set hidden {}
foreach layer {M1 M2 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.35 {*}$hidden $::env(PLACE_DIR)/place.png

# The spine at a closer scale, its west end, where ingress meets the first slices.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set first_slice [$block findInst [lindex $::env(SLICE_INSTANCES) 0]]
set spine_top [expr {[[$first_slice getBBox] yMin] / double($dbu) + 10}]
save_image -area [list 0 0 200 $spine_top] -resolution 0.08 {*}$hidden $::env(PLACE_DIR)/spine_west.png

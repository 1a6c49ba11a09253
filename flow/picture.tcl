read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PLACE_DIR)/place.def

# PICTURE
# The supply grid covers the whole slice, so it is left out to show the cells.
set hidden {}
foreach layer {M1 M2 M5 M6 V1 V2 V3 V4 V5} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.15 {*}$hidden $::env(PLACE_DIR)/place.png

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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLICES
# The slice instances are found by their master and must be exactly the ones
# that the settings name, west to east.
set slice_master [$db findMaster $::env(SLICE)]
if {$slice_master eq "NULL"} {
  error "floorplan: no abstract of $::env(SLICE)"
}
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SLICE)} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if {$slices ne $::env(SLICE_INSTANCES)} {
  error "floorplan: slice instances are {$slices}, the settings name {$::env(SLICE_INSTANCES)}"
}
set slice_count [llength $slices]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# OUTLINE
# The strip of slices sets the width and, with the spine under it, the height.
# Sizes are rounded up to whole grid steps, so a channel is at least the one
# asked for.
set site NULL
foreach library [$db getLibs] {
  if {[$library findSite $::env(SITE)] ne "NULL"} {
    set site [$library findSite $::env(SITE)]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set grid $::env(SLICE_GRID)
set margin $::env(CORE_MARGIN)

set slice_pitch [expr {ceil(($slice_width + $::env(SLICE_CHANNEL)) / $grid - 1e-6) * $grid}]
set strip_width [expr {($slice_count - 1) * $slice_pitch + $slice_width}]
set spine_rows [expr {int(ceil($::env(SPINE_HEIGHT) / $row_height - 1e-6))}]
set die_width [expr {$strip_width + 2 * $::env(STRIP_END_MARGIN)}]
set die_height [expr {$margin + $spine_rows * $row_height + $slice_height + $::env(NORTH_MARGIN)}]
set core_sites [expr {int(ceil(($die_width - 2 * $margin) / $grid - 1e-6) * $grid / $site_width + 0.5)}]
set core_rows [expr {int(ceil(($die_height - 2 * $margin) / $row_height - 1e-6))}]

initialize_floorplan -site $::env(SITE) -sites $core_sites -rows $core_rows -core_space $margin
source $::env(TRACKS_SCRIPT)
align_tracks
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# SLICE ROW
# The strip is centred on the die, its south edge on the spine's top row.
# Every slice has the same orientation, with its ports facing the spine.
set strip_left [expr {floor(($die_width - $strip_width) / 2 / $grid) * $grid}]
set strip_bottom [expr {$core_bottom + $spine_rows * $row_height}]
set index 0
foreach name $slices {
  set x [expr {$strip_left + $index * $slice_pitch}]
  place_macro -macro_name $name -location [list $x $strip_bottom] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}
foreach name $slices {
  set box [[$block findInst $name] getBBox]
  puts [format "floorplan: %s at %.3f %.3f to %.3f %.3f" $name \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts [format "floorplan: die %.3f x %.3f um, slice pitch %.3f um, channel %.3f um, spine %.3f um" \
  $die_width $die_height $slice_pitch [expr {$slice_pitch - $slice_width}] [expr {$spine_rows * $row_height}]]

# PINS
# Ingress and egress stay within the spine's height at the west and east
# ends. APB enters at the middle of the north edge and crosses the strip on
# M7. Each slice's scan bits sit under that slice, and the other south pins
# under the middle of the spine.
set spine_edge [format "%.3f-%.3f" 1.0 $strip_bottom]
set control {clk rst_n pclk presetn scan_en test_mode}
foreach bit [concat $::env(CORE_SCAN_CHAINS) $::env(APB_SCAN_CHAIN)] {
  lappend control "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set middle [expr {$die_width / 2}]
set groups [list \
  left:$spine_edge {ing_*} \
  right:$spine_edge {egr_*} \
  [format "top:%.3f-%.3f" [expr {$middle - 30}] [expr {$middle + 30}]] {apb_*} \
  [format "bottom:%.3f-%.3f" [expr {$middle - 40}] [expr {$middle + 40}]] $control]
set index 0
foreach name $slices {
  set x [expr {$strip_left + $index * $slice_pitch}]
  set bits {}
  for {set chain 0} {$chain < $::env(SLICE_SCAN_CHAINS)} {incr chain} {
    set bit [expr {$index * $::env(SLICE_SCAN_CHAINS) + $chain}]
    lappend bits "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  lappend groups [format "bottom:%.3f-%.3f" [expr {$x + 2}] [expr {$x + $slice_width - 2}]] $bits
  incr index
}

set placed 0
foreach {region patterns} $groups {
  set names {}
  foreach pattern $patterns {
    set matched [lmap port [get_ports $pattern] {get_full_name $port}]
    if {![llength $matched]} {
      error "floorplan: pin pattern $pattern matches no port"
    }
    lappend names {*}$matched
  }
  set_io_pin_constraint -pin_names [lsort -dictionary $names] -region $region
  incr placed [llength $names]
}
if {$placed != [llength [get_ports *]]} {
  error "floorplan: $placed of [llength [get_ports *]] ports have a side"
}
place_pins -hor_layers $::env(EDGE_LAYERS) -ver_layers $::env(SIDE_LAYERS)

# TAPS
# Rows under the slices and their halo are cut. The short rows in the
# channels are kept for repeaters and get taps like the spine.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(SLICE_HALO) -halo_width_y $::env(SLICE_HALO) -row_min_width $::env(ROW_MIN_WIDTH)

# CHECKPOINT
report_design_area
save_checkpoint $::env(FLOORPLAN_DIR) floorplan

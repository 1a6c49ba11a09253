source flow/load.tcl
load_checkpoint $::env(SCAN_DIR) scan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rows. The M5 straps run the full length of the slice,
# over the memory columns too, and the M6 straps are the slice's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(STRAP_M5_WIDTH) -spacing $::env(STRAP_M5_SPACING) \
  -pitch $::env(STRAP_M5_PITCH) -offset $::env(STRAP_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(STRAP_M6_WIDTH) -spacing $::env(STRAP_M6_SPACING) \
  -pitch $::env(STRAP_M6_PITCH) -offset $::env(STRAP_M6_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The via arrays get the 78 nm cut pitch that the deck needs between V6 cuts,
# and pdngen widens it where the V5 via rule asks for more.
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch $::env(CUT_PITCH_V5)

# MEMORY GRID
# The memories' supply pins are M4 bars across their width; the core M5 straps
# cross them and take vias down.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32} \
  -halo "$::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)"
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# CHECKPOINT
save_checkpoint $::env(GRID_DIR) grid

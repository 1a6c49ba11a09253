# The constraints leave the scan enable free when this is set, so that each
# session repairs functional and shift paths together.
set ::both_modes 1

# CORNERS
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner fast $lib
}

# Reads the checkpoint of an earlier stage with its constraints and wire values.
proc load_checkpoint {stage_dir stage} {
  read_db $stage_dir/$stage.odb
  read_sdc $::env(SDC_FILE)
  source $::env(RC_SCRIPT)
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

proc save_checkpoint {stage_dir stage} {
  write_db $stage_dir/$stage.odb
  write_def $stage_dir/$stage.def
}

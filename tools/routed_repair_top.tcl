# REPAIR ON ROUTED WIRES
# laypnr's rounds on the top mend setup and hold only. Its limit repair
# buffered 10,171 nets over the slices for edge rate in one round and tore up
# the routes of 31,849 nets, so slew and load stay with the repairs before
# routing.
repair_routed_timing -skip_design -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -extract_args "-ext_model_file $::env(EXTRACTION_RULES)" -route_args "-droute_end_iter $::env(ROUTE_ITERATIONS)"

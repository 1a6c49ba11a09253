# REPAIR ON ROUTED WIRES
# laypnr extracts, repairs setup, hold and limits, routes the changes again
# and keeps a round only where it gains.
repair_routed_timing -more_rounds -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -extract_args "-ext_model_file $::env(EXTRACTION_RULES)" -route_args "-droute_end_iter $::env(ROUTE_ITERATIONS)"

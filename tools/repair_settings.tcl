# REPAIR SETTINGS
# laypnr prices 1% of period at 1.2% of cell area by default and stops on a
# clock missed by over 4%. The slice core has room, so speed is priced
# higher, and repair that cannot meet the worst path still closes the ends
# within reach.
set_opt_config -area_per_period 30 -close_reachable 1 -effort high -wide_late_nets 1

source constraints/rsm_top.sdc

# Deliberate fault: 400 ps of setup uncertainty on the core clock, which
# leaves every full-period path with negative slack.
set_clock_uncertainty -setup 400 [get_clocks clk]

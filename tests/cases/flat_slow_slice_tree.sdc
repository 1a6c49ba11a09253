source constraints/rsm_top.sdc

# Deliberate fault: every cell of u_slice_3, its clock tree included, is half
# as slow again on late paths, so its registers are clocked far after the
# others.
set_timing_derate -late -cell_delay 1.5 [get_cells u_slice_3/*]

source constraints/rsm_top.sdc

# Deliberate fault: the root buffer of u_slice_3's clock tree takes 150 ps,
# so its registers are clocked far after the others. An assigned delay
# stays when the skew is measured without derates.
set_assigned_delay -cell -rise -from [get_pins u_slice_3/clkbuf_0_clk/A] -to [get_pins u_slice_3/clkbuf_0_clk/Y] 150
set_assigned_delay -cell -fall -from [get_pins u_slice_3/clkbuf_0_clk/A] -to [get_pins u_slice_3/clkbuf_0_clk/Y] 150

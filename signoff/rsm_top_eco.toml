include = ["signoff/rsm_top.limits.toml", "flow/rsm_top/power_sources.toml"]
design = "designs/rsm_top.json"
# The ECO keeps the frozen design's name, so that its figures are held to
# the same record.
name = "rsm_top"
# Each timing audit walks every port of about 90,000 cells on one thread, and
# the slice's ran past the default hour, so every time-out is tripled.
patience = 3

[files]
synth = "build/rsm_top/synth/synth.v"
def = "build/rsm_top/eco/final/final.def"
gds = "build/rsm_top/eco/final/final.gds"

# The hot-spot ECO starts from the routed frozen top, with the slice's views
# after the slice's own ECO. It adds supply straps and vias and moves no
# cell.
[frozen]
start = "build/rsm_top/final/final.def"
keep = ["ports", "netlist", "logic", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4"]
reason = "supply straps and vias are added over the slices and the spine, and no cell or signal wire changes"

[[macro]]
name = "rsm_slice"
lef = "build/rsm_slice/eco/views/rsm_slice.lef"
gds = "build/rsm_slice/eco/views/rsm_slice.gds"
report = "build/signoff_runs/rsm_slice_eco/report.json"
lib = { slow = "build/rsm_slice/eco/views/rsm_slice_ss.lib", typical = "build/rsm_slice/eco/views/rsm_slice_tt.lib", fast = "build/rsm_slice/eco/views/rsm_slice_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rsm_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rsm_top.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, "scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after the floorplan; the RTL ties the slices' scan inputs low, and the stitched chains join them to the scan_in ports, which functional mode holds low"

# Scan ports are timed against the clock of their chain, with half the
# period on each side of the top's pins in shift. In func they carry nothing,
# and chains 0 to 31 run straight into the slices, whose budgets take half of
# the period already, so the outside keeps a tenth.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# In shift mode every port keeps at least the functional budget of the
# ingress, the tightest of the locked ones.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Clocks, resets and test controls are driven like the other inputs.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"

# Message bodies are limited to 2^24 - 1 bytes, and a longer length closes
# the connection, so the length's top eight bits are always zero.
[[allow]]
what = "constant_output"
names = ["egr_msg_len[24]", "egr_msg_len[25]", "egr_msg_len[26]", "egr_msg_len[27]",
  "egr_msg_len[28]", "egr_msg_len[29]", "egr_msg_len[30]", "egr_msg_len[31]"]
reason = "bodies are below 2^24 bytes, so the top eight bits of egr_msg_len are zero by the specification"

# The registers are 32-bit words on word addresses.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word at a word address, so the two low address bits select nothing"

# CLOCK-DOMAIN CROSSINGS
# Every APB access crosses by a request toggle and an acknowledge toggle,
# each through a two-stage rsm_sync, and each side's alive flag crosses the
# same way.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.req", "u_apb_slave.u_alive_sync.stage2", "u_core_regs.ack", "u_core_regs.alive"]
reason = "request and acknowledge toggles and the alive flags of the APB handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.req_data"]
to = ["u_core_regs.request"]
reason = "the request word is held while a request is pending and taken only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.ack_data"]
to = ["u_apb_slave.apb_prdata", "u_apb_slave.apb_pslverr"]
reason = "the answer is held until the next request and taken only after the synchronized acknowledge toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the top's own two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice_*.rst_n"]
modes = ["func"]
reason = "each slice releases rst_n through its own two-stage reset synchronizer, which the slice's crossings check verifies"

# ECO GOALS
[[goal]]
figure = "ir_drop_pct"
max = 0.9

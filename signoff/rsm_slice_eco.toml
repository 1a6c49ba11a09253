include = "signoff/rsm_slice.limits.toml"
design = "designs/rsm_slice.json"
# The ECO keeps the frozen design's name, so that its figures are held to
# the same record.
name = "rsm_slice"
# Each timing audit walks every port of about 90,000 cells on one thread, and
# the slice's ran past the default hour, so every time-out is tripled.
patience = 3

[files]
synth = "build/rsm_slice/synth/synth.v"
def = "build/rsm_slice/eco/final/final.def"
gds = "build/rsm_slice/eco/final/final.gds"

# The hot-spot ECO starts from the routed frozen slice. It carries rails on
# to the straps in the memories' halos with new via stacks, and moves the
# clock buffers that sat beyond the last stack of a rail, then routes their
# nets again. M6, the slice's pin layer, and its vias stay as they were.
[frozen]
start = "build/rsm_slice/final/final.def"
keep = ["ports", "netlist", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V5", "M6"]
except = ["clkbuf_leaf_0__019242_", "u_ingress.u_conn_state.u_macro_clock_buffer", "u_ingress.u_slot_ptr.u_macro_clock_buffer",
  "u_storage.u_cell_store.u_cell_bank_0.u_macro_clock_buffer", "u_storage.u_cell_store.u_cell_bank_1.u_macro_clock_buffer",
  "u_storage.u_cell_store.u_cell_bank_2.u_macro_clock_buffer", "u_storage.u_cell_store.u_cell_bank_5.u_macro_clock_buffer"]
reason = "the clock buffers named are moved onto the via stacks of their rails, since at the rails' ends they drew their current along 2 to 3 um of M2"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rsm_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rsm_slice.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after the floorplan"

# Both sides of the slice boundary register every port, so each side owns
# half of the 1.0 ns period.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the slice's own two-stage reset synchronizer"

# ECO GOALS
# The stubs at the rows' ends are fed from both sides, so the worst drop
# falls to that of the channel's clock leaves and the 256x32 memory, about
# 2.5 mV before the ECO. The goal leaves them 0.6 mV.
[[goal]]
figure = "ir_drop_pct"
max = 0.45

include = "signoff/rsm_slice.limits.toml"
design = "designs/rsm_slice.json"
# Each timing audit walks every port of about 90,000 cells on one thread, and
# the slice's ran past the default hour, so every time-out is tripled.
patience = 3

[files]
synth = "build/rsm_slice/synth/synth.v"
def = "build/rsm_slice/final/final.def"
gds = "build/rsm_slice/final/final.gds"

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

{
  "top": "rsm_slice",
  "files": [
    "rtl/slice/rsm_slice_pkg.sv",
    "rtl/common/rsm_sram_256x128.sv",
    "rtl/common/rsm_sram_256x32.sv",
    "rtl/common/rsm_clock_gate.sv",
    "rtl/common/rsm_sync.sv",
    "rtl/common/rsm_reset_sync.sv",
    "rtl/slice/rsm_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "rsm_slice_tb",
    "files": ["model/rsm_model_pkg.sv", "tb/slice/rsm_slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=stream", "+test=virus"]
  },
  "spec": "doc/spec.rst",
  "model": "model/rsm_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/rsm_slice/settings.mk", "sdc": ["constraints/rsm_slice.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

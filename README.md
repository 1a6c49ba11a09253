# Ericeira-RSM

Ericeira-RSM is the RPC stream reassembler of a 200 Gb/s transport-offload
NIC, in ASAP7 at 1.0 GHz. Payload segments from the TCP offload engine come
in on a 256-bit stream; eight identical hardened slices (`rsm_slice`, 256
connections each, eleven SRAMs each) put every connection's bytes back in
order, cut them into length-prefixed messages and deliver each message,
realigned and with a descriptor naming its core queue, on a 256-bit egress
stream. The top (`rsm_top`) steers segments to the slices, arbitrates their
messages onto the egress, counts events and holds the APB registers.

<img src="runs/pictures/rsm_top_placed.png" alt="placed top" width="480">

*The top at placement (run T2): eight slices side by side, `u_slice_0` at
the west, above the 30 um spine; ingress on the west edge, egress on the
east. A routed slice is in `runs/pictures/rsm_slice_routed.png`.*

## Targets and measured results

Figures come from the runs named in the last column: the RTL of commit
`3dfe9ac`, the slice's flow of `c03d367`, the top's flow of `5dd4a3a` and
the benches of `e65a761`; [runs/index.rst](runs/index.rst) has the run table and a
record of each run. Timing is at the slow corner (SS, 0.63 V, 100 C) with
5% OCV and the SRAMs' typical-only view derated 10%, so timing figures that
involve the SRAMs are estimates.

| target | limit | measured | run |
|---|---|---|---|
| clock, slice, setup and hold, every mode and corner | 1.0 ns | sign-off's slack check passes, 42 of 42 items, on extracted parasitics (estimate: the SRAMs have a typical view only); +0.8 ps by the flow's own analysis | S7 |
| slice slew, capacitance, fanout, port buffers | Liberty and SDC limits | pass except one port: `rst_n` meets the reset synchronizer with no buffer | S7 |
| clock, top, setup at SS with OCV | 1.0 ns | +81.7 ps placed; +23.0 ps after the tree; -14.6 ps at global route | T2 |
| uncertainty, setup / hold | 30 / 8 ps | in both SDCs; early sign-off's sdc check passes | CI |
| input / output / APB budgets | 400 / 500 ps, 4 ns | in the top SDC at mean clock arrival; early sdc check passes with the project's port entries | T2 |
| slice utilization | 53% | 53% routed (51% placed) | S7 |
| channels between slices | <= 10 um | 8.10 um | T2 |
| pin sides: ingress west, egress east, APB north | as stated | 90 of 90 items of the top floorplan check | T2 |
| core-clock skew across the hierarchy | <= 100 ps | not measured flat; 90 ps inside the slice (slow, derated); 128.7 ps among the top's own registers after its tree | S7, T2 |
| SLVT share | <= 28% | slice 18.5%, top 0% (placed) | S7, T2 |
| static IR drop at 1.25 x virus power | <= 3% per rail (0.8% slice, 1.6% top) | not signed off; the top flow's own estimate 1.22% VDD, 0.86% VSS | T2 |
| slice throughput (`slice_gbps`) | >= 200 Gb/s | 244 | slice bench |
| completion latency (`complete_latency_cycles`) | <= 12 cycles | 12 | slice bench |
| egress throughput (`egress_gbps`) | >= 200 Gb/s | 247.5 | top bench |
| slice size | about 26,000 instances (52,000 cells locked, 78,000 allowed) | 72,500 cells, 18,860 registers | S7 synthesis |
| top size, own logic | about 16,000 instances (32,000 cells locked, 48,000 allowed) | 39,806 cells, 17,150 registers | T2 synthesis |

## What is closed and what is open

Closed, in the sense that it has landed and its checks pass:

- the specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
  the slice's internal contract and the review table with each case's
  result (`doc/design_review.rst`);
- the two Murphi models (`make model`: 713,976 and 228,219 states, no
  error);
- the whole RTL of both levels at full size, with the slice's eleven SRAMs
  behind wrappers (88 in all);
- the slice testbench (11 runs) and the top testbench (8 runs), all passing
  under the sign-off command, and the slice's mutant bars; the four-state
  run of both levels; the scan shift through the slice's four chains;
- the slice through routing to GDS and hand-off views, with no router
  violations, and the placed slice proved equal to the RTL;
- the top through placement and global routing with the slice's views.

Open:

- No whole sign-off run has been made at either level, so DRC, LVS, power,
  static IR drop, gate-level simulation and coverage are not signed off.
- The top is not routed: global routing still overflows in the spine, hold
  repair adds about 30,000 buffers on scan shift paths (the chains need
  stitching again after the clock tree), and the spine's own registers are
  129 ps apart after its tree, over the 100 ps skew budget. Flat timing and
  skew across the hierarchy have not been measured.
- Both levels are far above the planned instance counts (slice 72,500
  cells against about 26,000, top 39,806 against about 16,000), though under
  the sign-off size bars; the run record on slice size gives the cause.
- `MSG_QUEUE_DEPTH` stays at the planned 16. A depth of 8 comes nearer the
  planned size; it moves the outline, so it waits for the outline freeze.
- R14 of the review (the reserve does not guarantee progress for an
  oversized resend) has no fix.
- The top's mutants: 25 of 30 caught, one short of the bar.
- The hot-spot ECO, RTL freeze and the outline freeze have not been done.

Nothing is signed off: no whole `signoff run` has been made yet, and the
items that fail or have not run are listed in `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers, `slice/`, `top/` |
| `tb/`, `model/`, `tests/` | sign-off testbenches, the reference model, the Murphi models, own checks |
| `constraints/` | SDC of each level, for the `func` and `shift` modes |
| `flow/`, `mk/`, `scripts/` | the layout flow, one Tcl script per stage, its make rules, own checks |
| `tools/` | everything that names a tool; `tools/README.rst` lists versions and which tool runs each step |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, micro-architecture, review table, integration notes |
| `runs/` | run table, run records, pictures and report excerpts |

## Building and testing

The project needs the installed `signoff` command (the sign-off), the tools
named in `tools/README.rst`, OpenROAD, Verilator, KLayout and, for
`make model`, the Debian package `rumur`. Make `build/` a link to a folder
with room (a full slice run takes about 2 GB).

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off benches and mutants of both levels, the slice's flow through placement, floorplan and scan check, equivalence, early sign-off of both levels |
| `make model` | the two Murphi models (outside CI) |
| `make place-slice`, `cts-slice`, `route-slice`, `gds-slice`, `views-slice` | the slice's flow, stage by stage |
| `make place-top`, `check-top-floorplan` | the top's flow with the slice's views |
| `make four-state`, `make scan-shift` | own checks: four-state run after reset, scan shift through every chain |

Each stage is redone only when the content of its inputs changes.

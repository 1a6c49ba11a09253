# Ericeira-RSM

Ericeira-RSM is the RPC stream reassembler of a 200 Gb/s transport-offload
NIC, in ASAP7 at 1.0 GHz. Payload segments from the TCP offload engine come
in on a 256-bit stream; eight identical hardened slices (`rsm_slice`, 256
connections each, eleven SRAMs each) put every connection's bytes back in
order, cut them into length-prefixed messages and deliver each message,
realigned and with a descriptor naming its core queue, on a 256-bit egress
stream. The top (`rsm_top`) steers segments to the slices, arbitrates their
messages onto the egress, counts events and holds the APB registers.

<img src="runs/pictures/rsm_top_routed.png" alt="routed top" width="480">

*The routed top (run T10), 844 by 615 um: eight slices side by side,
`u_slice_0` at the west, above the 33 um spine; ingress on the west edge,
egress on the east, APB on the north. A routed slice (run S14) is in
`runs/pictures/rsm_slice_routed.png`.*

## Targets and measured results

The figures come from `make signoff` on clean checkouts of this
repository, in its two phases: the slice's whole sign-off run beside the
top's layout stages at `93553a6`, and the top's whole run with the own
checks at `dec1057`, which changed no input of the slice's run. Both
whole runs used the release bars (`--release`). The layouts are S14 (the
slice with the fix of R14) and T10 (the top with the spine aligned by the
skew measure of the check across the hierarchy);
[runs/signoff_release.rst](runs/signoff_release.rst) has the record and
[runs/index.rst](runs/index.rst) the run table. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV, hold at the fast corner too. The
SRAMs have a typical-only timing view derated by 10%, so every timing
figure that involves them is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| slice setup and hold, both modes, every corner | 1.0 ns clock, 30 / 8 ps uncertainty | sign-off: setup +25.1 ps (func, SS), hold +12.2 ps (func, FF), 42 of 42 items, in a whole run under the release bars that ended SIGNOFF PASS (estimate: typical-only SRAM view) | S14 |
| top setup and hold, both modes, every corner | as above | sign-off: setup +30.5 ps (func, SS), hold +12.3 ps (func, FF), 39 of 39 items, in a whole run under the release bars that ended SIGNOFF PASS (estimate: typical-only SRAM view) | T10 |
| flat timing across the hierarchy | no negative slack on paths with an end in a slice | setup +23.6 ps, hold +12.2 ps worst; paths within the top alone are left to its sign-off (hold -4.2 ps flat at port `scan_out[34]`, fast corner, against the mean arrival of both levels) | S14 + T10, own check |
| input / output / APB budgets | 400 / 500 ps, 4 ns | in both SDCs; sign-off's sdc and slack checks pass at both levels | S14, T10 |
| slice utilization | 53% | 53% (routed) | S14 |
| channels between slices | <= 10 um | 8.42 um | T10 |
| pin sides: ingress west, egress east, APB north; slice ports south | as stated | final layout checks pass | S14, T10, own check |
| core-clock skew across the hierarchy | <= 100 ps, with 10 ps kept for the hot-spot ECO | 83.8 ps slow, 67.8 typical, 87.0 fast (13.0 ps of margin or more), late arrivals without derates as sign-off reports skew ([runs/clock_skew.rst](runs/clock_skew.rst)) | S14 + T10, own check |
| SLVT share | <= 28% | slice 22.5%, top 0% | S14, T10, own check |
| static IR drop at 1.25 x virus power | 3% per rail; 0.8% slice, 1.6% top at virus power | slice: sign-off's ir check passes, VDD 0.548%, VSS 0.596% at the virus power of 111.1 mW; top: VDD 0.987%, VSS 0.917% at 906.9 mW (estimate: SRAM power from the statement of work's figures) | S14, T10 |
| slice throughput (`slice_gbps`) | >= 200 Gb/s | 243 | slice bench |
| completion latency (`complete_latency_cycles`) | <= 12 cycles in the slice | 12 in the slice; 21 from the top's ingress to its egress | both benches |
| egress throughput (`egress_gbps`) | >= 200 Gb/s | 247.5 | top bench |
| coverage, lines and branches | >= 90% | slice 98.2% and 97.9%; top 98.7% and 98.0% | S14, T10 sign-off |
| mutants | 85% of 30, 70% of 20 | slice 29 of 30, 19 of 20; top 27 of 30, 18 of 20 | S14, T10 sign-off |
| slice size | about 26,000 instances (52,000 cells locked, 78,000 allowed) | 69,234 cells, 17,651 registers | S14 synthesis |
| top size, own logic | about 16,000 instances (32,000 cells locked, 48,000 allowed) | 39,601 cells | T10 synthesis |

## What is closed and what is open

Both levels have signed off under the release bars: in `make signoff` from clean checkouts, the whole run of each level ended `SIGNOFF PASS` with `--release` (slice 29 checks, top 30, none open), and all 16 steps passed, the own checks among them. The RTL and the outline are frozen (see
[runs/rtl_freeze.rst](runs/rtl_freeze.rst)): slice 96.12 by 575.64 um, die
844.13 by 615.06 um. The one RTL change since the freeze is the fix of R14
of the design review, the reserve that did not guarantee progress
([runs/r14_reserve.rst](runs/r14_reserve.rst)).

Closed, in the sense that it has landed and its checks pass:

- the specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
  the slice's internal contract and the review table, with every finding
  fixed and its result and run (`doc/design_review.rst`);
- the two Murphi models (`make model`), and the message model's two R14
  cases, which fail on liveness with the rules from before the fix (`make
  model-before-r14`);
- the whole RTL of both levels at full size, with eleven SRAMs a slice
  behind wrappers (88 in all);
- the slice testbench (11 runs) and the top testbench (9 runs), under the
  sign-off command, with coverage and mutants of both levels in CI; the
  four-state runs of both levels; the bank controller's unit bench; the
  bank schedule watch of the top bench;
- the surviving mutants: slice 25 and 107 and top 23 and 109 proved, top 17
  caught by the bank schedule watch (`doc/checks.rst`);
- S14 and T10 to GDS and views, with no router violations, the scan chains
  shifting through the final netlists of both levels, and the final
  floorplan checks passing;
- `make signoff` in its two phases on clean checkouts: both release runs and every own check passed ([runs/signoff_release.rst](runs/signoff_release.rst));
- core-clock skew across the hierarchy with at least 13 ps of margin at every corner, the spine aligned by the check's own measure ([runs/clock_skew.rst](runs/clock_skew.rst)).

Open:

- The hot-spot IR ECO has not been made. The drops above are the figures
  before it.
- Top mutant 94 has no proof: the equivalence checker gives no answer at
  the slice's size, in either direction. Top mutant 11 is caught by no
  bench, because the top's traffic seldom makes a merge wait four cycles.
  Both stay within the mutant bars.
- Both levels are far above the planned instance counts, though under the
  sign-off size bars.
- The top's sign-off run has needed more than the machine's 48 GB: in an
  earlier pass its own process reached 42.5 GB while LVS traced the top's
  metal. In the release pass memory in use peaked at 33.6 GB (one-minute
  samples). `make signoff` stops at once unless memory and swap together
  reach 56 GB.
- The IR hot spots of the slice are named ([runs/ir_hotspots.rst](runs/ir_hotspots.rst)) and a first strap script (`eco/slice_straps.tcl`) was tried on a copy of the routed slice; it is not part of the flow.

No sign-off check fails. `signoff/pending` holds two rows of the
project's own, for top mutants 94 and 11, which sign-off's mutant bars
pass but which have neither a proof nor a test; the other open points are
listed here and in the run records.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers, `slice/`, `top/` |
| `tb/`, `model/`, `tests/` | sign-off testbenches, the reference model, the Murphi models, own checks and their bad inputs |
| `constraints/` | SDC of each level, for the `func` and `shift` modes |
| `flow/`, `mk/`, `scripts/` | the layout flow, one Tcl script per stage, its make rules, own checks |
| `tools/` | everything that names a tool; `tools/README.rst` lists versions and which tool runs each step |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, micro-architecture, review table, own checks, integration notes |
| `runs/` | run table, run records, pictures and report excerpts |

## Building and testing

The project needs the installed `signoff` command, which is the project's
sign-off, the tools named in `tools/README.rst`, OpenROAD, Verilator,
KLayout and, for `make model`, the Debian package `rumur`. Make `build/` a
link to a folder with room (a whole build with both sign-off runs takes
about 25 GB). The top's sign-off run needs more than 48 GB of memory: on a
machine with 48 GB, add a swap file of 16 GB or more.

| command | what it does |
|---|---|
| `make ci` | the test command: the bank controller's unit bench and its mutant run, the proofs of slice mutants 25 and 107, sign-off benches, coverage and mutants of both levels, the bank schedule watch and its mutant run, the slice's flow through placement, floorplan and scan check, equivalence, early sign-off of both levels |
| `make signoff` | rebuilds the slice and the top to GDS and views, runs a whole sign-off of each level, then the own checks of `doc/checks.rst` (about three and a half hours on the layouts already built: the slice's run 1 h 25 min, the top's 1 h 40 min at 12 cores, the own checks 10 min; a rebuild from nothing adds about 45 min). The top's run needs memory and swap of 56 GB together |
| `make signoff-slice-phase`, `signoff-top-phase` | the two phases of `make signoff`, each of which can be run again alone; the summary reads both |
| `make signoff-record-slice`, `signoff-record-top` | renew the sign-off record's figures (`runs/signoff.csv`) after a change that moves them, before `make signoff`, whose release runs compare with it |
| `make model`, `model-before-r14` | the two Murphi models, and the message model's R14 cases under the rules from before the fix, which must fail on liveness (outside CI) |
| `make place-slice` ... `views-slice` | the slice's flow stage by stage: `synth`, `floorplan`, `place`, `cts`, `route`, `gds`, `views` |
| `make place-top` ... `views-top` | the top's flow with the slice's views, the same stages plus `global-route` |
| `make four-state`, `scan-shift-slice`, `scan-shift-top`, `flat-timing`, `clock-skew`, `vt-share`, `layout-slice`, `layout-top`, `ir-slice`, `ir-top`, `bank-ctrl-unit`, `bank-ctrl-mutant`, `top-bank-watch`, `top-bank-watch-mutant17`, `mutant-proof-slice25`, `mutant-proof-slice105`, `mutant-proofs` | the own checks one at a time |

Each stage is redone only when the content of its inputs changes.

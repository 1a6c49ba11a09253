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

*The routed top (run T4), 844 by 615 um: eight slices side by side,
`u_slice_0` at the west, above the 33 um spine; ingress on the west edge,
egress on the east, APB on the north. A routed slice is in
`runs/pictures/rsm_slice_routed.png`.*

## Targets and measured results

The RTL is frozen at commit `1bdf32d`. The figures come from the runs named
in the last column: the slice's layout S11 (flow of commit `0b5bca3`), the
top's layout T4 (flow of commit `605a4b1`), and the benches of commit
`11dc5a1`. The sign-off figures and the own checks come from `make signoff`
on a clean checkout of `860cab8`, moved to `30e29fb` during the run
([runs/signoff_make.rst](runs/signoff_make.rst)), and from a second pass
that rebuilt both levels from an empty build folder at `926f18a`, with the
same layouts and figures ([runs/signoff_rebuild.rst](runs/signoff_rebuild.rst)),
whose second phase, the top's whole sign-off run and the own checks, ran
on a clean checkout of `8e0fc81`
([runs/signoff_top.rst](runs/signoff_top.rst)). [runs/index.rst](runs/index.rst)
has the run table and a record of each run. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, hold
at the fast corner too. The SRAMs have a typical-only timing view derated by
10%, so every timing figure that involves them is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| slice setup and hold, both modes, every corner | 1.0 ns clock, 30 / 8 ps uncertainty | sign-off: setup +16.0 ps, hold +13.4 ps, 42 of 42 items, in a whole run that ended SIGNOFF PASS (estimate: typical-only SRAM view) | S11 |
| top setup and hold, both modes, every corner | as above | sign-off: setup +24.9 ps (func, SS), hold +10.4 ps (func, FF), 39 of 39 items, in a whole run that ended SIGNOFF PASS (estimate: typical-only SRAM view) | T4 |
| flat timing across the hierarchy | no negative slack on paths with an end in a slice | setup +12.1 ps, hold +7.3 ps worst; paths within the top alone are left to its sign-off (hold -30.5 ps flat at port `scan_out[33]`, fast corner, against the mean arrival of both levels) | S11 + T4, own check |
| input / output / APB budgets | 400 / 500 ps, 4 ns | in both SDCs; sign-off's sdc and slack checks pass on the slice, and on the top run alone | S11, T4 |
| slice utilization | 53% | 53.1% (routed, final layout check) | S11 |
| channels between slices | <= 10 um | 8.42 um | T4 |
| pin sides: ingress west, egress east, APB north; slice ports south | as stated | final layout checks pass (90 of 90 items at the top) | S11, T4 |
| core-clock skew across the hierarchy | <= 100 ps | 60.2 ps slow, 77.9 typical, 95.5 fast, late arrivals without derates as sign-off reports skew; 144.9 to 149.3 ps with the 5% derates on both ends, not judged ([doc/checks.rst](doc/checks.rst)) | S11 + T4, own check |
| SLVT share | <= 28% | slice 23.9%, top 0% | S11, T4 |
| static IR drop at 1.25 x virus power | 3% per rail; 0.8% slice, 1.6% top at virus power | slice: sign-off's ir check passes, VDD 0.773%, VSS 0.792% at the virus power of 111.9 mW (estimate: SRAM power from the statement of work's figures); top: sign-off's ir check passes, VDD 0.994%, VSS 0.966% at the virus power of 912.9 mW (estimate) | S11, T4 |
| slice throughput (`slice_gbps`) | >= 200 Gb/s | 243 | slice bench |
| completion latency (`complete_latency_cycles`) | <= 12 cycles | 12 | slice bench |
| egress throughput (`egress_gbps`) | >= 200 Gb/s | 247.5 | top bench |
| coverage, lines and branches | >= 90% | slice 98.4% and 98.4%; top 98.9% and 98.6% | S11, CI |
| mutants | 85% of 30, 70% of 20 | slice 29 of 30, 19 of 20; top 27 of 30, 18 of 20 | S11, CI |
| slice size | about 26,000 instances (52,000 cells locked, 78,000 allowed) | 67,766 cells, 17,586 registers | S11 synthesis |
| top size, own logic | about 16,000 instances (32,000 cells locked, 48,000 allowed) | 38,454 cells, 17,235 registers | T4 synthesis |

## What is closed and what is open

Both levels have passed sign-off: the whole run of each ended `SIGNOFF
PASS` on the same layouts, and every step of `make signoff` passed. No run
with the release bars (`--release`) has been made. The RTL and the outline are frozen (see
[runs/rtl_freeze.rst](runs/rtl_freeze.rst)): slice 96.12 by 575.64 um, die
844.13 by 615.06 um.

Closed, in the sense that it has landed and its checks pass:

- the specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
  the slice's internal contract and the review table with each case's
  result (`doc/design_review.rst`);
- the two Murphi models (`make model`);
- the whole RTL of both levels at full size, with eleven SRAMs a slice
  behind wrappers (88 in all), frozen at `1bdf32d`;
- the slice testbench (11 runs) and the top testbench (9 runs), all passing
  under the sign-off command, with coverage and mutants of both levels in
  CI; the four-state runs of both levels;
- the slice: S11 to GDS and views, and its whole sign-off run within
  `make signoff` from a clean checkout ended `SIGNOFF PASS`, 28 checks
  passed and none open ([runs/signoff_make.rst](runs/signoff_make.rst)),
  and again after both levels were rebuilt from an empty build folder
  ([runs/signoff_rebuild.rst](runs/signoff_rebuild.rst));
- the top: T4 to GDS and views, with no router violations, its 37 scan
  chains shifting through the final netlists of both levels, and the final
  floorplan check passing. Its whole sign-off run ended `SIGNOFF PASS`, 29
  checks passed and none open, DRC and LVS among them, in 2 h 47 min at
  12 cores ([runs/signoff_top.rst](runs/signoff_top.rst));
- `make signoff` from committed files, in its two phases on one build
  folder rebuilt from nothing: all 16 steps passed, both sign-off runs and
  every own check ([runs/signoff_rebuild.rst](runs/signoff_rebuild.rst),
  [runs/signoff_top.rst](runs/signoff_top.rst)).

Open:

- Core-clock skew passes at the fast corner with 4.5 ps to spare (95.5
  ps), because the slices' trees scale less than the top's from slow to
  fast. Two attempts to shorten or tighten the trees were worse after
  routing ([runs/clock_skew.rst](runs/clock_skew.rst)).
- The top's sign-off run needs more memory than the machine's 48 GB: its
  own process reaches 42.5 GB while LVS traces the top's metal, and the
  run used 3 GB of swap besides. `make signoff` stops at once unless
  memory and swap together reach 56 GB.
- Five mutants survive the top's benches and two the slice's, within the
  bars; each is listed in `doc/checks.rst`. Three of the top's read as
  equivalent against the RTL. The slice's mutant 25 is a real gap of the
  slice bench: a new unit bench of the bank controller catches it, but
  the slice bench does not yet. The other three have no better test.
- The hot-spot ECO has not been made; the IR drops of the slice (0.79%
  against 0.8%) and of the top (0.99% against 1.6%) are the figures before
  it.
- R14 of the review (the reserve does not guarantee progress for an
  oversized resend) has no fix.
- Both levels are far above the planned instance counts, though under the
  sign-off size bars.

No sign-off check fails, so `signoff/pending` is empty; the open points
above are listed here and in the run records.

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
| `make ci` | the test command: the bank controller's unit bench and its mutant run, sign-off benches, coverage and mutants of both levels, the slice's flow through placement, floorplan and scan check, equivalence, early sign-off of both levels |
| `make signoff` | rebuilds the slice and the top to GDS and views, runs a whole sign-off of each level, then the own checks of `doc/checks.rst` (about five and a half hours: the first phase, the slice's run beside the top's layout, about 2 h 30 min; the top's run 2 h 47 min at 12 cores; the own checks 20 min). The top's run needs memory and swap of 56 GB together |
| `make signoff-slice-phase`, `signoff-top-phase` | the two phases of `make signoff`, each of which can be run again alone; the summary reads both |
| `make model` | the two Murphi models (outside CI) |
| `make place-slice` ... `views-slice` | the slice's flow stage by stage: `synth`, `floorplan`, `place`, `cts`, `route`, `gds`, `views` |
| `make place-top` ... `views-top` | the top's flow with the slice's views, the same stages plus `global-route` |
| `make four-state`, `scan-shift-slice`, `scan-shift-top`, `flat-timing`, `clock-skew`, `vt-share`, `layout-slice`, `layout-top`, `ir-slice`, `ir-top`, `bank-ctrl-unit`, `bank-ctrl-mutant` | the own checks one at a time |

Each stage is redone only when the content of its inputs changes.

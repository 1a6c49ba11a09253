# Ericeira-RSM

Ericeira-RSM is the RPC stream reassembler of a 200 Gb/s transport-offload
NIC, in ASAP7 at 1.0 GHz. Payload segments from the TCP offload engine come
in on a 256-bit stream; eight identical hardened slices (`rsm_slice`, 256
connections each, eleven SRAMs each) put every connection's bytes back in
order, cut them into length-prefixed messages and deliver each message,
realigned and with a descriptor naming its core queue, on a 256-bit egress
stream. The top (`rsm_top`) steers segments to the slices, arbitrates their
messages onto the egress, counts events and holds the APB registers.

<img src="runs/pictures/rsm_top_eco.png" alt="top after the hot-spot ECO" width="480">

*The top after its hot-spot ECO (run T11), 844 by 615 um: eight slices side
by side, `u_slice_0` at the west, above the 33 um spine; ingress on the west
edge, egress on the east, APB on the north. The slice after its ECO (run
S15) is in `runs/pictures/rsm_slice_eco.png`.*

This is release 1.0. Its figures come from `make signoff` on a clean
checkout of commit `7ca9c73`, with an empty `HOME` and every stage rebuilt
from nothing on a new machine: both levels to GDS, the hot-spot ECO of each
(S15 and T11), a whole sign-off run of each level's ECO configuration under
the release bars (`--release`), and the own checks on the final layouts.
The commits after `7ca9c73` change only documents, run records and
pictures. Release 1.0 is the commit that last changed this paragraph,
the last commit of the release (`git log -1 README.md` gives its hash);
its record is
[runs/release_1.0.rst](runs/release_1.0.rst).
[runs/index.rst](runs/index.rst) has the run table. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV, hold at the fast corner too. The
SRAMs have a typical-only timing view derated by 10%, so every timing
figure that involves them is an estimate.

## Targets and measured results

All figures below are from the release run of `make signoff` at `7ca9c73`
(S15 and T11).

| target | limit | measured | run |
|---|---|---|---|
| slice setup and hold, both modes, every corner | 1.0 ns clock, 30 / 8 ps uncertainty | sign-off: setup +25.1 ps (func, SS), hold +12.2 ps (func, FF), 42 of 42 items, whole run SIGNOFF PASS (estimate: typical-only SRAM view) | S15 |
| top setup and hold, both modes, every corner | as above | sign-off: setup +30.4 ps (func, SS), hold +12.1 ps (func, FF), 39 of 39 items, whole run SIGNOFF PASS (estimate: typical-only SRAM view) | T11 |
| flat timing across the hierarchy | no negative slack on paths with an end in a slice | setup +23.6 ps, hold +12.2 ps worst; paths within the top alone are left to its sign-off (hold -4.6 ps flat at port `scan_out[34]`, fast corner, against the mean arrival of both levels) | S15 + T11, own check |
| input / output / APB budgets | 400 / 500 ps, 4 ns | in both SDCs; sign-off's sdc and slack checks pass at both levels | S15, T11 |
| slice utilization | 53% | 52.9% (routed) | S15 |
| channels between slices | <= 10 um | 8.42 um | T11 |
| pin sides: ingress west, egress east, APB north; slice ports south | as stated | final layout checks pass | S15, T11, own check |
| core-clock skew across the hierarchy | <= 100 ps | 83.3 ps slow, 68.0 typical, 87.1 fast, late arrivals without derates as sign-off reports skew ([runs/clock_skew.rst](runs/clock_skew.rst)) | S15 + T11, own check |
| SLVT share | <= 28% | slice 22.5%, top 0% | S15, T11, own check |
| static IR drop at the virus power | 0.8% slice, 1.6% top per rail (2.4% in all, 3% at 1.25 x); ECO goals 0.45% slice, 0.9% top | slice VDD 0.355%, VSS 0.390% at 111.1 mW; top VDD 0.754%, VSS 0.817% at 906.9 mW; before the ECO 0.548% / 0.596% and 0.987% / 0.917% (estimate: SRAM power from the locked figures, see `signoff/pending`) | S15, T11 |
| slice throughput (`slice_gbps`) | >= 200 Gb/s | 243 | slice bench |
| completion latency (`complete_latency_cycles`) | <= 12 cycles in the slice | 12 in the slice; 21 from the top's ingress to its egress | both benches |
| egress throughput (`egress_gbps`) | >= 200 Gb/s | 247.5 | top bench |
| coverage, lines and branches | >= 90% | slice 98.2% and 97.9%; top 98.7% and 98.0% | S15, T11 sign-off |
| mutants | 85% of 30, 70% of 20 | slice 29 of 30, 19 of 20; top 27 of 30, 18 of 20 | S15, T11 sign-off |
| slice size | about 26,000 instances (52,000 cells locked, 78,000 allowed) | 69,234 cells, 17,651 registers | S15 synthesis |
| top size, own logic | about 16,000 instances (32,000 cells locked, 48,000 allowed) | 39,601 cells | T11 synthesis |

## What is closed and what is open

Both levels have signed off with the hot-spot ECO applied: in `make
signoff` from a clean checkout, the whole run of each level's ECO
configuration ended `SIGNOFF PASS` under `--release` (slice 29 checks, top
30, none open), and the own checks passed (see the release record for the
list of steps). The RTL and the outline are frozen (see
[runs/rtl_freeze.rst](runs/rtl_freeze.rst)): slice 96.12 by 575.64 um, die
844.13 by 615.06 um. The one RTL change since the freeze is the fix of R14
of the design review ([runs/r14_reserve.rst](runs/r14_reserve.rst)).

Closed, in the sense that it has landed and its checks pass:

- the specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
  the slice's internal contract and the review table, with every finding
  fixed and its result and run (`doc/design_review.rst`);
- the two Murphi models (`make model`), and the message model's two R14
  cases, which fail on liveness with the rules from before the fix (`make
  model-before-r14`);
- the whole RTL of both levels at full size, with eleven SRAMs a slice
  behind wrappers (88 in all);
- the slice testbench and the top testbench under the sign-off command,
  with coverage and mutants of both levels in CI; the four-state runs of
  both levels; the bank controller's unit bench; the bank schedule watch of
  the top bench;
- the surviving mutants: slice 25 and 107 and top 23 and 109 proved, top 17
  caught by the bank schedule watch (`doc/checks.rst`);
- the hot-spot IR ECO of both levels as scripted stages on the routed
  databases (`eco/`, `mk/slice_eco.mk`, `mk/top_eco.mk`), with its own
  sign-off configurations and goals, and its record before and after
  ([runs/eco.rst](runs/eco.rst));
- S15 and T11 to GDS and views, with no router violations, and `make
  handoff`, which collects the post-ECO views of both levels with the
  virus activity and IR results (`doc/integration.rst`).

Open:

- Both levels are far above the planned instance counts (slice 69,234
  cells against about 26,000 instances, top 39,601 against about 16,000),
  though under the sign-off size bars.
- Every timing figure through an SRAM rests on its typical-only view
  derated by 10%, and the IR and power figures on the locked memory power,
  which sign-off adds to each memory's Liberty power (pending row
  `limits-macro-power`): they are estimates.
- Top mutant 94 has no proof: the equivalence checker gives no answer at
  the slice's size, in either direction. Top mutant 11 is caught by no
  bench, because the top's traffic seldom makes a merge wait four cycles.
  Both stay within the mutant bars.
- The ECO left out what found no free track: 1,955 of the slice's 3,340
  rail ends at a halo, 66 VSS M5 joins and 43 M7 pieces at the top; the
  top's clock buffers at the spine's west end were not moved. DRC ran on the
  windows that sign-off draws, not the whole die.
- The top's sign-off run has needed more than the machine's 48 GB in an
  earlier pass; `make signoff` stops at once unless memory and swap
  together reach 56 GB.

`signoff/pending` holds three rows of the project's own: top mutants 94
and 11, which sign-off's mutant bars pass but which have neither a proof
nor a test, and the locked memory power, which takes the memories' power
twice over where the statement of work gives it once.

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
| `make signoff` | rebuilds the slice and the top to GDS and views with their hot-spot ECOs, runs a whole sign-off of each level's ECO configuration, then the own checks of `doc/checks.rst` (from nothing on a new machine about six hours: both levels to views and ECO 66 min, the slice's run 2 h 28 min beside the top's stages, the top's 2 h 45 min at 12 cores, the own checks about 15 min). The top's run needs memory and swap of 56 GB together |
| `make signoff-slice-phase`, `signoff-top-phase` | the two phases of `make signoff`, each of which can be run again alone; the summary reads both |
| `make signoff-record-slice`, `signoff-record-top` | renew the sign-off record's figures (`runs/signoff.csv`) after a change that moves them, before `make signoff`, whose release runs compare with it |
| `make model`, `model-before-r14` | the two Murphi models, and the message model's R14 cases under the rules from before the fix, which must fail on liveness (outside CI) |
| `make place-slice` ... `views-slice` | the slice's flow stage by stage: `synth`, `floorplan`, `place`, `cts`, `route`, `gds`, `views` |
| `make place-top` ... `views-top` | the top's flow with the slice's views, the same stages plus `global-route` |
| `make four-state`, `scan-shift-slice`, `scan-shift-top`, `flat-timing`, `clock-skew`, `vt-share`, `layout-slice`, `layout-top`, `ir-slice`, `ir-top`, `bank-ctrl-unit`, `bank-ctrl-mutant`, `top-bank-watch`, `top-bank-watch-mutant17`, `mutant-proof-slice25`, `mutant-proof-slice105`, `mutant-proofs` | the own checks one at a time |

Each stage is redone only when the content of its inputs changes.

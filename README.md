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

*The top after its hot-spot ECO (run T15), 844 by 615 um: eight slices side
by side, `u_slice_0` at the west, above the 33 um spine; ingress on the west
edge, egress on the east, APB on the north. The slice after its ECO (run
S17) is in `runs/pictures/rsm_slice_eco.png`.*

This is the work after release 1.0 (`3b3d2c2`). The slice's RTL was mended
where it broke five rules of the interface (the reserve grant of a holder
closed by a protocol error or whose piece is queued at once, the reserve
cut-back, a command overtaking an earlier segment, and idle cycles inside
a piece at the egress), each with a bench case that fails on the release
RTL ([runs/interface_mends.rst](runs/interface_mends.rst)). The top's power
grid now stands on one 50 um bump array carrying both rails in a
checkerboard, 204 bumps in all, as the statement of work gives it; M8 and
M9 are covered by straps of both rails and the spine's M5 straps stand at
half the slice's pitch, to bring the top's drop on that array under the
ECO's goal ([runs/top_grid.rst](runs/top_grid.rst)). Both levels were laid
out again (S16, T14) and their hot-spot ECOs applied (S17, T15). The
figures come from one `make signoff` at commit `1c080f4`, which rebuilt
both levels from the committed files and ran both whole sign-off runs and
every own check; the later commits change documents, run records,
pictures, the pending list, a comment, and the make rule and figures of
the drops before the ECO (`make ir-before-slice` on S16 and `make
ir-before-top` on T14, run at `7412d6a`). [runs/index.rst](runs/index.rst)
has the run table. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, hold
at the fast corner too. The SRAMs have a typical-only timing view derated
by 10%, so every timing figure that involves them is an estimate.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| slice setup and hold, both modes, every corner | 1.0 ns clock, 30 / 8 ps uncertainty | sign-off: setup +11.5 ps (func, SS), hold +9.3 ps (func, FF), 42 of 42 items, whole run of the ECO configuration under `--release` SIGNOFF PASS, 30 checks (estimate: typical-only SRAM view) | S17 |
| top setup and hold, both modes, every corner | as above | sign-off: setup +24.2 ps (func, SS), hold +12.8 ps (func, FF), 39 of 39 items, whole run of the ECO configuration under `--release` SIGNOFF PASS, 31 checks (estimate: typical-only SRAM view) | T15 |
| flat timing across the hierarchy | no negative slack on paths with an end in a slice | setup +11.6 ps (func, slow, in `u_slice_3`), hold +4.7 ps (func, fast, in `u_slice_4`) | S17 and T15, own check |
| input / output / APB budgets | 400 / 500 ps, 4 ns | in both SDCs | S16, T14 |
| slice utilization | 53% | 54.5% (routed, within the 5-point tolerance) | S17, own check |
| channels between slices | <= 10 um | 8.42 um | T15 |
| pin sides: ingress west, egress east, APB north; slice ports south | as stated | final layout checks pass | S17, T15, own check |
| core-clock skew across the hierarchy | <= 100 ps | 69.9, 80.2 and 95.1 ps at the slow, typical and fast corners | S17 and T15, own check |
| SLVT share | <= 28% | slice 24.5%, top 0% | S17, T15, own check |
| static IR drop at the virus power | 0.8% slice, 1.6% top per rail (2.4% in all, 3% at 1.25 x); ECO goals 0.45% slice, 0.9% top | slice: VDD 0.631% (4.42 mV) before the ECO, 0.41% (2.87 mV) after; VSS 0.596% (4.17 mV) before, 0.349% (2.44 mV) after. Top on the checkerboard array, each slice at the 112.8 mW of its run: VDD 1.099% (7.70 mV) before the ECO, 0.832% (5.82 mV) after; VSS 0.839% (5.88 mV) before, 0.780% (5.46 mV) after. Sum of the two levels after the ECO: 1.24% (VDD), 1.13% (VSS). (estimate: SRAM power from the locked figures, see `signoff/pending`) | S16, S17, T14, T15 |
| slice throughput (`slice_gbps`) | >= 200 Gb/s | 245 | slice bench under sign-off |
| completion latency (`complete_latency_cycles`) | <= 12 cycles in the slice | 12 in the slice; 21 from the top's ingress to its egress | both benches under sign-off |
| egress throughput (`egress_gbps`) | >= 200 Gb/s | 247.5 | top bench under sign-off |
| contiguous pieces at the egress | no idle cycle inside a piece while ready is high | 0 pieces with idle cycles in every run of both benches | both benches |
| coverage, lines and branches | >= 90% | slice 98.3% and 98.0%; top 98.6% and 98.0% | sign-off, bench checks |
| mutants | 85% of 30, 70% of 20 | slice 29 of 30, 19 of 20; top 28 of 30, 19 of 20 | sign-off, bench checks (top: T15's whole run) |
| slice size | about 26,000 instances (52,000 cells locked, 78,000 allowed) | 72,303 cells, 17,915 registers | S17, sign-off |
| top size, own logic | about 16,000 instances (32,000 cells locked, 48,000 allowed) | 39,774 cells, 17,235 registers | T15, sign-off |

## What is closed and what is open

Both levels are signed off on the new layout. In one `make signoff` the
whole run of the slice's ECO configuration (S17) under `--release` ended
`SIGNOFF PASS` with 30 checks passed and none open (skew 39.4 ps inside
the slice, 112.8 mW on the virus workload), and the top's (T15) with 31
checks passed and none open (skew 65.7 ps inside the top, 920.7 mW). All
19 steps passed, among them every own check: flat timing and skew across
the hierarchy, final layouts (top 90 of 90 floorplan checks), scan shift
through the slice's 4 chains and the top's 37 with no wrong or unknown
bit, both four-state runs, the SLVT share, IR per rail against the ECO
goals, and the hand-off. Release 1.0 remains signed off as it was (its
record is [runs/release_1.0.rst](runs/release_1.0.rst)), but on the old
RTL and on a bump map twice as dense as the one specified.

The outline is frozen (see [runs/rtl_freeze.rst](runs/rtl_freeze.rst)):
slice 96.12 by 575.64 um, die 844.13 by 615.06 um. The RTL changes since
the freeze are the fix of R14 of the design review
([runs/r14_reserve.rst](runs/r14_reserve.rst)) and the interface mends.

Closed, in the sense that it has landed and its checks pass:

- the specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
  the slice's internal contract and the review table (`doc/design_review.rst`);
- the two Murphi models (`make model`), and the message model's two R14
  cases, which fail on liveness with the rules from before the fix (`make
  model-before-r14`);
- the whole RTL of both levels at full size, with eleven SRAMs a slice
  behind wrappers (88 in all);
- the slice testbench and the top testbench under the sign-off command,
  with coverage and mutants of both levels in CI; the slice's rules run and
  the top's contiguity run for the interface mends; the four-state runs of
  both levels; the bank controller's unit bench; the bank schedule watch of
  the top bench;
- the surviving mutants of the current draw: slice 26 and 108 and top 23
  proved, top 16 caught by the ack run's protocol error returns on a copy
  with its patch (`doc/checks.rst`); the earlier draw's top 17 caught by
  the bank schedule watch and top 109 proved;
- the hot-spot IR ECO of both levels as scripted stages on the routed
  databases (`eco/`, `mk/slice_eco.mk`, `mk/top_eco.mk`), with their own
  sign-off configurations and goals; on the new layout the top's ECO leaves
  out its spine columns (`ECO_SPINE_COLUMN_NETS` is empty), whose code
  stays in `eco/top_grid.tcl` and which ran for VSS at `3b3d2c2`
  ([runs/eco.rst](runs/eco.rst));
- the top's grid on the checkerboard array: M8 and M9 covered by straps of
  both rails, the spine's M5 at half pitch and its top rows joined to M6
  ([runs/top_grid.rst](runs/top_grid.rst));
- S17 and T15 to GDS and views, with no router violations.

Open:

- The skew across the hierarchy leaves 4.9 ps at the fast corner, and the
  flat hold slack is 4.7 ps there; both pass, with little margin.
- Both levels are far above the planned instance counts (slice 72,303
  cells against about 26,000 instances, top 39,774 against about 16,000),
  though under the sign-off size bars.
- Every timing figure through an SRAM rests on its typical-only view
  derated by 10%, and the IR and power figures on the locked memory power,
  which sign-off adds to each memory's Liberty power (pending row
  `limits-macro-power`): they are estimates.
- Top mutant 93 has no proof: the equivalence checker gives no answer at
  the slice's size, in either direction. Top mutant 10 is caught by no
  bench, because the top's traffic seldom makes a merge wait four cycles.
  Both stay within the mutant bars.
- The ECO left out what found no free track: 1,731 of the slice's rail
  ends at a halo and 42 M7 pieces at the top. DRC runs on the windows that
  sign-off draws, not the whole die.

`signoff/pending` holds three rows of the project's own: top mutants 93
and 10, which sign-off's mutant bars pass but which have neither a proof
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
| `make signoff` | rebuilds the slice and the top to GDS and views with their hot-spot ECOs, runs a whole sign-off of each level's ECO configuration, then the own checks of `doc/checks.rst` (from nothing on a 15-core machine about three hours: both levels to views and ECO 33 min, the slice's run 66 min beside the top's stages, the top's 91 min at 12 cores, the own checks 8 min). The top's run needs memory and swap of 56 GB together |
| `make signoff-slice-phase`, `signoff-top-phase` | the two phases of `make signoff`, each of which can be run again alone; the summary reads both |
| `make signoff-record-slice`, `signoff-record-top` | renew the sign-off record's figures (`runs/signoff.csv`) after a change that moves them, before `make signoff`, whose release runs compare with it |
| `make ir-before-slice`, `ir-before-top` | each level's drop per rail before its hot-spot ECO; the top's needs a whole run of the slice's frozen configuration first (outside `make signoff`) |
| `make model`, `model-before-r14` | the two Murphi models, and the message model's R14 cases under the rules from before the fix, which must fail on liveness (outside CI) |
| `make place-slice` ... `views-slice` | the slice's flow stage by stage: `synth`, `floorplan`, `place`, `cts`, `route`, `gds`, `views` |
| `make place-top` ... `views-top` | the top's flow with the slice's views, the same stages plus `global-route` |
| `make four-state`, `scan-shift-slice`, `scan-shift-top`, `flat-timing`, `clock-skew`, `vt-share`, `layout-slice`, `layout-top`, `ir-slice`, `ir-top`, `bank-ctrl-unit`, `bank-ctrl-mutant`, `top-bank-watch`, `top-bank-watch-mutant17`, `mutant-proof-slice25`, `mutant-proof-slice105`, `mutant-proofs` | the own checks one at a time |

Each stage is redone only when the content of its inputs changes.

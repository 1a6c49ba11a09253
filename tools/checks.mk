# FOUR-STATE RUNS
# Each level's RTL runs in the simulator's four states from an unknown start.
# The APB slave of the top starts from random two-state values instead,
# because its request toggle has no reset on purpose and stays unknown
# forever in four states, so that no core-side access would ever finish.
CHECKS_DIR = build/checks
CHECKS_SEED ?= 1
CHECKS_MODELS = tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_R.sv
# The guard keeps the expansion quiet when a level's make exports every variable.
checks_design_files = $(if $(1),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))

four_state_options = --timescale 1ns/1ps --seed $(CHECKS_SEED)
four_state_options_rsm_slice =
four_state_options_rsm_top = --two-state=random:$(CHECKS_SEED) --two-state-scope rsm_top_x_tb.dut.u_apb_slave

.PHONY: four-state four-state-slice four-state-top
four-state: four-state-slice four-state-top

four-state-slice four-state-top: four-state-%:
	@mkdir -p $(CHECKS_DIR)/four_state
	@$(SIMULATOR) sim $(four_state_options) $(four_state_options_rsm_$*) $(call checks_design_files,rsm_$*) $(CHECKS_MODELS) \
	  tests/four_state/rsm_$*_x_tb.sv --top rsm_$*_x_tb > $(CHECKS_DIR)/four_state/rsm_$*.log 2>&1; \
	  status=$$?; grep -v '^ *Time:' $(CHECKS_DIR)/four_state/rsm_$*.log | tail -12; \
	  echo "four-state rsm_$*: exit $$status"; exit $$status

# SCAN SHIFT
# The chains are traced in the netlist, then shifted at gate level with the
# kit's cell models. The models exist for RVT only, so the LVT and SLVT cells
# get renamed copies, made at run time outside the repository.
SHIFT_LEVEL ?= rsm_slice
SHIFT_NETLIST ?= build/$(SHIFT_LEVEL)/place/place.v
SHIFT_CHAINS ?= 4
SHIFT_DIR = $(CHECKS_DIR)/scan_$(SHIFT_LEVEL)
SHIFT_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
SHIFT_LIBERTY ?= $(wildcard $(SHIFT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*)
SHIFT_CELL_MODELS = $(wildcard $(SHIFT_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
SHIFT_MACRO_MODELS = tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv

.PHONY: scan-shift
scan-shift:
	@for netlist in $(SHIFT_NETLIST); do \
	  test -f $$netlist || { echo "scan-shift: no netlist $$netlist (make place-slice writes the slice's)"; exit 1; }; \
	done
	@test -n "$(SHIFT_CELL_MODELS)" || { echo "scan-shift: no cell models under $(SHIFT_PLATFORM)"; exit 1; }
	@rm -rf $(SHIFT_DIR) && mkdir -p $(SHIFT_DIR)/cells
	@for model in $(SHIFT_CELL_MODELS); do \
	  name=$$(basename $$model); \
	  cp $$model $(SHIFT_DIR)/cells/$$name; \
	  for flavour in L SL; do \
	    sed "s/_ASAP7_75t_R\\b/_ASAP7_75t_$$flavour/g" $$model > $(SHIFT_DIR)/cells/$$(echo $$name | sed "s/RVT/$${flavour}VT/"); \
	  done; \
	done
	@cp $(SHIFT_PLATFORM)/verilog/stdcell/empty.v $(SHIFT_DIR)/cells/
	@python3 scripts/scan_chains.py --level $(SHIFT_LEVEL) --chains $(SHIFT_CHAINS) \
	  $(addprefix --netlist ,$(SHIFT_NETLIST)) $(addprefix --liberty ,$(SHIFT_LIBERTY)) \
	  --clock clk --clock pclk --high scan_en --high test_mode --high rst_n --high presetn \
	  --out $(SHIFT_DIR) > $(SHIFT_DIR)/chains.log 2>&1; \
	  status=$$?; cat $(SHIFT_DIR)/chains.log; exit $$status
	@/usr/bin/time -f '%e s %M kB' -o $(SHIFT_DIR)/time.txt \
	  $(SIMULATOR) sim -nospecify --timescale 1ns/1ps --threads 4 $$(for model in $(SHIFT_DIR)/cells/*.v; do echo -v $$model; done) \
	  $(SHIFT_MACRO_MODELS) $(SHIFT_DIR)/scan_chains_pkg.sv $(SHIFT_NETLIST) $(SHIFT_DIR)/scan_dut.sv \
	  tests/scan/scan_shift_tb.sv --top scan_shift_tb > $(SHIFT_DIR)/shift.log 2>&1; \
	  status=$$?; grep -v '^ *Time:' $(SHIFT_DIR)/shift.log | tail -$$(( $(SHIFT_CHAINS) + 12 )); \
	  echo "scan-shift $(SHIFT_LEVEL): exit $$status, $$(cat $(SHIFT_DIR)/time.txt)"; exit $$status

# BANK CONTROLLER UNIT BENCH
# One bank controller with its memory macro, under random masked writes and
# reads (tests/bank_ctrl), in three settings: few rows, many rows, and
# writes at 90% with few reads. bank-ctrl-mutant runs the same settings on a
# copy of the controller in which pending entry 2 may retire while its merge
# read is in flight, sign-off's slice mutant 25, and passes only if the
# bench finds a wrong byte in every setting.
BANK_DIR = $(CHECKS_DIR)/bank_ctrl
BANK_RTL = rtl/slice/rsm_bank_ctrl.sv
BANK_FILES = rtl/common/rsm_sram_256x128.sv tb/models/fakeram_256x128.sv tests/bank_ctrl/rsm_bank_ctrl_tb.sv
BANK_SETTINGS = +rows=12 +rows=64 +rows=24:+read_percent=5:+write_percent=90
bank_sim = $(SIMULATOR) sim --timescale 1ns/1ps --seed $(CHECKS_SEED) $(1) $(BANK_FILES) --top rsm_bank_ctrl_tb +cycles=40000 $$(echo $(2) | tr : ' ')

.PHONY: bank-ctrl-unit bank-ctrl-mutant
bank-ctrl-unit:
	@mkdir -p $(BANK_DIR); status=0; run=0; \
	for setting in $(BANK_SETTINGS); do \
	  run=$$((run + 1)); log=$(BANK_DIR)/unit$$run.log; \
	  if $(call bank_sim,$(BANK_RTL),$$setting) > $$log 2>&1 && grep -q '^BANK CTRL PASS' $$log; then \
	    echo "bank-ctrl $$setting: $$(grep '^BANK CTRL PASS' $$log)"; \
	  else echo "bank-ctrl $$setting: FAIL"; tail -n 4 $$log; status=1; fi; \
	done; exit $$status

bank-ctrl-mutant:
	@mkdir -p $(BANK_DIR); \
	sed 's/retire_ready\[i\] = entry_valid\[i\] && full\[i\] && !entry_merging\[i\] && !pinned\[i\];/retire_ready[i] = entry_valid[i] \&\& full[i] \&\& (i == 2 || !entry_merging[i]) \&\& !pinned[i];/' \
	  $(BANK_RTL) > $(BANK_DIR)/rsm_bank_ctrl_m25.sv; \
	if cmp -s $(BANK_RTL) $(BANK_DIR)/rsm_bank_ctrl_m25.sv; then \
	  echo "bank-ctrl-mutant: the retire condition was not found, no mutant made"; exit 1; fi; \
	status=0; run=0; \
	for setting in $(BANK_SETTINGS); do \
	  run=$$((run + 1)); log=$(BANK_DIR)/mutant$$run.log; \
	  $(call bank_sim,$(BANK_DIR)/rsm_bank_ctrl_m25.sv,$$setting) > $$log 2>&1; \
	  if grep -q 'read of row .* expected one of' $$log; then \
	    echo "bank-ctrl-mutant $$setting: caught, $$(grep -o 'cycle [0-9]*, read of row [0-9]*' $$log | head -n 1)"; \
	  else echo "bank-ctrl-mutant $$setting: NOT CAUGHT"; tail -n 2 $$log; status=1; fi; \
	done; exit $$status

# MUTANT PROOFS
# Top mutants that read as equivalent, proved against the RTL. The patch is
# applied to a copy of the RTL, both copies are written as references, and
# each is lowered to Yosys's gate cells with x taken as 0, because eqcheck
# takes word cells on the golden side alone. eqcheck then runs both ways, the
# RTL against the lowered mutant and the mutant against the lowered RTL, and
# only exit 0 in both passes. MUTANT_PATCH runs one proof on another patch.
MUTANT_DIR = $(CHECKS_DIR)/mutant_proofs
MUTANT_CASES = tests/cases/mutants
MUTANT_PROOFS = top23 top94 top109
MUTANT_LIB_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
MUTANT_LIBS = $(MUTANT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(MUTANT_LIB_DIR)/fakeram_256x128.lib $(MUTANT_LIB_DIR)/fakeram7_256x32.lib
MUTANT_BUDGET_S ?= 600
MUTANT_THREADS ?= 3

# Mutant 23 stays within rsm_apb_slave, whose registers pair one to one.
mutant_patch_top23 = $(MUTANT_CASES)/top23_decode_default.patch
mutant_top_top23 = rsm_apb_slave
mutant_files_top23 = rtl/top/rsm_top_pkg.sv rtl/common/rsm_sync.sv rtl/common/rsm_clock_gate.sv rtl/top/rsm_apb_slave.sv
mutant_boxes_top23 =
mutant_job_top23 = clock: ['pclk']|mode: strict

# Mutant 94 differs at the storage inside the reset, where only the ingress,
# in reset too, reads it, so it runs on the whole slice. The view holds the
# core reset low for the five edges of the interface each time it falls, and
# scan_en and test_mode are 0, as in functional mode. The slice reads past
# the ends of arrays in the reader and the queue, so an x of the reference
# may take any value here too (see mutant 109).
mutant_patch_top94 = $(MUTANT_CASES)/top94_return_reset.patch
mutant_top_top94 = rsm_slice_reset_view
mutant_files_top94 = $(call checks_design_files,rsm_slice) $(MUTANT_CASES)/rsm_slice_reset_view.sv
mutant_boxes_top94 =
mutant_job_top94 = clock: ['clk']|mode: reset|reset: {rst_n: 0}|reset_cycles: 5|golden_x: dont_care|constants: {scan_en: 0, test_mode: 0}|clock_gates: as_enables

# Mutant 109 changes msg_piece outside the sop beat, where the interface
# leaves it undefined, so both sides go through the same view of the reader.
# The reader's read of buffer past its sixth entry and the unused arm of the
# output select are x in the reference and 0 in the lowered copy. Under
# golden_x: free the search spent its budget on msg_data there and ended
# with exit 2, so an x of the reference may take any value, as in the
# netlist check.
mutant_patch_top109 = $(MUTANT_CASES)/top109_msg_piece.patch
mutant_top_top109 = rsm_reader_piece_view
mutant_files_top109 = rtl/common/rsm_clock_gate.sv rtl/slice/rsm_realign.sv rtl/slice/rsm_reader.sv \
  $(MUTANT_CASES)/rsm_reader_piece_view.sv
mutant_boxes_top109 =
mutant_job_top109 = clock: ['clk']|mode: reset|reset: {rst_n: 0}|reset_cycles: 1|golden_x: dont_care|clock_gates: as_enables

.PHONY: mutant-proofs $(addprefix mutant-proof-,$(MUTANT_PROOFS))
mutant-proofs:
	@status=0; for proof in $(MUTANT_PROOFS); do \
	  $(MAKE) --no-print-directory mutant-proof-$$proof || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "mutant-proofs: PASS"; else echo "mutant-proofs: FAIL"; fi; exit $$status

$(addprefix mutant-proof-,$(MUTANT_PROOFS)): mutant-proof-%:
	@dir=$$(mkdir -p $(MUTANT_DIR) && realpath $(MUTANT_DIR))/$*; patch_file=$(or $(MUTANT_PATCH),$(mutant_patch_$*)); \
	rm -rf $$dir && mkdir -p $$dir/in $$dir/rtl $$dir/mutant; \
	for file in $(mutant_files_$*); do \
	  mkdir -p $$dir/rtl/$$(dirname $$file) $$dir/mutant/$$(dirname $$file); \
	  cp $$file $$dir/rtl/$$file; cp $$file $$dir/mutant/$$file; \
	done; \
	patch -s -p1 -d $$dir/mutant < $$patch_file > $$dir/patch.log 2>&1 || { cat $$dir/patch.log; echo "mutant-proof $*: $$patch_file does not apply, FAIL"; exit 1; }; \
	if diff -r -q $$dir/rtl $$dir/mutant > /dev/null; then echo "mutant-proof $*: $$patch_file changes none of the files, FAIL"; exit 1; fi; \
	for side in rtl mutant; do \
	  $(SYNTHESIS) ref --top $(mutant_top_$*) $(addprefix --lib ,$(MUTANT_LIBS)) $(addprefix --blackbox ,$(mutant_boxes_$*)) \
	    --findings $$dir/in/$$side.findings -o $$dir/in/$$side.v $(addprefix $$dir/$$side/,$(mutant_files_$*)) > $$dir/$$side.ref.log 2>&1 \
	    || { tail -n 5 $$dir/$$side.ref.log; echo "mutant-proof $*: no reference of the $$side side, FAIL"; exit 1; }; \
	  yosys -q -l $$dir/$$side.lower.log -p "read_verilog -icells $$dir/in/$$side.v; hierarchy -top $(mutant_top_$*); techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $$dir/in/$$side.gates.v" > /dev/null 2>&1 \
	    || { tail -n 5 $$dir/$$side.lower.log; echo "mutant-proof $*: the $$side side was not lowered, FAIL"; exit 1; }; \
	done; \
	status=0; \
	for golden in rtl mutant; do \
	  candidate=$$([ $$golden = rtl ] && echo mutant || echo rtl); \
	  { echo "input_paths:"; \
	    echo "  - ['in/$$golden.v', 'in/$$golden.v.boxes']"; \
	    echo "  - ['in/$$candidate.gates.v', 'in/$$candidate.v.boxes']"; \
	    echo "verilog_design1_top: '$(mutant_top_$*)'"; \
	    echo "verilog_design2_top: '$(mutant_top_$*)'"; \
	    echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(MUTANT_LIBS),'$(lib)'))]"; \
	    echo "coarse_cells: true"; \
	    echo "fine_cells: both"; \
	    echo "$(mutant_job_$*)" | tr '|' '\n'; \
	    echo "report_json: '$$golden.report.json'"; \
	    echo "trace_vcd: '$$golden.difference.vcd'"; \
	    echo "threads: $(MUTANT_THREADS)"; \
	    echo "budget_wall_s: $(MUTANT_BUDGET_S)"; } > $$dir/$$golden.job.yaml; \
	  (cd $$dir && $(EQUIVALENCE) --config $$golden.job.yaml > $$golden.equiv.log 2>&1); result=$$?; \
	  verdict=$$(grep -o 'Verdict: .*' $$dir/$$golden.equiv.log | tail -n 1 | cut -c 1-400); \
	  echo "mutant-proof $* $$golden against $$candidate: exit $$result, $${verdict:-no verdict}"; \
	  [ $$result = 0 ] && [ -n "$$verdict" ] || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "mutant-proof $*: $$patch_file PASS"; else echo "mutant-proof $*: $$patch_file FAIL"; fi; exit $$status

# SLICE MUTANT PROOFS
# Slice mutants 25 and 105 are put to the property checker on copies of the
# RTL. The mutant is made by its patch in a copy, and MUTANT_PATCH runs a
# proof on another patch. Each proof passes only when every job ends as
# wanted: a proof that is undecided or stops on an error fails.
SLICE_PROOF_DIR = $(CHECKS_DIR)/mutant_proofs
SLICE_PROOF_TIMEOUT_S ?= 1200
SLICE_FRONT_FILES = rtl/slice/rsm_ingress_pkg.sv rtl/slice/rsm_state_unpack.sv rtl/slice/rsm_track_window.sv rtl/slice/rsm_state_front.sv
SLICE_ENGINE_FILES = rtl/slice/rsm_slice_pkg.sv rtl/slice/rsm_track_merge.sv rtl/slice/rsm_frame_step.sv rtl/slice/rsm_desc_build.sv rtl/slice/rsm_seg_engine.sv

# Mutant 25 changes the retire condition of every bank controller. Its proof
# has two parts. At the controller, with no write in three cycles in a row,
# an entry is never taken by a partial write while its merge read is in
# flight, the only way the change reaches a word; with writes in every cycle
# the same check must find such an entry. At the slice, first beats leave the
# state front at least two cycles apart, and with that the working stage
# never writes one bank in three cycles in a row; without it the check must
# fail. The cell store routes each write to the banks of its cell group and
# half alone. The mutant's controller can still raise room_next a cycle
# early, which is not covered here.
slice25_jobs = bank:rtl_any:PASS bank:mutant_spaced:PASS bank:mutant_any:FAIL \
  writes:front:PASS writes:engine:PASS writes:engine_unspaced:FAIL

.PHONY: mutant-proof-slice25 mutant-proof-slice105
mutant-proof-slice25:
	@dir=$$(mkdir -p $(SLICE_PROOF_DIR) && realpath $(SLICE_PROOF_DIR))/slice25; \
	patch_file=$(or $(MUTANT_PATCH),$(MUTANT_CASES)/slice25_retire_merging.patch); \
	rm -rf $$dir && mkdir -p $$dir/mutant/rtl/slice; \
	cp rtl/slice/rsm_bank_ctrl.sv $$dir/mutant/rtl/slice/; \
	patch -s -p1 -d $$dir/mutant < $$patch_file > $$dir/patch.log 2>&1 || { cat $$dir/patch.log; echo "mutant-proof slice25: $$patch_file does not apply, FAIL"; exit 1; }; \
	if cmp -s rtl/slice/rsm_bank_ctrl.sv $$dir/mutant/rtl/slice/rsm_bank_ctrl.sv; then echo "mutant-proof slice25: $$patch_file changes nothing, FAIL"; exit 1; fi; \
	cp $$dir/mutant/rtl/slice/rsm_bank_ctrl.sv $$dir/rsm_bank_ctrl_mutant.sv; \
	cp rtl/slice/rsm_bank_ctrl.sv $(SLICE_FRONT_FILES) $(SLICE_ENGINE_FILES) $(MUTANT_CASES)/slice25_*.sv $(MUTANT_CASES)/slice25_*.sby $$dir/; \
	status=0; \
	for job in $(slice25_jobs); do \
	  set -- $$(echo $$job | tr : ' '); \
	  (cd $$dir && timeout $(SLICE_PROOF_TIMEOUT_S) sby -f slice25_$$1.sby $$2 > $$1.$$2.log 2>&1); \
	  verdict=$$(grep -o 'DONE ([A-Z]*' $$dir/$$1.$$2.log | tail -n 1 | cut -c 7-); \
	  echo "mutant-proof slice25 $$1 $$2: $${verdict:-no verdict}, $$3 wanted"; \
	  [ "$$verdict" = "$$3" ] || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "mutant-proof slice25: $$patch_file PASS"; else echo "mutant-proof slice25: $$patch_file FAIL"; fi; exit $$status

# Mutant 105 lets the hold register of the state front follow the engine's
# result while the engine is closed. Both fronts run side by side with the
# engine's handshake kept and its other outputs free. The outputs must agree
# in every cycle, the plan and the load with every first beat the engine
# takes, proved by induction over four cycles.
mutant-proof-slice105:
	@dir=$$(mkdir -p $(SLICE_PROOF_DIR) && realpath $(SLICE_PROOF_DIR))/slice105; \
	patch_file=$(or $(MUTANT_PATCH),$(MUTANT_CASES)/slice105_hold_follow.patch); \
	rm -rf $$dir && mkdir -p $$dir/mutant/rtl/slice; \
	cp rtl/slice/rsm_state_front.sv $$dir/mutant/rtl/slice/; \
	patch -s -p1 -d $$dir/mutant < $$patch_file > $$dir/patch.log 2>&1 || { cat $$dir/patch.log; echo "mutant-proof slice105: $$patch_file does not apply, FAIL"; exit 1; }; \
	if cmp -s rtl/slice/rsm_state_front.sv $$dir/mutant/rtl/slice/rsm_state_front.sv; then echo "mutant-proof slice105: $$patch_file changes nothing, FAIL"; exit 1; fi; \
	sed 's/^module rsm_state_front$$/module rsm_state_front_mutant/' $$dir/mutant/rtl/slice/rsm_state_front.sv > $$dir/rsm_state_front_mutant.sv; \
	cp $(SLICE_FRONT_FILES) $(MUTANT_CASES)/slice105_front_miter.sv $(MUTANT_CASES)/slice105_front.sby $$dir/; \
	(cd $$dir && timeout $(SLICE_PROOF_TIMEOUT_S) sby -f slice105_front.sby > front.log 2>&1); \
	verdict=$$(grep -o 'DONE ([A-Z]*' $$dir/front.log | tail -n 1 | cut -c 7-); \
	echo "mutant-proof slice105 front: $${verdict:-no verdict}, PASS wanted"; \
	if [ "$$verdict" = PASS ]; then echo "mutant-proof slice105: $$patch_file PASS"; else echo "mutant-proof slice105: $$patch_file FAIL"; exit 1; fi

# TOP BANK WATCH
# tests/top_watch binds a watch of the bank schedule into every cell store of
# the top bench, which sign-off builds without it because its bench may not
# reach inside the design. Every run of the bench, with each seed, must end in
# BENCH PASS with the watch's counts printed for all eight cell stores, and
# the egress run must judge at least one prefetch yield. The APB slave starts
# from random two-state values, as in the four-state run of the top.
# top-bank-watch-mutant17 runs the egress run on a copy of the RTL with the
# top's mutant 17 in u_slice_2 and passes only if the watch of that slice
# fails it with every seed. MUTANT_PATCH runs it on another patch.
TOP_WATCH_DIR = $(CHECKS_DIR)/top_watch
TOP_WATCH_SEEDS ?= 1 2 3
TOP_WATCH_STORES = 8
TOP_WATCH_FILES ?= $(wildcard tests/top_watch/*.sv)
top_bench = $(if $(1),$(shell python3 -c 'import json,sys; value = json.load(open("designs/rsm_top.json"))["bench"][sys.argv[1]]; print(value if isinstance(value, str) else " ".join(value))' $(1)))
TOP_WATCH_RUNS ?= $(patsubst +test=%,%,$(call top_bench,plusargs))
top_watch_sim = $(SIMULATOR) sim --timescale 1ns/1ps --seed $(2) --threads 1 --build-threads 2 \
  --two-state=random:$(2) --two-state-scope $(call top_bench,top).dut.u_apb_slave \
  $(CHECKS_MODELS) $(1) $(call top_bench,files) $(TOP_WATCH_FILES) --top $(call top_bench,top) +test=$(3) +period_ns=1

.PHONY: top-bank-watch top-bank-watch-mutant17
top-bank-watch:
	@test -n "$(TOP_WATCH_FILES)" || { echo "top-bank-watch: no watch files in tests/top_watch, FAIL"; exit 1; }
	@case " $(TOP_WATCH_RUNS) " in *" egress "*) ;; *) echo "top-bank-watch: the egress run is not among the runs, FAIL"; exit 1;; esac
	@mkdir -p $(TOP_WATCH_DIR); status=0; judged=0; \
	for seed in $(TOP_WATCH_SEEDS); do \
	  for run in $(TOP_WATCH_RUNS); do \
	    log=$(TOP_WATCH_DIR)/$$run.$$seed.log; \
	    $(call top_watch_sim,$(call checks_design_files,rsm_top),$$seed,$$run) > $$log 2>&1; result=$$?; \
	    counts=$$(sed -n 's/^BANK WATCH \([0-9]*\) cell stores, \([0-9]*\) cycles after a merge waited, \([0-9]*\) prefetch yields judged$$/\1 \2 \3/p' $$log | tail -n 1); \
	    set -- $$counts; \
	    if [ $$result != 0 ] || ! grep -q '^BENCH PASS$$' $$log || grep -q '^BENCH FAIL' $$log; then \
	      echo "top-bank-watch $$run seed $$seed: FAIL, exit $$result"; grep '^ERROR' $$log | head -n 5; status=1; \
	    elif [ "$$1" != $(TOP_WATCH_STORES) ]; then \
	      echo "top-bank-watch $$run seed $$seed: FAIL, the watch counted $${1:-no} cell stores, $(TOP_WATCH_STORES) wanted"; status=1; \
	    elif [ $$run = egress ] && [ $$3 = 0 ]; then \
	      echo "top-bank-watch $$run seed $$seed: FAIL, no prefetch yield judged"; status=1; \
	    else \
	      echo "top-bank-watch $$run seed $$seed: BENCH PASS, $$2 cycles after a merge waited, $$3 prefetch yields judged"; \
	      judged=$$((judged + $$2 + $$3)); \
	    fi; \
	  done; \
	done; \
	if [ $$judged = 0 ]; then echo "top-bank-watch: the watch judged nothing"; status=1; fi; \
	if [ $$status = 0 ]; then echo "top-bank-watch: PASS, $$judged events judged"; else echo "top-bank-watch: FAIL"; fi; exit $$status

top-bank-watch-mutant17:
	@test -n "$(TOP_WATCH_FILES)" || { echo "top-bank-watch-mutant17: no watch files in tests/top_watch, FAIL"; exit 1; }
	@dir=$(TOP_WATCH_DIR)/mutant17; patch_file=$(or $(MUTANT_PATCH),$(MUTANT_CASES)/top17_prefetch_yield.patch); \
	rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/rtl; \
	patch -s -p1 -d $$dir < $$patch_file > $$dir/patch.log 2>&1 || { cat $$dir/patch.log; echo "top-bank-watch-mutant17: $$patch_file does not apply, FAIL"; exit 1; }; \
	if diff -r -q rtl $$dir/rtl > /dev/null; then echo "top-bank-watch-mutant17: $$patch_file changes none of the files, FAIL"; exit 1; fi; \
	status=0; \
	for seed in $(TOP_WATCH_SEEDS); do \
	  log=$$dir/egress.$$seed.log; \
	  $(call top_watch_sim,$(addprefix $$dir/,$(call checks_design_files,rsm_top)),$$seed,egress) > $$log 2>&1; result=$$?; \
	  caught=$$(grep -m 1 '^ERROR.*\.u_slice_2\..*u_bank_watch: ' $$log | cut -c 1-240); \
	  others=$$(grep -c '^ERROR.*\.u_slice_[013-7]\..*u_bank_watch: ' $$log); \
	  if grep -q '^BENCH FAIL' $$log && [ -n "$$caught" ] && [ $$others = 0 ]; then \
	    echo "top-bank-watch-mutant17 egress seed $$seed: caught, $$caught"; \
	  elif [ $$others != 0 ]; then \
	    echo "top-bank-watch-mutant17 egress seed $$seed: FAIL, the watch of another slice failed ($$others times)"; status=1; \
	  else \
	    echo "top-bank-watch-mutant17 egress seed $$seed: NOT CAUGHT, exit $$result"; grep -E '^(ERROR|BENCH|BANK WATCH)' $$log | head -n 4; status=1; \
	  fi; \
	done; \
	if [ $$status = 0 ]; then echo "top-bank-watch-mutant17: $$patch_file PASS"; else echo "top-bank-watch-mutant17: $$patch_file FAIL"; fi; exit $$status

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

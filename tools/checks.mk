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

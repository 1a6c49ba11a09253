# COMMANDS
# Synthesis is gatesyn, layout is laypnr (OpenROAD's Tcl), simulation is poppy
# and the equivalence check is eqcheck.
SYNTHESIS = gatesyn
LAYOUT = laypnr
SIMULATOR = poppy
EQUIVALENCE = eqcheck

comma := ,
space := $(subst ,, )

run_synthesis = $(SYNTHESIS) tools/synth.tcl
run_layout = $(LAYOUT) -exit -no_splash -threads $(THREADS) -log $(2) $(1)

# EQUIVALENCE
# Proves the last netlist of the layout flow against the RTL with scan held
# off. The RTL ties scan_out low while the chains drive it, so the port is
# taken off the reference and turned into a wire in a copy of the netlist.
# Some RTL reads can pass the end of an array, which simulation gives as x,
# so an x of the reference may take any value (golden_x: dont_care). eqcheck
# refuses paths through the build link and inputs in its own folder, so it
# runs in the real folder with its inputs one below.
.PHONY: equiv-slice
equiv-slice:
	$(MAKE) --no-print-directory LEVEL=rsm_slice equiv

ifdef LEVEL
EQUIV_DIR = $(BUILD_DIR)/equiv

.PHONY: equiv
equiv: $(PLACE_STAMP)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTHESIS) ref --top $(DESIGN_TOP) $(foreach lib,$(LIB_FILES) $(MACRO_LIB_FILES),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt \
	  -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	sed -e '1,/;/s/ scan_out,//' -e 's/^\( *\)output \(\[[0-9]*:0\] \)\?scan_out;/\1wire \2scan_out;/' \
	  $(PLACE_DIR)/place.v > $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(LIB_FILES) $(MACRO_LIB_FILES),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIVALENCE) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -5 equiv.log; echo "equivalence exit $$status"; exit $$status
endif

# LAYOUT TOOL OPTIONS
# The tree builder spends skew on timing unless it is bounded. The slice's
# share of the core-clock skew is 40 ps, and 30 ps leaves room for routing.
CTS_TOOL_ARGS = -max_skew 30

# The layout tool's repair settings, sourced by the clock tree and routing
# stages before their repairs.
REPAIR_SETTINGS_HOOKS = tools/repair_settings.tcl

# The layout tool's repair on routed wires, sourced by flow/route.tcl after
# detailed routing.
ROUTED_REPAIR_HOOKS = tools/routed_repair.tcl
TOP_ROUTED_REPAIR_HOOKS = tools/routed_repair_top.tcl

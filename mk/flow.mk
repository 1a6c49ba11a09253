# SLICE TARGETS
# The slice runs in a make of its own, so that its settings can be exported
# to the tools whole.
SLICE_STAGES = synth floorplan place

.PHONY: $(addsuffix -slice,$(SLICE_STAGES)) check-floorplan
$(addsuffix -slice,$(SLICE_STAGES)):
	$(MAKE) --no-print-directory LEVEL=rsm_slice $(subst -slice,,$@)

check-floorplan:
	$(MAKE) --no-print-directory LEVEL=rsm_slice check-placed

ifdef LEVEL
include flow/$(LEVEL)/settings.mk
.EXPORT_ALL_VARIABLES:
unexport content_key lib_set layout_stage checks_design_files top_bench TOP_WATCH_RUNS top_watch_sim

FLOW_HOME ?= /opt/orfs/flow
LEVEL_DIR = flow/$(LEVEL)
BUILD_DIR = build/$(LEVEL)
RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# STAGE KEYS
# A stage runs again only when the content of its inputs, or the key of the
# stage before it, changes. File dates play no part, since a fresh checkout
# resets them.
content_key = $(shell (echo $(2); sha256sum $(1) 2>&1; echo '$(subst ','',$(3))') | sha256sum | cut -c1-16)
level_settings = $(LEVEL_DIR)/settings.mk

SYNTH_DIR = $(BUILD_DIR)/synth
SYNTH_KEY := $(call content_key,$(RTL_FILES) $(SDC_FILE) $(DESIGN_JSON) tools/synth.tcl,,$(run_synthesis) $(DESIGN_TOP) $(LIB_FILES) $(MACRO_LIB_FILES) $(DONT_USE))
SYNTH_STAMP = $(SYNTH_DIR)/key.$(SYNTH_KEY)

FLOORPLAN_DIR = $(BUILD_DIR)/floorplan
FLOORPLAN_KEY := $(call content_key,flow/load.tcl flow/floorplan.tcl $(FLOORPLAN_PLAN) $(SDC_FILE) $(level_settings),$(SYNTH_KEY),$(run_layout))
FLOORPLAN_STAMP = $(FLOORPLAN_DIR)/key.$(FLOORPLAN_KEY)

SCAN_DIR = $(BUILD_DIR)/scan
SCAN_KEY := $(call content_key,flow/load.tcl flow/scan.tcl $(level_settings),$(FLOORPLAN_KEY))
SCAN_STAMP = $(SCAN_DIR)/key.$(SCAN_KEY)

GRID_DIR = $(BUILD_DIR)/grid
GRID_KEY := $(call content_key,flow/load.tcl flow/pdn.tcl $(level_settings),$(SCAN_KEY))
GRID_STAMP = $(GRID_DIR)/key.$(GRID_KEY)

PLACE_DIR = $(BUILD_DIR)/place
PLACE_KEY := $(call content_key,flow/load.tcl flow/place.tcl flow/scan_stitch.tcl flow/picture.tcl $(SDC_FILE) $(level_settings),$(GRID_KEY))
PLACE_STAMP = $(PLACE_DIR)/key.$(PLACE_KEY)

# STAGES
.PHONY: synth floorplan place
synth: $(SYNTH_STAMP)
floorplan: $(GRID_STAMP)
place: $(PLACE_STAMP)

$(SYNTH_STAMP):
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	/usr/bin/time -f '%e s %M kB' -o $(SYNTH_DIR)/time.txt $(run_synthesis) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	touch $@

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	$(call layout_stage,$(FLOORPLAN_DIR),flow/floorplan.tcl)
	touch $@

$(SCAN_STAMP): | $(FLOORPLAN_STAMP)
	$(call layout_stage,$(SCAN_DIR),flow/scan.tcl)
	touch $@

$(GRID_STAMP): | $(SCAN_STAMP)
	$(call layout_stage,$(GRID_DIR),flow/pdn.tcl)
	touch $@

$(PLACE_STAMP): | $(GRID_STAMP)
	$(call layout_stage,$(PLACE_DIR),flow/place.tcl)
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1
	touch $@

# CHECKS
.PHONY: check-placed
check-placed: $(PLACE_STAMP)
	openroad -exit -no_splash scripts/check_floorplan.tcl

# Every layout stage starts in an empty folder, and its key is written last.
define layout_stage
rm -rf $(1) && mkdir -p $(1)
/usr/bin/time -f '%e s %M kB' -o $(1)/time.txt $(call run_layout,$(2),$(1)/stage.log) > $(1)/stage.out 2>&1 || (tail -30 $(1)/stage.out; exit 1)
endef
endif

# TOP LEVEL TARGETS
# The top runs in a make of its own, like each level, with its settings
# exported to the tools. The slice views are made first from the slice's
# latest database.
TOP_STAGES = synth floorplan place
TOP_VIEW_TARGETS = abstract-slice bumps-top check-top-floorplan

.PHONY: $(addsuffix -top,$(TOP_STAGES)) $(TOP_VIEW_TARGETS)
$(addsuffix -top,$(TOP_STAGES)) $(TOP_VIEW_TARGETS):
	$(MAKE) --no-print-directory TOP_FLOW=1 top-$@

ifdef TOP_FLOW
include flow/rsm_top/settings.mk
FLOW_HOME ?= /opt/orfs/flow
TOP_SCRIPTS = flow/rsm_top
BUILD_DIR = build/rsm_top

# Every setting and stage folder goes to the tools' environment, and nothing
# else, because other includes hold functions that fail when expanded alone.
export $(shell sed -n 's/^\([A-Z][A-Z0-9_]*\) *[:?]*=.*/\1/p' flow/rsm_top/settings.mk)
export FLOW_HOME SLICE_DATABASE ABSTRACT_DIR SYNTH_DIR FLOORPLAN_DIR SCAN_DIR GRID_DIR PLACE_DIR

# STAGE KEYS
# A key is a hash of the stage's input files, the key of the stage before it
# and any values passed in. A missing file changes the key as well, because
# the error of sha256sum is hashed with the rest.
stage_key = $(shell (echo '$(2)'; sha256sum $(1) 2>&1; echo '$(3)') | sha256sum | cut -c1-16)
top_settings = flow/rsm_top/settings.mk mk/flow_top.mk tools/tools.mk flow/load.tcl

# SLICE VIEWS
# The abstract is taken from the placed slice when there is one, else from
# its power grid checkpoint. The timing views need the placed slice.
SLICE_DATABASE = $(firstword $(wildcard $(SLICE_BUILD)/place/place.odb $(SLICE_BUILD)/grid/grid.odb))
SLICE_PLACED = $(wildcard $(SLICE_BUILD)/place/place.odb)
ABSTRACT_DIR = $(BUILD_DIR)/abstract
ABSTRACT_KEY := $(call stage_key,$(SLICE_DATABASE) $(SLICE_SDC) $(TOP_SCRIPTS)/abstract.tcl $(TOP_SCRIPTS)/timing_view.tcl $(top_settings),,$(SLICE_DATABASE))
ABSTRACT_STAMP = $(ABSTRACT_DIR)/key.$(ABSTRACT_KEY)

# A view folder given on the command line is taken as it is.
ifeq ($(SLICE_VIEWS),$(ABSTRACT_DIR))
SLICE_VIEWS_STAMP = $(ABSTRACT_STAMP)
endif

SYNTH_DIR = $(BUILD_DIR)/synth
SYNTH_KEY := $(call stage_key,$(RTL_FILES) $(SDC_FILE) $(SLICE_LIB) tools/synth.tcl $(top_settings),,$(VT_FLAVOURS))
SYNTH_STAMP = $(SYNTH_DIR)/key.$(SYNTH_KEY)

FLOORPLAN_DIR = $(BUILD_DIR)/floorplan
FLOORPLAN_KEY := $(call stage_key,$(TOP_SCRIPTS)/floorplan.tcl $(SLICE_LEF) $(SLICE_FAST_LIB) $(SDC_FILE) $(top_settings),$(SYNTH_KEY))
FLOORPLAN_STAMP = $(FLOORPLAN_DIR)/key.$(FLOORPLAN_KEY)

SCAN_DIR = $(BUILD_DIR)/scan
SCAN_KEY := $(call stage_key,flow/scan.tcl $(top_settings),$(FLOORPLAN_KEY))
SCAN_STAMP = $(SCAN_DIR)/key.$(SCAN_KEY)

GRID_DIR = $(BUILD_DIR)/grid
GRID_KEY := $(call stage_key,$(TOP_SCRIPTS)/pdn.tcl $(top_settings),$(SCAN_KEY))
GRID_STAMP = $(GRID_DIR)/key.$(GRID_KEY)

PLACE_DIR = $(BUILD_DIR)/place
PLACE_KEY := $(call stage_key,$(TOP_SCRIPTS)/place.tcl $(TOP_SCRIPTS)/scan_chains.tcl $(TOP_SCRIPTS)/picture.tcl $(SDC_FILE) $(top_settings),$(GRID_KEY))
PLACE_STAMP = $(PLACE_DIR)/key.$(PLACE_KEY)

# STAGES
.PHONY: top-abstract-slice top-synth-top top-floorplan-top top-place-top top-bumps-top top-check-top-floorplan
top-abstract-slice: $(ABSTRACT_STAMP)
top-synth-top: $(SYNTH_STAMP)
top-floorplan-top: $(GRID_STAMP)
top-place-top: $(PLACE_STAMP)

$(ABSTRACT_STAMP):
	@test -n "$(SLICE_DATABASE)" || (echo "abstract-slice: no slice database under $(SLICE_BUILD)"; exit 1)
	rm -rf $(ABSTRACT_DIR) && mkdir -p $(ABSTRACT_DIR)
	$(call top_stage,$(ABSTRACT_DIR),abstract,$(TOP_SCRIPTS)/abstract.tcl)
	@if [ -n "$(SLICE_PLACED)" ]; then \
	  $(call top_stage,$(ABSTRACT_DIR),timing_ss,$(TOP_SCRIPTS)/timing_view.tcl,VIEW_CORNER=slow) && \
	  $(call top_stage,$(ABSTRACT_DIR),timing_ff,$(TOP_SCRIPTS)/timing_view.tcl,VIEW_CORNER=fast); \
	else \
	  echo "abstract-slice: the slice is not placed yet, so no timing views were written"; \
	fi
	touch $@

$(SYNTH_STAMP): | $(SLICE_VIEWS_STAMP)
	@test -f $(SLICE_LIB) || (echo "synth-top: no slice timing view $(SLICE_LIB), so the slice must be placed first"; exit 1)
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	/usr/bin/time -f '%e s %M kB' -o $(SYNTH_DIR)/time.txt $(run_synthesis) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	touch $@

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	rm -rf $(FLOORPLAN_DIR) && mkdir -p $(FLOORPLAN_DIR)
	$(call top_stage,$(FLOORPLAN_DIR),stage,$(TOP_SCRIPTS)/floorplan.tcl)
	touch $@

$(SCAN_STAMP): | $(FLOORPLAN_STAMP)
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(call top_stage,$(SCAN_DIR),stage,flow/scan.tcl)
	touch $@

$(GRID_STAMP): | $(SCAN_STAMP)
	rm -rf $(GRID_DIR) && mkdir -p $(GRID_DIR)
	$(call top_stage,$(GRID_DIR),stage,$(TOP_SCRIPTS)/pdn.tcl)
	touch $@

$(PLACE_STAMP): | $(GRID_STAMP)
	rm -rf $(PLACE_DIR) && mkdir -p $(PLACE_DIR)
	$(call top_stage,$(PLACE_DIR),stage,$(TOP_SCRIPTS)/place.tcl)
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) $(TOP_SCRIPTS)/picture.tcl \
	  > $(PLACE_DIR)/picture.log 2>&1 || (tail -20 $(PLACE_DIR)/picture.log; exit 1)
	touch $@

# BUMPS AND CHECKS
# The power sources for sign-off are written from the bump list of the grid
# stage into a committed file.
BUMP_SOURCES = flow/rsm_top/power_sources.toml

top-bumps-top: $(GRID_STAMP)
	python3 scripts/bump_sources.py $(GRID_DIR)/bumps.csv $(BUMP_SOURCES)

top-check-top-floorplan: $(PLACE_STAMP)
	openroad -exit -no_splash -threads $(THREADS) scripts/check_top_floorplan.tcl > $(PLACE_DIR)/check.log 2>&1; \
	  status=$$?; cat $(PLACE_DIR)/check.log | grep -v '^\[INFO' ; exit $$status

# Runs one layout session in its stage folder, with its log and run time.
define top_stage
$(4) /usr/bin/time -f '%e s %M kB' -o $(1)/$(2)_time.txt $(call run_layout,$(3),$(1)/$(2).log) > $(1)/$(2).out 2>&1 || (tail -30 $(1)/$(2).out; exit 1)
endef
endif

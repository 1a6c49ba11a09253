# TOP LEVEL TARGETS
# The top runs in a make of its own, like each level, with its settings
# exported to the tools.
TOP_STAGES = synth floorplan place cts global-route route gds views
TOP_VIEW_TARGETS = slice-views-top bumps-top check-top-floorplan

.PHONY: $(addsuffix -top,$(TOP_STAGES)) $(TOP_VIEW_TARGETS)
$(addsuffix -top,$(TOP_STAGES)) $(TOP_VIEW_TARGETS):
	$(MAKE) --no-print-directory TOP_FLOW=1 top-$@

ifdef TOP_FLOW
include flow/rsm_top/settings.mk
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
TOP_SCRIPTS = flow/rsm_top
BUILD_DIR = build/rsm_top

# Every setting and stage folder goes to the tools' environment, and nothing
# else, because other includes hold functions that fail when expanded alone.
export $(shell sed -n 's/^\([A-Z][A-Z0-9_]*\) *[:?]*=.*/\1/p' flow/rsm_top/settings.mk)
export FLOW_HOME SLICE_DATABASE SYNTH_DIR FLOORPLAN_DIR SCAN_DIR GRID_DIR PLACE_DIR CTS_DIR GLOBAL_ROUTE_DIR
export ROUTE_DIR FINAL_DIR VIEWS_DIR VIEWS_WORK_DIR TOP_ROUTED_REPAIR_HOOKS

# STAGE KEYS
# A key is a hash of the stage's input files, the key of the stage before it
# and any values passed in. A missing file changes the key as well, because
# the error of sha256sum is hashed with the rest.
stage_key = $(shell (echo '$(2)'; sha256sum $(1) 2>&1; echo '$(3)') | sha256sum | cut -c1-16)
top_settings = flow/rsm_top/settings.mk mk/flow_top.mk tools/tools.mk flow/load.tcl

# SLICE VIEWS
# The slice's hand-off views are taken when its flow has written all of them.
# Otherwise the abstract and timing views are made here from its routed, or
# else placed, database. Either way they are copied into the top's build, so
# that a slice run in progress cannot change them under a top stage. Later
# stages are keyed by the source files, which exist before the copy does.
# The windows of the slice's clock arrivals, which the top's tree is aligned
# to, are timed from the hand-off netlist and wires, or from the database.
SLICE_HANDOFF_FILES = $(addprefix $(SLICE_HANDOFF)/$(SLICE),.lef _ss.lib _tt.lib _ff.lib)
SLICE_NETLIST = $(SLICE_HANDOFF)/$(SLICE).v
SLICE_SPEF_SLOW = $(SLICE_HANDOFF)/$(SLICE)_ss.spef
SLICE_SPEF_FAST = $(SLICE_HANDOFF)/$(SLICE)_ff.spef
SLICE_HANDOFF_TIMED = $(SLICE_HANDOFF_FILES) $(SLICE_NETLIST) $(SLICE_SPEF_SLOW) $(SLICE_SPEF_FAST)
export SLICE_NETLIST SLICE_SPEF_SLOW SLICE_SPEF_FAST
ifeq ($(words $(wildcard $(SLICE_HANDOFF_TIMED))),7)
SLICE_DATABASE =
SLICE_SOURCE = $(SLICE_HANDOFF_TIMED)
else
SLICE_DATABASE = $(firstword $(wildcard $(SLICE_BUILD)/route/route.odb $(SLICE_BUILD)/place/place.odb))
SLICE_SOURCE = $(SLICE_DATABASE)
endif
SLICE_KEY := $(call stage_key,$(SLICE_SOURCE) $(SLICE_SDC) $(TOP_SCRIPTS)/abstract.tcl $(TOP_SCRIPTS)/timing_view.tcl \
  $(TOP_SCRIPTS)/slice_clock.tcl $(top_settings),,$(SLICE_SOURCE))
SLICE_STAMP = $(SLICE_VIEWS)/key.$(SLICE_KEY)

SYNTH_DIR = $(BUILD_DIR)/synth
SYNTH_KEY := $(call stage_key,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl $(top_settings),$(SLICE_KEY),$(VT_FLAVOURS))
SYNTH_STAMP = $(SYNTH_DIR)/key.$(SYNTH_KEY)

FLOORPLAN_DIR = $(BUILD_DIR)/floorplan
FLOORPLAN_KEY := $(call stage_key,$(TOP_SCRIPTS)/floorplan.tcl $(SDC_FILE) $(top_settings),$(SYNTH_KEY))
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

CTS_DIR = $(BUILD_DIR)/cts
CTS_KEY := $(call stage_key,$(TOP_SCRIPTS)/cts.tcl $(TOP_SCRIPTS)/scan_restitch.tcl $(TOP_SCRIPTS)/figures.tcl \
  $(SDC_FILE) $(top_settings),$(PLACE_KEY))
CTS_STAMP = $(CTS_DIR)/key.$(CTS_KEY)

GLOBAL_ROUTE_DIR = $(BUILD_DIR)/global_route
GLOBAL_ROUTE_KEY := $(call stage_key,$(TOP_SCRIPTS)/global_route.tcl $(TOP_SCRIPTS)/figures.tcl $(top_settings),$(CTS_KEY))
GLOBAL_ROUTE_STAMP = $(GLOBAL_ROUTE_DIR)/key.$(GLOBAL_ROUTE_KEY)

ROUTE_DIR = $(BUILD_DIR)/route
ROUTE_KEY := $(call stage_key,$(TOP_SCRIPTS)/route.tcl $(TOP_SCRIPTS)/figures.tcl flow/stage_reports.tcl \
  $(TOP_ROUTED_REPAIR_HOOKS) $(top_settings),$(GLOBAL_ROUTE_KEY),$(run_layout))
ROUTE_STAMP = $(ROUTE_DIR)/key.$(ROUTE_KEY)

# The slice's GDS is keyed by content, like its other views.
SLICE_GDS = $(SLICE_HANDOFF)/$(SLICE).gds
FINAL_DIR = $(BUILD_DIR)/final
FINAL_KEY := $(call stage_key,flow/finish.tcl flow/merge_gds.py flow/layout_picture.tcl scripts/check_top_floorplan.tcl \
  $(SLICE_GDS) $(top_settings),$(ROUTE_KEY))
FINAL_STAMP = $(FINAL_DIR)/key.$(FINAL_KEY)

VIEWS_DIR = $(BUILD_DIR)/views
VIEWS_WORK_DIR = $(VIEWS_DIR)/log
VIEWS_KEY := $(call stage_key,flow/views.tcl $(top_settings),$(FINAL_KEY))
VIEWS_STAMP = $(VIEWS_DIR)/key.$(VIEWS_KEY)

# STAGES
.PHONY: top-slice-views-top top-synth-top top-floorplan-top top-place-top top-cts-top top-global-route-top
.PHONY: top-route-top top-gds-top top-views-top
.PHONY: top-bumps-top top-check-top-floorplan
top-slice-views-top: $(SLICE_STAMP)
top-synth-top: $(SYNTH_STAMP)
top-floorplan-top: $(GRID_STAMP)
top-place-top: $(PLACE_STAMP)
top-cts-top: $(CTS_STAMP)
top-global-route-top: $(GLOBAL_ROUTE_STAMP)
top-route-top: $(ROUTE_STAMP)
top-gds-top: $(FINAL_STAMP)
top-views-top: $(VIEWS_STAMP)

$(SLICE_STAMP):
	@test -n "$(SLICE_SOURCE)" || (echo "slice-views-top: no views in $(SLICE_HANDOFF) and no slice database under $(SLICE_BUILD)"; exit 1)
	rm -rf $(SLICE_VIEWS) && mkdir -p $(SLICE_VIEWS)
ifeq ($(SLICE_DATABASE),)
	cp $(SLICE_HANDOFF_FILES) $(SLICE_VIEWS)/
	echo "slice views copied from $(SLICE_HANDOFF)" > $(SLICE_VIEWS)/source.txt
else
	$(call top_stage,$(SLICE_VIEWS),abstract,$(TOP_SCRIPTS)/abstract.tcl)
	$(call top_stage,$(SLICE_VIEWS),timing_ss,$(TOP_SCRIPTS)/timing_view.tcl,VIEW_CORNER=slow)
	$(call top_stage,$(SLICE_VIEWS),timing_tt,$(TOP_SCRIPTS)/timing_view.tcl,VIEW_CORNER=typical)
	$(call top_stage,$(SLICE_VIEWS),timing_ff,$(TOP_SCRIPTS)/timing_view.tcl,VIEW_CORNER=fast)
	echo "slice views made from $(SLICE_DATABASE)" > $(SLICE_VIEWS)/source.txt
endif
	$(call top_stage,$(SLICE_VIEWS),clock_slow,$(TOP_SCRIPTS)/slice_clock.tcl,VIEW_CORNER=slow)
	$(call top_stage,$(SLICE_VIEWS),clock_fast,$(TOP_SCRIPTS)/slice_clock.tcl,VIEW_CORNER=fast)
	touch $@

$(SYNTH_STAMP): | $(SLICE_STAMP)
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

$(CTS_STAMP): | $(PLACE_STAMP)
	rm -rf $(CTS_DIR) && mkdir -p $(CTS_DIR)
	$(call top_stage,$(CTS_DIR),stage,$(TOP_SCRIPTS)/cts.tcl)
	touch $@

$(GLOBAL_ROUTE_STAMP): | $(CTS_STAMP)
	rm -rf $(GLOBAL_ROUTE_DIR) && mkdir -p $(GLOBAL_ROUTE_DIR)
	$(call top_stage,$(GLOBAL_ROUTE_DIR),stage,$(TOP_SCRIPTS)/global_route.tcl)
	touch $@

$(ROUTE_STAMP): | $(GLOBAL_ROUTE_STAMP)
	rm -rf $(ROUTE_DIR) && mkdir -p $(ROUTE_DIR)
	$(call top_stage,$(ROUTE_DIR),stage,$(TOP_SCRIPTS)/route.tcl)
	touch $@

# The merge fills the slices from their own GDS before the cells of the kit.
$(FINAL_STAMP): | $(ROUTE_STAMP)
	rm -rf $(FINAL_DIR) && mkdir -p $(FINAL_DIR)
	$(call top_stage,$(FINAL_DIR),stage,flow/finish.tcl)
	LAYOUT_DEF=$(FINAL_DIR)/final.def LAYOUT_GDS=$(FINAL_DIR)/final.gds MACRO_GDS=$(SLICE_GDS) \
	  /usr/bin/time -f '%e s %M kB' -o $(FINAL_DIR)/merge_time.txt $(PYTHON_EXE) flow/merge_gds.py \
	  > $(FINAL_DIR)/merge.log 2>&1 || (tail -20 $(FINAL_DIR)/merge.log; exit 1)
	PICTURE_DEF=$(FINAL_DIR)/final.def PICTURE_PNG=$(FINAL_DIR)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $(THREADS) flow/layout_picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	  || (tail -20 $(FINAL_DIR)/picture.log; exit 1)
	CHECK_DEF=$(FINAL_DIR)/final.def openroad -exit -no_splash -threads $(THREADS) scripts/check_top_floorplan.tcl \
	  > $(FINAL_DIR)/check.log 2>&1 || (grep -v '^\[INFO' $(FINAL_DIR)/check.log | tail -20; exit 1)
	touch $@

# Every Liberty view is written in a session of its own corner.
$(VIEWS_STAMP): | $(FINAL_STAMP)
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_WORK_DIR)
	$(call top_stage,$(VIEWS_WORK_DIR),corner_ss,flow/views.tcl,VIEW_PART=corner VIEW_CORNER=ss)
	$(call top_stage,$(VIEWS_WORK_DIR),corner_tt,flow/views.tcl,VIEW_PART=corner VIEW_CORNER=tt)
	$(call top_stage,$(VIEWS_WORK_DIR),corner_ff,flow/views.tcl,VIEW_PART=corner VIEW_CORNER=ff)
	$(call top_stage,$(VIEWS_WORK_DIR),sdc_func,flow/views.tcl,VIEW_PART=constraints VIEW_MODE=func)
	$(call top_stage,$(VIEWS_WORK_DIR),sdc_shift,flow/views.tcl,VIEW_PART=constraints VIEW_MODE=shift)
	$(call top_stage,$(VIEWS_WORK_DIR),abstract,flow/views.tcl,VIEW_PART=abstract)
	cp $(FINAL_DIR)/final.gds $(VIEWS_DIR)/$(DESIGN_TOP).gds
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

# SLICE LAYOUT TARGETS
# Clock tree, routing, GDS and the hand-off views run in the level's own make,
# after the placement of mk/flow.mk.
ROUTE_STAGES = cts route gds views

.PHONY: $(addsuffix -slice,$(ROUTE_STAGES))
$(addsuffix -slice,$(ROUTE_STAGES)):
	$(MAKE) --no-print-directory LEVEL=rsm_slice level-$(subst -slice,,$@)

ifdef LEVEL
PYTHON_EXE ?= python3

# CLOCK TREE
# SLVT buffers bring the insertion delay from about 500 ps (RVT) to 350 ps,
# and with it the part of the 5% derates that the tree's common path does not
# cancel. Empty settings leave the choice to the tree builder.
CLOCK_WIRE_LAYER ?= M5
CLOCK_PORT ?= clk
MEMORY_CLOCK_PIN ?= clk
MEMORY_CLOCK_BUFFER ?= BUFx24_ASAP7_75t_SL
CTS_ROOT_BUFFER ?= BUFx24_ASAP7_75t_SL
CTS_BUFFERS ?= BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CTS_CLUSTER_SIZE ?=
CTS_CLUSTER_DIAMETER ?=
CTS_TOOL_ARGS ?=

# REPAIR
# Margins in ps. The hold margin covers the few ps that flat timing of the top
# finds worse than the slice alone. The repair on routed wires aims 20 ps past
# sign-off's setup, since it stopped 6 ps short when it aimed at 10.
SETUP_MARGIN ?= 10
HOLD_MARGIN ?= 10
ROUTED_SETUP_MARGIN ?= 20
HOLD_BUFFER_PERCENT ?= 40

# ROUTING
# Pairs of layer range and share of capacity held back in global routing. At
# 0.25 on every layer the slice overflowed at the west memory column's pin
# edge (584 tracks), so M3 to M5 hold back less. M2 keeps more for pin access.
ROUTE_ADJUSTMENTS ?= M2 0.3 M3-M5 0.15
ROUTE_THREADS ?= 8
ROUTE_ITERATIONS ?= 64
ROUTE_SEED ?= 0
ROUTED_REPAIR_HOOKS ?=

# SLVT SHARE
# The routed slice goes back from SLVT to LVT on cells with this much setup
# slack, in ps, until SLVT is under the share, in percent. The limit is 28%;
# a round overshoots, and 25 leaves room for later repairs.
VT_SHARE_LIMIT ?= 25
VT_SHARE_THRESHOLDS ?= 150 100 70 50
VT_SHARE_SKIP ?= TAPCELL* FILLER*
REPAIR_SETTINGS_HOOKS ?=
DIODE_CELL ?=
ANTENNA_MARGIN ?= 10
FILL_CELLS ?= FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*
EXTRACTION_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

# GDS AND VIEWS
# The kit has no layout of the memories, so their cells stay empty.
GDS_ALLOW_EMPTY ?= fakeram*
LAYOUT_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
TYPICAL_LIB_FILES ?= $(call lib_set,TT)
PICTURE_RESOLUTION ?= 0.15

# STAGE KEYS
# The picture script is keyed with the final stage only, since the pictures of
# the other stages are no input to anything.
CTS_DIR = $(BUILD_DIR)/cts
CTS_KEY := $(call content_key,flow/load.tcl flow/cts.tcl flow/stage_reports.tcl $(SDC_FILE) $(level_settings) $(REPAIR_SETTINGS_HOOKS),$(PLACE_KEY),\
  $(run_layout) $(CLOCK_WIRE_LAYER) $(CLOCK_PORT) $(MEMORY_CLOCK_PIN) $(MEMORY_CLOCK_BUFFER) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_CLUSTER_SIZE) \
  $(CTS_CLUSTER_DIAMETER) $(CTS_TOOL_ARGS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_BUFFER_PERCENT))
CTS_STAMP = $(CTS_DIR)/key.$(CTS_KEY)

ROUTE_DIR = $(BUILD_DIR)/route
ROUTE_KEY := $(call content_key,flow/load.tcl flow/route.tcl flow/vt_share.tcl flow/stage_reports.tcl $(ROUTED_REPAIR_HOOKS) $(REPAIR_SETTINGS_HOOKS),$(CTS_KEY),\
  $(VT_SHARE_LIMIT) $(VT_SHARE_THRESHOLDS) $(VT_SHARE_SKIP) $(ROUTE_ADJUSTMENTS) $(ROUTE_THREADS) $(ROUTE_ITERATIONS) $(ROUTE_SEED) $(ROUTED_SETUP_MARGIN) $(DIODE_CELL) $(ANTENNA_MARGIN) \
  $(FILL_CELLS) $(EXTRACTION_RULES))
ROUTE_STAMP = $(ROUTE_DIR)/key.$(ROUTE_KEY)

FINAL_DIR = $(BUILD_DIR)/final
FINAL_KEY := $(call content_key,flow/finish.tcl flow/merge_gds.py flow/layout_picture.tcl,$(ROUTE_KEY),\
  $(GDS_ALLOW_EMPTY) $(LAYOUT_TECH) $(PYTHON_EXE) $(PICTURE_RESOLUTION))
FINAL_STAMP = $(FINAL_DIR)/key.$(FINAL_KEY)

VIEWS_DIR = $(BUILD_DIR)/views
VIEWS_WORK_DIR = $(VIEWS_DIR)/log
VIEWS_KEY := $(call content_key,flow/views.tcl,$(FINAL_KEY),$(TYPICAL_LIB_FILES))
VIEWS_STAMP = $(VIEWS_DIR)/key.$(VIEWS_KEY)

# STAGES
.PHONY: level-cts level-route level-gds level-views
level-cts: $(CTS_STAMP)
level-route: $(ROUTE_STAMP)
level-gds: $(FINAL_STAMP)
level-views: $(VIEWS_STAMP)

$(CTS_STAMP): | $(PLACE_STAMP)
	rm -rf $(CTS_DIR) && mkdir -p $(CTS_DIR)
	$(call layout_session,$(CTS_DIR),stage,flow/cts.tcl)
	$(call layout_picture,$(CTS_DIR)/cts.def,$(CTS_DIR)/cts.png)
	touch $@

# Detailed routing takes ROUTE_THREADS; the rest of the stage keeps THREADS.
$(ROUTE_STAMP): | $(CTS_STAMP)
	rm -rf $(ROUTE_DIR) && mkdir -p $(ROUTE_DIR)
	$(call layout_session,$(ROUTE_DIR),stage,flow/route.tcl)
	$(call layout_picture,$(ROUTE_DIR)/route.def,$(ROUTE_DIR)/route.png)
	touch $@

$(FINAL_STAMP): | $(ROUTE_STAMP)
	rm -rf $(FINAL_DIR) && mkdir -p $(FINAL_DIR)
	$(call layout_session,$(FINAL_DIR),stage,flow/finish.tcl)
	LAYOUT_DEF=$(FINAL_DIR)/final.def LAYOUT_GDS=$(FINAL_DIR)/final.gds \
	  /usr/bin/time -f '%e s %M kB' -o $(FINAL_DIR)/merge_time.txt $(PYTHON_EXE) flow/merge_gds.py \
	  > $(FINAL_DIR)/merge.log 2>&1 || (tail -20 $(FINAL_DIR)/merge.log; exit 1)
	$(call layout_picture,$(FINAL_DIR)/final.def,$(FINAL_DIR)/final.png)
	touch $@

# Every Liberty view is written in a session of its own corner.
$(VIEWS_STAMP): | $(FINAL_STAMP)
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_WORK_DIR)
	$(call layout_session,$(VIEWS_WORK_DIR),corner_ss,flow/views.tcl,VIEW_PART=corner VIEW_CORNER=ss)
	$(call layout_session,$(VIEWS_WORK_DIR),corner_tt,flow/views.tcl,VIEW_PART=corner VIEW_CORNER=tt)
	$(call layout_session,$(VIEWS_WORK_DIR),corner_ff,flow/views.tcl,VIEW_PART=corner VIEW_CORNER=ff)
	$(call layout_session,$(VIEWS_WORK_DIR),sdc_func,flow/views.tcl,VIEW_PART=constraints VIEW_MODE=func)
	$(call layout_session,$(VIEWS_WORK_DIR),sdc_shift,flow/views.tcl,VIEW_PART=constraints VIEW_MODE=shift)
	$(call layout_session,$(VIEWS_WORK_DIR),abstract,flow/views.tcl,VIEW_PART=abstract)
	cp $(FINAL_DIR)/final.gds $(VIEWS_DIR)/$(DESIGN_TOP).gds
	touch $@

# One layout session in a stage folder, with its log and run time.
define layout_session
$(4) /usr/bin/time -f '%e s %M kB' -o $(1)/$(2)_time.txt $(call run_layout,$(3),$(1)/$(2).log) \
  > $(1)/$(2).out 2>&1 || (tail -30 $(1)/$(2).out; exit 1)
endef

define layout_picture
PICTURE_DEF=$(1) PICTURE_PNG=$(2) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) \
  flow/layout_picture.tcl > $(basename $(2))_picture.log 2>&1 || (tail -20 $(basename $(2))_picture.log; exit 1)
endef
endif

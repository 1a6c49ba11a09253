# TOP HOT-SPOT ECO
# Runs on the top's routed database with the slice's views after the
# slice's own ECO, and leaves the frozen top as it is.
TOP_ECO_STAGES = eco-grid eco-gds eco-views

.PHONY: $(addsuffix -top,$(TOP_ECO_STAGES))
$(addsuffix -top,$(TOP_ECO_STAGES)):
	$(MAKE) --no-print-directory TOP_FLOW=1 top-$@

ifdef TOP_FLOW
# The slice's views after its ECO take the place of the frozen ones in
# every stage here.
ECO_SLICE_VIEWS = $(SLICE_BUILD)/eco/views
ECO_SLICE_FILES = $(addprefix $(ECO_SLICE_VIEWS)/$(SLICE),.lef _ss.lib _tt.lib _ff.lib .gds)
eco_slice = SLICE_LEF=$(ECO_SLICE_VIEWS)/$(SLICE).lef MACRO_LEFS=$(ECO_SLICE_VIEWS)/$(SLICE).lef \
  SLICE_LIB=$(ECO_SLICE_VIEWS)/$(SLICE)_ss.lib SLICE_FAST_LIB=$(ECO_SLICE_VIEWS)/$(SLICE)_ff.lib \
  LIB_FILES="$(CELL_LIB_FILES) $(ECO_SLICE_VIEWS)/$(SLICE)_ss.lib" \
  FAST_LIB_FILES="$(CELL_FAST_LIB_FILES) $(ECO_SLICE_VIEWS)/$(SLICE)_ff.lib" \
  TYPICAL_LIB_FILES="$(call lib_set,TT,$(VT_FLAVOURS)) $(ECO_SLICE_VIEWS)/$(SLICE)_tt.lib"

# Rails whose spine current is carried up to their first bump row above the
# spine by added M9 straps. The checkerboard array has bumps of both rails
# in its row over the spine, so none. Release 1.0's lattice had no VSS bump
# there, and its ECO ran this part for VSS.
ECO_SPINE_COLUMN_NETS ?=

TOP_ECO_DIR = $(BUILD_DIR)/eco
TOP_ECO_GRID_DIR = $(TOP_ECO_DIR)/grid
TOP_ECO_GRID_KEY := $(call stage_key,eco/top_grid.tcl $(ECO_SLICE_FILES),$(FINAL_KEY),$(ECO_SPINE_COLUMN_NETS))
TOP_ECO_GRID_STAMP = $(TOP_ECO_GRID_DIR)/key.$(TOP_ECO_GRID_KEY)

TOP_ECO_FINAL_DIR = $(TOP_ECO_DIR)/final
TOP_ECO_FINAL_KEY := $(call stage_key,flow/finish.tcl flow/merge_gds.py flow/layout_picture.tcl scripts/check_top_floorplan.tcl,$(TOP_ECO_GRID_KEY))
TOP_ECO_FINAL_STAMP = $(TOP_ECO_FINAL_DIR)/key.$(TOP_ECO_FINAL_KEY)

TOP_ECO_VIEWS_DIR = $(TOP_ECO_DIR)/views
TOP_ECO_VIEWS_KEY := $(call stage_key,flow/views.tcl,$(TOP_ECO_FINAL_KEY))
TOP_ECO_VIEWS_STAMP = $(TOP_ECO_VIEWS_DIR)/key.$(TOP_ECO_VIEWS_KEY)

.PHONY: top-eco-grid-top top-eco-gds-top top-eco-views-top
top-eco-grid-top: $(TOP_ECO_GRID_STAMP)
top-eco-gds-top: $(TOP_ECO_FINAL_STAMP)
top-eco-views-top: $(TOP_ECO_VIEWS_STAMP)

$(TOP_ECO_GRID_STAMP): | $(FINAL_STAMP)
	@test -f $(ECO_SLICE_VIEWS)/key.* || (echo "eco-grid-top: the slice's ECO views are not built (make eco-views-slice)"; exit 1)
	rm -rf $(TOP_ECO_GRID_DIR) && mkdir -p $(TOP_ECO_GRID_DIR)
	$(call top_stage,$(TOP_ECO_GRID_DIR),stage,eco/top_grid.tcl,$(eco_slice) ECO_START=$(FINAL_DIR)/final.odb ECO_OUT=$(TOP_ECO_GRID_DIR)/grid ECO_SPINE_COLUMN_NETS="$(ECO_SPINE_COLUMN_NETS)")
	touch $@

$(TOP_ECO_FINAL_STAMP): | $(TOP_ECO_GRID_STAMP)
	rm -rf $(TOP_ECO_FINAL_DIR) && mkdir -p $(TOP_ECO_FINAL_DIR)
	ln -sfn grid.odb $(TOP_ECO_GRID_DIR)/route.odb
	$(call top_stage,$(TOP_ECO_FINAL_DIR),stage,flow/finish.tcl,$(eco_slice) ROUTE_DIR=$(TOP_ECO_GRID_DIR) FINAL_DIR=$(TOP_ECO_FINAL_DIR))
	$(eco_slice) LAYOUT_DEF=$(TOP_ECO_FINAL_DIR)/final.def LAYOUT_GDS=$(TOP_ECO_FINAL_DIR)/final.gds \
	  MACRO_GDS=$(ECO_SLICE_VIEWS)/$(SLICE).gds \
	  /usr/bin/time -f '%e s %M kB' -o $(TOP_ECO_FINAL_DIR)/merge_time.txt $(PYTHON_EXE) flow/merge_gds.py \
	  > $(TOP_ECO_FINAL_DIR)/merge.log 2>&1 || (tail -20 $(TOP_ECO_FINAL_DIR)/merge.log; exit 1)
	PICTURE_DEF=$(TOP_ECO_FINAL_DIR)/final.def PICTURE_PNG=$(TOP_ECO_FINAL_DIR)/final.png QT_QPA_PLATFORM=offscreen $(eco_slice) \
	  openroad -exit -no_splash -threads $(THREADS) flow/layout_picture.tcl > $(TOP_ECO_FINAL_DIR)/picture.log 2>&1 \
	  || (tail -20 $(TOP_ECO_FINAL_DIR)/picture.log; exit 1)
	CHECK_DEF=$(TOP_ECO_FINAL_DIR)/final.def $(eco_slice) openroad -exit -no_splash -threads $(THREADS) scripts/check_top_floorplan.tcl \
	  > $(TOP_ECO_FINAL_DIR)/check.log 2>&1 || (grep -v '^\[INFO' $(TOP_ECO_FINAL_DIR)/check.log | tail -20; exit 1)
	touch $@

$(TOP_ECO_VIEWS_STAMP): | $(TOP_ECO_FINAL_STAMP)
	rm -rf $(TOP_ECO_VIEWS_DIR) && mkdir -p $(TOP_ECO_VIEWS_DIR)/log
	$(call top_eco_view,corner_ss,VIEW_PART=corner VIEW_CORNER=ss)
	$(call top_eco_view,corner_tt,VIEW_PART=corner VIEW_CORNER=tt)
	$(call top_eco_view,corner_ff,VIEW_PART=corner VIEW_CORNER=ff)
	$(call top_eco_view,sdc_func,VIEW_PART=constraints VIEW_MODE=func)
	$(call top_eco_view,sdc_shift,VIEW_PART=constraints VIEW_MODE=shift)
	$(call top_eco_view,abstract,VIEW_PART=abstract)
	cp $(TOP_ECO_FINAL_DIR)/final.gds $(TOP_ECO_VIEWS_DIR)/$(DESIGN_TOP).gds
	touch $@

top_eco_view = $(call top_stage,$(TOP_ECO_VIEWS_DIR)/log,$(1),flow/views.tcl,$(2) $(eco_slice) FINAL_DIR=$(TOP_ECO_FINAL_DIR) \
  VIEWS_DIR=$(TOP_ECO_VIEWS_DIR) VIEWS_WORK_DIR=$(TOP_ECO_VIEWS_DIR)/log)
endif

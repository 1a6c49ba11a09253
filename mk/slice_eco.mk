# SLICE HOT-SPOT ECO
# Runs on the slice's routed database and leaves it as it is. Each stage
# writes a database of its own, and the views of the changed slice go to a
# folder of their own, so that the frozen design still builds and hands
# off unchanged.
ECO_STAGES = eco-rails eco-spread eco-gds eco-views

.PHONY: $(addsuffix -slice,$(ECO_STAGES))
$(addsuffix -slice,$(ECO_STAGES)):
	$(MAKE) --no-print-directory LEVEL=rsm_slice level-$(subst -slice,,$@)

ifdef LEVEL
# A clock driver farther than this from a stack on its rails, in um, is
# moved. The hot spots of the frozen slice were such cells 2.2 to 3.2 um
# from the last stack of a row.
SPREAD_REACH ?= 1.5

ECO_DIR = $(BUILD_DIR)/eco
ECO_RAILS_DIR = $(ECO_DIR)/rails
ECO_RAILS_KEY := $(call content_key,eco/slice_rails.tcl,$(FINAL_KEY))
ECO_RAILS_STAMP = $(ECO_RAILS_DIR)/key.$(ECO_RAILS_KEY)

ECO_SPREAD_DIR = $(ECO_DIR)/spread
ECO_SPREAD_KEY := $(call content_key,eco/slice_spread.tcl flow/load.tcl,$(ECO_RAILS_KEY),$(SPREAD_REACH) $(ROUTE_THREADS) $(ROUTE_ITERATIONS) $(ROUTE_SEED))
ECO_SPREAD_STAMP = $(ECO_SPREAD_DIR)/key.$(ECO_SPREAD_KEY)

ECO_FINAL_DIR = $(ECO_DIR)/final
ECO_FINAL_KEY := $(call content_key,flow/finish.tcl flow/merge_gds.py flow/layout_picture.tcl,$(ECO_SPREAD_KEY))
ECO_FINAL_STAMP = $(ECO_FINAL_DIR)/key.$(ECO_FINAL_KEY)

ECO_VIEWS_DIR = $(ECO_DIR)/views
ECO_VIEWS_KEY := $(call content_key,flow/views.tcl,$(ECO_FINAL_KEY),$(TYPICAL_LIB_FILES))
ECO_VIEWS_STAMP = $(ECO_VIEWS_DIR)/key.$(ECO_VIEWS_KEY)

.PHONY: level-eco-rails level-eco-spread level-eco-gds level-eco-views
level-eco-rails: $(ECO_RAILS_STAMP)
level-eco-spread: $(ECO_SPREAD_STAMP)
level-eco-gds: $(ECO_FINAL_STAMP)
level-eco-views: $(ECO_VIEWS_STAMP)

$(ECO_RAILS_STAMP): | $(FINAL_STAMP)
	rm -rf $(ECO_RAILS_DIR) && mkdir -p $(ECO_RAILS_DIR)
	$(call layout_session,$(ECO_RAILS_DIR),stage,eco/slice_rails.tcl,ECO_START=$(FINAL_DIR)/final.odb ECO_OUT=$(ECO_RAILS_DIR)/rails)
	touch $@

$(ECO_SPREAD_STAMP): | $(ECO_RAILS_STAMP)
	rm -rf $(ECO_SPREAD_DIR) && mkdir -p $(ECO_SPREAD_DIR)
	$(call layout_session,$(ECO_SPREAD_DIR),stage,eco/slice_spread.tcl,ECO_START=$(ECO_RAILS_DIR)/rails.odb ECO_OUT=$(ECO_SPREAD_DIR)/spread)
	touch $@

# The finishing script of the flow writes the netlist and GDS of the
# changed slice, from a route folder that holds it.
$(ECO_FINAL_STAMP): | $(ECO_SPREAD_STAMP)
	rm -rf $(ECO_FINAL_DIR) && mkdir -p $(ECO_FINAL_DIR)
	ln -sfn spread.odb $(ECO_SPREAD_DIR)/route.odb
	$(call layout_session,$(ECO_FINAL_DIR),stage,flow/finish.tcl,ROUTE_DIR=$(ECO_SPREAD_DIR) FINAL_DIR=$(ECO_FINAL_DIR))
	LAYOUT_DEF=$(ECO_FINAL_DIR)/final.def LAYOUT_GDS=$(ECO_FINAL_DIR)/final.gds \
	  /usr/bin/time -f '%e s %M kB' -o $(ECO_FINAL_DIR)/merge_time.txt $(PYTHON_EXE) flow/merge_gds.py \
	  > $(ECO_FINAL_DIR)/merge.log 2>&1 || (tail -20 $(ECO_FINAL_DIR)/merge.log; exit 1)
	$(call layout_picture,$(ECO_FINAL_DIR)/final.def,$(ECO_FINAL_DIR)/final.png)
	touch $@

$(ECO_VIEWS_STAMP): | $(ECO_FINAL_STAMP)
	rm -rf $(ECO_VIEWS_DIR) && mkdir -p $(ECO_VIEWS_DIR)/log
	$(call eco_view,corner_ss,VIEW_PART=corner VIEW_CORNER=ss)
	$(call eco_view,corner_tt,VIEW_PART=corner VIEW_CORNER=tt)
	$(call eco_view,corner_ff,VIEW_PART=corner VIEW_CORNER=ff)
	$(call eco_view,sdc_func,VIEW_PART=constraints VIEW_MODE=func)
	$(call eco_view,sdc_shift,VIEW_PART=constraints VIEW_MODE=shift)
	$(call eco_view,abstract,VIEW_PART=abstract)
	cp $(ECO_FINAL_DIR)/final.gds $(ECO_VIEWS_DIR)/$(DESIGN_TOP).gds
	touch $@

eco_view = $(call layout_session,$(ECO_VIEWS_DIR)/log,$(1),flow/views.tcl,$(2) FINAL_DIR=$(ECO_FINAL_DIR) \
  VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_WORK_DIR=$(ECO_VIEWS_DIR)/log)
endif

# SIGN-OFF
# Rebuilds both levels to GDS and views with their hot-spot ECOs, runs the
# sign-off command on each level's ECO configuration and then the
# project's own checks on the final layouts. The two whole runs go one
# after the other, never side by side, because each can take up to 36 GB.
# The slice's run needs only the slice's views, so it goes beside the
# top's layout stages, which take under 10 GB. Every step runs whatever
# failed before it, and the summary fails if any step failed, stayed open
# or did not run.
SIGNOFF_DIR = build/checks/signoff
SIGNOFF_SUMMARY = build/checks/signoff_summary.txt
SIGNOFF_RUNS = build/signoff_runs
# The top's run is bound by DRC over about a thousand windows, one core a
# window. The slice's run at 8 cores took 76 minutes, and the machine held
# 36 GB at its peak with a CI run and a partial run beside it.
SIGNOFF_JOBS_rsm_slice_eco = 8
SIGNOFF_JOBS_rsm_top_eco = 12
# The top's run needs more than 48 GB: it filled that much memory and had
# 3 GB in swap, most of it in sign-off's own process while LVS traces the
# top's metal (42.5 GB of it). Memory and swap
# together must reach SIGNOFF_TOP_MEMORY_GB, the peak with a margin, or
# make signoff stops before it starts rather than being killed by the
# kernel an hour into the top's run.
SIGNOFF_TOP_MEMORY_GB = 56
SIGNOFF_STEPS = views-slice eco-slice route-top gds-top views-top eco-top signoff-slice signoff-top \
  flat-timing clock-skew vt-share layout-slice layout-top scan-shift-slice scan-shift-top four-state ir-slice ir-top handoff

.PHONY: signoff signoff-summary

signoff: signoff-memory
	@rm -rf $(SIGNOFF_DIR) $(SIGNOFF_SUMMARY)
	@mkdir -p $(SIGNOFF_DIR)
	@$(MAKE) --no-print-directory signoff-slice-phase
	@$(MAKE) --no-print-directory signoff-top-phase

# The first phase ends with the slice signed off and the top's views built,
# the second runs the top's sign-off and every own check. Each can be run
# again alone, and the summary reads the verdicts of both.
.PHONY: signoff-slice-phase signoff-top-phase
signoff-slice-phase:
	$(call signoff_step,views-slice,$(MAKE) --no-print-directory views-slice)
	$(call signoff_step,eco-slice,$(MAKE) --no-print-directory eco-views-slice)
	@( $(call signoff_step_sh,signoff-slice,$(call signoff_run,rsm_slice_eco)) ) & \
	  ( $(call signoff_step_sh,route-top,$(MAKE) --no-print-directory route-top); \
	    $(call signoff_step_sh,gds-top,$(MAKE) --no-print-directory gds-top); \
	    $(call signoff_step_sh,views-top,$(MAKE) --no-print-directory views-top); \
	    $(call signoff_step_sh,eco-top,$(MAKE) --no-print-directory eco-views-top) ); \
	  wait

signoff-top-phase: signoff-memory
	$(call signoff_step,signoff-top,$(call signoff_run,rsm_top_eco))
	$(call signoff_step,flat-timing,$(MAKE) --no-print-directory flat-timing)
	$(call signoff_step,clock-skew,$(MAKE) --no-print-directory clock-skew)
	$(call signoff_step,vt-share,$(MAKE) --no-print-directory vt-share)
	$(call signoff_step,layout-slice,$(MAKE) --no-print-directory layout-slice)
	$(call signoff_step,layout-top,$(MAKE) --no-print-directory layout-top)
	$(call signoff_step,scan-shift-slice,$(MAKE) --no-print-directory scan-shift-slice)
	$(call signoff_step,scan-shift-top,$(MAKE) --no-print-directory scan-shift-top)
	$(call signoff_step,four-state,$(MAKE) --no-print-directory four-state)
	$(call signoff_step,ir-slice,$(MAKE) --no-print-directory ir-slice)
	$(call signoff_step,ir-top,$(MAKE) --no-print-directory ir-top)
	$(call signoff_step,handoff,$(MAKE) --no-print-directory handoff)
	@$(MAKE) --no-print-directory signoff-summary

# Fails when memory and swap together are below SIGNOFF_TOP_MEMORY_GB.
.PHONY: signoff-memory
signoff-memory:
	@kb=$$(awk '/^(MemTotal|SwapTotal):/ {s += $$2} END {print s + 0}' /proc/meminfo); \
	  gb=$$((kb / 1048576)); \
	  if [ "$$gb" -lt $(SIGNOFF_TOP_MEMORY_GB) ]; then \
	    echo "signoff-memory: $$gb GB of memory and swap, the top's run needs $(SIGNOFF_TOP_MEMORY_GB) GB: add swap"; exit 1; \
	  else echo "signoff-memory: $$gb GB of memory and swap"; fi

# A sign-off run passes only with SIGNOFF PASS, and its figures are added to
# runs/signoff.csv. SIGNOFF OPEN exits 0 but
# leaves the design open, so it is kept apart from a pass.
# Both whole runs apply the release bars, under which no item may stay open
# and an extra bench would not count.
SIGNOFF_RELEASE = --release
signoff_run = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS_$(1)) $(SIGNOFF_RELEASE) --out $(SIGNOFF_RUNS)/$(1)

# A release run compares its main figures with runs/signoff.csv and cannot
# write them. After a change that moves them, the checks that give them run
# with --record, and the file is committed before make signoff. The top's
# power adds each slice's power from the slice's whole run, so it can be
# recorded only after that run.
SIGNOFF_RECORD_CHECKS = bench,size,placement,routing,exceptions,power
.PHONY: signoff-record-slice signoff-record-top
signoff-record-slice signoff-record-top: signoff-record-%:
	signoff run signoff/rsm_$*_eco.toml --only $(SIGNOFF_RECORD_CHECKS) -j $(SIGNOFF_JOBS_rsm_slice_eco) --record \
	  --out $(SIGNOFF_RUNS)/rsm_$*_eco_record

# $(1) is the step's name, $(2) its command. The verdict is pass, fail or
# open, and the closing PASS, FAIL and SIGNOFF lines of its log go beside it.
signoff_step = @$(call signoff_step_sh,$(1),$(2))

define signoff_step_sh
	mkdir -p $(SIGNOFF_DIR); \
	  if $(2) > $(SIGNOFF_DIR)/$(1).log 2>&1; then verdict=pass; else verdict=fail; fi; \
	  last=$$(grep -o '^SIGNOFF [A-Z]*' $(SIGNOFF_DIR)/$(1).log | tail -n 1); \
	  if [ "$$verdict" = pass ] && [ -n "$$last" ] && [ "$$last" != "SIGNOFF PASS" ]; then verdict=open; fi; \
	  $(if $(filter signoff-%,$(1)),if [ -z "$$last" ]; then verdict=fail; fi;) \
	  echo $$verdict > $(SIGNOFF_DIR)/$(1).verdict; \
	  grep -E '^(SIGNOFF [A-Z]+|[A-Z][A-Z -]+ (PASS|FAIL)\b)' $(SIGNOFF_DIR)/$(1).log > $(SIGNOFF_DIR)/$(1).closing; \
	  echo "signoff: $(1) $$verdict $$(date +%H:%M)"; \
	  sed 's/^/  /' $(SIGNOFF_DIR)/$(1).closing; true
endef

signoff-summary:
	@{ passed=0; failed=0; \
	  for step in $(SIGNOFF_STEPS); do \
	    verdict=$$(cat $(SIGNOFF_DIR)/$$step.verdict 2>/dev/null || echo "not run"); \
	    printf '%-18s %s\n' $$step "$$verdict"; \
	    sed 's/^/    /' $(SIGNOFF_DIR)/$$step.closing 2>/dev/null; \
	    if [ "$$verdict" = pass ]; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	  done; \
	  echo "signoff: $$passed passed, $$failed failed, open or not run"; } > $(SIGNOFF_SUMMARY)
	@cat $(SIGNOFF_SUMMARY)
	@! grep -q '^signoff: .* [1-9][0-9]* failed' $(SIGNOFF_SUMMARY)

# FLAT TIMING AND CLOCK SKEW
# The final netlists of both levels are linked flat, with the top's SPEF and
# the slice's at each instance, and timed in one session for each mode and
# corner, as sign-off times a level. With several corners in one session the
# fast corner would take the slow clock latency. By default the netlists and
# SPEFs are those that the sign-off runs wrote from the final layouts.
FLAT_DIR = build/checks/flat
FLAT_MODES = func shift
FLAT_CORNERS = slow typical fast
FLAT_SKEW_LIMIT = 100
FLAT_SDC = constraints/rsm_top.sdc
FLAT_TOP_RUN = $(SIGNOFF_RUNS)/rsm_top_eco
FLAT_SLICE_RUN = $(SIGNOFF_RUNS)/rsm_slice_eco
FLAT_TOP_NETLIST = $(FLAT_TOP_RUN)/layout/final.v
FLAT_SLICE_NETLIST = $(FLAT_SLICE_RUN)/layout/final.v
FLAT_TOP_SPEF_slow = $(FLAT_TOP_RUN)/parasitics/SS.spef
FLAT_TOP_SPEF_typical = $(FLAT_TOP_RUN)/parasitics/TT.spef
FLAT_TOP_SPEF_fast = $(FLAT_TOP_RUN)/parasitics/FF.spef
FLAT_SLICE_SPEF_slow = $(FLAT_SLICE_RUN)/parasitics/SS.spef
FLAT_SLICE_SPEF_typical = $(FLAT_SLICE_RUN)/parasitics/TT.spef
FLAT_SLICE_SPEF_fast = $(FLAT_SLICE_RUN)/parasitics/FF.spef
FLAT_SLICE_INSTANCES := $(shell sed -n 's/^SLICE_INSTANCES *= *//p' flow/rsm_top/settings.mk)
flat_summary = python3 scripts/flat_summary.py --dir $(FLAT_DIR) --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" \
  --skew-limit $(FLAT_SKEW_LIMIT)

.PHONY: flat-timing clock-skew
flat-timing:
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	-@$(MAKE) --no-print-directory LEVEL=rsm_slice flat-sessions
	@$(flat_summary) --check timing

# Reads the sessions of the last flat-timing run.
clock-skew:
	@$(flat_summary) --check skew

# SLVT SHARE
VT_SLICE_NETLIST = build/rsm_slice/eco/final/final.v
VT_TOP_NETLIST = build/rsm_top/eco/final/final.v
VT_LIMIT = 28

.PHONY: vt-share
vt-share:
	@python3 scripts/vt_share.py --netlist $(VT_SLICE_NETLIST) --module rsm_slice --limit $(VT_LIMIT); slice=$$?; \
	  python3 scripts/vt_share.py --netlist $(VT_TOP_NETLIST) --module rsm_top --limit $(VT_LIMIT); top=$$?; \
	  test $$slice -eq 0 -a $$top -eq 0

# FINAL LAYOUTS
# The floorplan checks of both levels run again on the final layouts.
LAYOUT_SLICE_DEF = build/rsm_slice/eco/final/final.def
LAYOUT_TOP_DEF = build/rsm_top/eco/final/final.def
LAYOUT_TOP_SCRIPT = scripts/check_top_floorplan.tcl

.PHONY: layout-slice layout-top
layout-slice:
	@$(MAKE) --no-print-directory LEVEL=rsm_slice final-layout

layout-top:
	@$(MAKE) --no-print-directory TOP_FLOW=1 top-final-layout

# SCAN SHIFT ON THE FINAL NETLISTS
.PHONY: scan-shift-slice scan-shift-top
scan-shift-slice:
	@$(MAKE) --no-print-directory scan-shift SHIFT_LEVEL=rsm_slice SHIFT_CHAINS=4 SHIFT_NETLIST=build/rsm_slice/eco/final/final.v

scan-shift-top:
	@$(MAKE) --no-print-directory scan-shift SHIFT_LEVEL=rsm_top SHIFT_CHAINS=37 \
	  SHIFT_NETLIST="build/rsm_top/eco/final/final.v build/rsm_slice/eco/final/final.v"

# IR DROP PER RAIL
# Reads what the ir check of a sign-off run wrote, and holds each rail to
# the limit, to the ECO's goal and below its worst drop before the ECO, in
# mV. The drops before the ECO are from make ir-before-slice on S16 and
# make ir-before-top on T14. IR_SLICE_RUN and IR_TOP_RUN can name any run
# folder.
IR_SLICE_RUN = $(SIGNOFF_RUNS)/rsm_slice_eco
IR_TOP_RUN = $(SIGNOFF_RUNS)/rsm_top_eco
IR_SLICE_GOAL = 0.45
IR_TOP_GOAL = 0.9
IR_SLICE_BEFORE = VDD=4.417 VSS=4.169
IR_TOP_BEFORE = VDD=7.695 VSS=5.875

.PHONY: ir-slice ir-top
ir-slice:
	@python3 scripts/ir_rails.py --run $(IR_SLICE_RUN) --limits signoff/rsm_slice.limits.toml --goal $(IR_SLICE_GOAL) \
	  $(addprefix --before ,$(IR_SLICE_BEFORE))

ir-top:
	@python3 scripts/ir_rails.py --run $(IR_TOP_RUN) --limits signoff/rsm_top.limits.toml --goal $(IR_TOP_GOAL) \
	  $(addprefix --before ,$(IR_TOP_BEFORE))

# Drop of the slice before its ECO, from the power and ir checks alone of
# the frozen configuration. The folder is the one that the top's frozen
# configuration reads the slice's power from, which takes a whole run.
.PHONY: ir-before-slice
ir-before-slice:
	signoff run signoff/rsm_slice.toml --only power,ir -j 2 --out $(SIGNOFF_RUNS)/rsm_slice
	@python3 scripts/ir_rails.py --run $(SIGNOFF_RUNS)/rsm_slice --limits signoff/rsm_slice.limits.toml

# Drop of the top before its ECO. The top's power counts each slice at the
# power of the slice's own run only when that run is whole and passed, so
# the slice's frozen configuration runs whole first, beside nothing else.
.PHONY: ir-before-top
ir-before-top:
	signoff run signoff/rsm_slice.toml -j $(SIGNOFF_JOBS_rsm_slice_eco) --out $(SIGNOFF_RUNS)/rsm_slice
	signoff run signoff/rsm_top.toml --only power,ir -j 2 --out $(SIGNOFF_RUNS)/rsm_top
	@python3 scripts/ir_rails.py --run $(SIGNOFF_RUNS)/rsm_top --limits signoff/rsm_top.limits.toml

# DROP MAPS
# make ir-maps IR_MAP_LEVEL=rsm_top draws the top's run instead. The maps of
# other runs are drawn with IR_SLICE_RUN or IR_TOP_RUN naming the run and
# IR_MAP_NAME naming the level and layout (rsm_slice_s16, rsm_top_t14).
IR_MAP_LEVEL = rsm_slice
IR_MAP_RUN = $(if $(filter rsm_top,$(IR_MAP_LEVEL)),$(IR_TOP_RUN),$(IR_SLICE_RUN))
IR_MAP_NETS = VDD VSS
IR_MAP_NAME = $(IR_MAP_LEVEL)_eco

.PHONY: ir-maps
ir-maps:
	@for net in $(IR_MAP_NETS); do \
	  python3 scripts/ir_map.py --run $(IR_MAP_RUN) --net $$net --limits signoff/$(IR_MAP_LEVEL).limits.toml \
	    --out runs/pictures/ir_$(IR_MAP_NAME)_$$net.png || exit 1; \
	done

ifeq ($(LEVEL),rsm_slice)
flat_liberty_slow = $(LIB_FILES) $(MACRO_LIB_FILES)
flat_liberty_typical = $(TYPICAL_LIB_FILES) $(MACRO_LIB_FILES)
flat_liberty_fast = $(FAST_LIB_FILES) $(MACRO_LIB_FILES)

# $(1) is the mode, $(2) the corner.
define flat_session
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBERTY="$(flat_liberty_$(2))" FLAT_OUT=$(FLAT_DIR) \
	  FLAT_TOP=rsm_top FLAT_BLOCK=rsm_slice FLAT_BLOCK_INSTANCES="$(FLAT_SLICE_INSTANCES)" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BLOCK_NETLIST=$(FLAT_SLICE_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_BLOCK_SPEF=$(FLAT_SLICE_SPEF_$(2)) FLAT_SDC=$(FLAT_SDC) \
	  FLAT_SKEW_MODE=func FLAT_SKEW_CLOCK=clk FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) \
	  /usr/bin/time -f '%e s %M kB' -o $(FLAT_DIR)/$(1)_$(2).time \
	  $(call run_layout,scripts/flat_timing.tcl,$(FLAT_DIR)/$(1)_$(2).log) > $(FLAT_DIR)/$(1)_$(2).out 2>&1; \
	  grep -E '^(pass|FAIL|FLAT SESSION)' $(FLAT_DIR)/$(1)_$(2).out; echo "  $$(tail -n 1 $(FLAT_DIR)/$(1)_$(2).time)"

endef

.PHONY: flat-sessions final-layout
flat-sessions:
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_session,$(mode),$(corner))))

final-layout:
	@CHECK_DEF=$(LAYOUT_SLICE_DEF) openroad -exit -no_splash scripts/check_floorplan.tcl; \
	  status=$$?; echo "LAYOUT $$([ $$status -eq 0 ] && echo PASS || echo FAIL) rsm_slice: $(LAYOUT_SLICE_DEF)"; exit $$status
endif

ifdef TOP_FLOW
TOP_FINAL_CHECK_DIR = build/checks/layout_top

.PHONY: top-final-layout
top-final-layout:
	@rm -rf $(TOP_FINAL_CHECK_DIR) && mkdir -p $(TOP_FINAL_CHECK_DIR)
	@CHECK_DEF=$(LAYOUT_TOP_DEF) openroad -exit -no_splash -threads $(THREADS) $(LAYOUT_TOP_SCRIPT) \
	  > $(TOP_FINAL_CHECK_DIR)/check.log 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(TOP_FINAL_CHECK_DIR)/check.log; \
	  echo "LAYOUT $$([ $$status -eq 0 ] && echo PASS || echo FAIL) rsm_top: $(LAYOUT_TOP_DEF)"; exit $$status
endif

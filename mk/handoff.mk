# HAND-OFF
# Collects the views of the final, post-ECO design of both levels with the
# power-virus activity and the IR results of their sign-off runs. Every
# file must be there, or the target fails.
HANDOFF_DIR = build/handoff
HANDOFF_VIEWS_rsm_slice = build/rsm_slice/eco/views
HANDOFF_VIEWS_rsm_top = build/rsm_top/eco/views
HANDOFF_RUN_rsm_slice = $(SIGNOFF_RUNS)/rsm_slice_eco
HANDOFF_RUN_rsm_top = $(SIGNOFF_RUNS)/rsm_top_eco
HANDOFF_VIEW_FILES = .gds .lef _ss.lib _tt.lib _ff.lib .v _ss.spef _tt.spef _ff.spef _func.sdc _shift.sdc

.PHONY: handoff handoff-rsm_slice handoff-rsm_top
handoff: handoff-rsm_slice handoff-rsm_top
	@echo "HANDOFF PASS: $(HANDOFF_DIR)"

handoff-rsm_slice handoff-rsm_top: handoff-%:
	@rm -rf $(HANDOFF_DIR)/$* && mkdir -p $(HANDOFF_DIR)/$*/ir
	@for suffix in $(HANDOFF_VIEW_FILES); do \
	  cp $(HANDOFF_VIEWS_$*)/$*$$suffix $(HANDOFF_DIR)/$*/ || { echo "HANDOFF FAIL: no $*$$suffix"; exit 1; }; \
	done
	@cp $(HANDOFF_RUN_$*)/activity/activity.tcl $(HANDOFF_DIR)/$*/$*_virus_activity.tcl \
	  || { echo "HANDOFF FAIL: no power-virus activity in $(HANDOFF_RUN_$*)"; exit 1; }
	@for net in VDD VSS; do \
	  cp $(HANDOFF_RUN_$*)/ir/$$net.voltage.csv $(HANDOFF_RUN_$*)/ir/$$net.current.csv $(HANDOFF_DIR)/$*/ir/ \
	    || { echo "HANDOFF FAIL: no IR results of $$net in $(HANDOFF_RUN_$*)"; exit 1; }; \
	done
	@python3 scripts/ir_rails.py --run $(HANDOFF_RUN_$*) --limits signoff/$*.limits.toml > $(HANDOFF_DIR)/$*/ir/summary.txt \
	  || { cat $(HANDOFF_DIR)/$*/ir/summary.txt; echo "HANDOFF FAIL: IR of $*"; exit 1; }
	@python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); print(r["verdict"], "release" if r["release"] else "")' \
	  $(HANDOFF_RUN_$*)/report.json > $(HANDOFF_DIR)/$*/signoff_verdict.txt \
	  || { echo "HANDOFF FAIL: no sign-off report in $(HANDOFF_RUN_$*)"; exit 1; }
	@echo "handoff: $* in $(HANDOFF_DIR)/$*"

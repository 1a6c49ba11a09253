# CONTINUOUS INTEGRATION
# Three lanes run side by side: the bank controller's unit bench with its
# mutant run, the proofs of two slice mutants and the slice's sign-off
# benches and mutants; the top's, with the bank schedule watch; and the
# slice's flow through placement with its checks. Each step writes its
# verdict to build/ci/, and the summary fails if any step failed or did not
# run.

CI_DIR := build/ci
CI_LANES := ci-lane-slice ci-lane-top ci-lane-flow
CI_STEPS := bank-ctrl bank-ctrl-mutant slice25-proof slice105-proof bench-slice bench-top top-bank-watch top-bank-watch-mutant17 \
  place-slice check-floorplan equiv-slice early-slice synth-top early-top eco-configs

.PHONY: ci ci-summary $(CI_LANES)

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	-@$(MAKE) --no-print-directory -j 3 -k $(CI_LANES)
	@$(MAKE) --no-print-directory ci-summary

# $(1) is the step's name, $(2) its command.
define ci_step
	@echo "ci: $(1) started"
	@if $(2) >$(CI_DIR)/$(1).log 2>&1; then echo pass >$(CI_DIR)/$(1).verdict; else echo fail >$(CI_DIR)/$(1).verdict; fi
	@echo "ci: $(1) $$(cat $(CI_DIR)/$(1).verdict)"
	@tail -n 4 $(CI_DIR)/$(1).log
endef

# The check lists hold commas, which a call would split, so they are kept in
# variables.
CI_BENCH_CHECKS := lock,design,bench,coverage,mutants
CI_BENCH_SLICE = signoff run signoff/rsm_slice.toml --only $(CI_BENCH_CHECKS) -j 4 --out $(CI_DIR)/signoff_slice_bench
CI_BENCH_TOP = signoff run signoff/rsm_top.toml --only $(CI_BENCH_CHECKS) -j 4 --out $(CI_DIR)/signoff_top_bench

ci-lane-slice:
	$(call ci_step,bank-ctrl,$(MAKE) --no-print-directory bank-ctrl-unit)
	$(call ci_step,bank-ctrl-mutant,$(MAKE) --no-print-directory bank-ctrl-mutant)
	$(call ci_step,slice25-proof,$(MAKE) --no-print-directory mutant-proof-slice25)
	$(call ci_step,slice105-proof,$(MAKE) --no-print-directory mutant-proof-slice105)
	$(call ci_step,bench-slice,$(CI_BENCH_SLICE))

ci-lane-top:
	$(call ci_step,bench-top,$(CI_BENCH_TOP))
	$(call ci_step,top-bank-watch,$(MAKE) --no-print-directory top-bank-watch)
	$(call ci_step,top-bank-watch-mutant17,$(MAKE) --no-print-directory top-bank-watch-mutant17)

ci-lane-flow:
	$(call ci_step,place-slice,$(MAKE) --no-print-directory place-slice)
	$(call ci_step,check-floorplan,$(MAKE) --no-print-directory check-floorplan)
	$(call ci_step,equiv-slice,$(MAKE) --no-print-directory equiv-slice)
	$(call ci_step,early-slice,signoff run signoff/rsm_slice.toml --early build/rsm_slice/place/place.def -j 4 --out $(CI_DIR)/signoff_slice_early)
	$(call ci_step,synth-top,$(MAKE) --no-print-directory synth-top)
	$(call ci_step,early-top,signoff run signoff/rsm_top.toml --early build/rsm_top/synth/synth.v -j 4 --out $(CI_DIR)/signoff_top_early)
	$(call ci_step,eco-configs,signoff validate signoff/rsm_slice_eco.toml && signoff validate signoff/rsm_top_eco.toml)

ci-summary:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_DIR)/$$step.verdict 2>/dev/null)" = pass ]; then passed=$$((passed+1)); \
	  else failed=$$((failed+1)); echo "failed or not run: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# MURPHI MODELS

MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODELS := rsm_message rsm_pipeline
MODEL_VERIFIERS := $(MODELS:%=$(MODEL_DIR)/%)

RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off --scalarset-schedules off
# The liveness property covers deadlock here, and a finished run has no move left.
RUMUR_FLAGS_rsm_message := --deadlock-detection off
RUMUR_FLAGS_rsm_pipeline :=

$(MODEL_VERIFIERS): $(MODEL_DIR)/%: model/murphi/%.m
	mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) $(RUMUR_FLAGS_$*) --output $@.c $<
	gcc -O2 -mcx16 -o $@ $@.c -lpthread

# A verifier exits non-zero on an error or an unreached cover, and the time
# limit catches a model that has grown past its budget.
.PHONY: model
model: $(MODEL_VERIFIERS)
	for name in $(MODELS); do \
	  echo "model $$name"; \
	  if ! timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; then \
	    tail -n 60 $(MODEL_DIR)/$$name.log; \
	    echo "model $$name FAILED (error, unreached cover or over $(MODEL_TIME_LIMIT) s)"; \
	    exit 1; \
	  fi; \
	  grep -A 2 "State Space Explored" $(MODEL_DIR)/$$name.log | tail -n 1; \
	done

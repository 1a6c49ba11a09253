# MURPHI MODELS

MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 600
MODEL_SOURCES := rsm_message rsm_pipeline
MODELS := rsm_message rsm_message_full rsm_message_case1 rsm_message_case2 rsm_pipeline
MODELS_BEFORE_R14 := rsm_message_case1_old rsm_message_case2_old

# Variants of the message model, by the constants they change.
MODEL_SET_rsm_message_full := FULL_POOL=true RESEND_WHOLE=true
MODEL_SET_rsm_message_case1 := $(MODEL_SET_rsm_message_full) CONN_COUNT=2
MODEL_SET_rsm_message_case2 := $(MODEL_SET_rsm_message_full) SEGMENT_MAX=4
MODEL_SET_rsm_message_case1_old := $(MODEL_SET_rsm_message_case1) TRIM_UNDER_GRANT=false FREE_LAST_CELL=false
MODEL_SET_rsm_message_case2_old := $(MODEL_SET_rsm_message_case2) TRIM_UNDER_GRANT=false FREE_LAST_CELL=false
MODEL_VARIANTS := rsm_message_full rsm_message_case1 rsm_message_case2 $(MODELS_BEFORE_R14)

# A verifier checks liveness only once every cover is hit. The single-case
# runs reach few of the covers, so they leave them out.
MODEL_NO_COVERS := rsm_message_case1 rsm_message_case2 $(MODELS_BEFORE_R14)

RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off --scalarset-schedules off
# The liveness property covers deadlock here, and a finished run has no move left.
RUMUR_FLAGS_rsm_message := --deadlock-detection off
RUMUR_FLAGS_rsm_pipeline :=

$(MODEL_SOURCES:%=$(MODEL_DIR)/%): $(MODEL_DIR)/%: model/murphi/%.m
	mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) $(RUMUR_FLAGS_$*) --output $@.c $<
	gcc -O2 -mcx16 -o $@ $@.c -lpthread

$(MODEL_VARIANTS:%=$(MODEL_DIR)/%.m): $(MODEL_DIR)/%.m: model/murphi/rsm_message.m mk/model.mk
	mkdir -p $(MODEL_DIR)
	cp $< $@.tmp
	for setting in $(MODEL_SET_$*); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name: [^;]*;/  $$name: $$value;/" $@.tmp; \
	  grep -q "^  $$name: $$value;" $@.tmp || { echo "constant $$name not set in $@"; exit 1; }; \
	done
	$(if $(filter $*,$(MODEL_NO_COVERS)),awk '/^ *cover "/ { skip = 1 } skip { if (/;[[:space:]]*$$/) skip = 0; next } { print }' $@.tmp > $@.strip && mv $@.strip $@.tmp)
	mv $@.tmp $@

$(MODEL_VARIANTS:%=$(MODEL_DIR)/%): $(MODEL_DIR)/%: $(MODEL_DIR)/%.m
	rumur $(RUMUR_FLAGS) $(RUMUR_FLAGS_rsm_message) --output $@.c $<
	gcc -O2 -mcx16 -o $@ $@.c -lpthread

# A verifier exits non-zero on an error or an unreached cover, and the time
# limit catches a model that has grown past its budget.
.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%)
	for name in $(MODELS); do \
	  echo "model $$name"; \
	  if ! timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; then \
	    tail -n 60 $(MODEL_DIR)/$$name.log; \
	    echo "model $$name FAILED (error, unreached cover or over $(MODEL_TIME_LIMIT) s)"; \
	    exit 1; \
	  fi; \
	  grep -A 2 "State Space Explored" $(MODEL_DIR)/$$name.log | tail -n 1; \
	done

# With the reserve rules from before the fix of R14 each run must end on the
# liveness property and on nothing else.
.PHONY: model-before-r14
model-before-r14: $(MODELS_BEFORE_R14:%=$(MODEL_DIR)/%)
	for name in $(MODELS_BEFORE_R14); do \
	  echo "model $$name"; \
	  status=0; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] \
	     || ! grep -q 'liveness property "traffic finishes" violated' $(MODEL_DIR)/$$name.log \
	     || ! grep -q '^[[:space:]]*1 error(s) found' $(MODEL_DIR)/$$name.log; then \
	    tail -n 30 $(MODEL_DIR)/$$name.log; \
	    echo "model $$name FAILED (exit $$status, expected only the liveness failure)"; \
	    exit 1; \
	  fi; \
	  echo "liveness property violated as expected"; \
	  grep -A 2 "State Space Explored" $(MODEL_DIR)/$$name.log | tail -n 1; \
	done

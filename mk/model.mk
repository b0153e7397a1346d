MODEL_SOURCE_DIR ?= model
MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODELS := srr_messages srr_pipeline
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuttering --counterexample-trace diff

.PHONY: model model-counterexamples
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier

model: $(MODELS:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.c: $(MODEL_SOURCE_DIR)/%.m
	mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# the verifier exits non-zero on any error, and timeout gives 124 on overrun
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	timeout $(MODEL_TIMEOUT) $< > $@.part || { tail -n 40 $@.part; exit 1; }
	grep -q 'No error found' $@.part
	grep 'states,' $@.part
	mv $@.part $@

# each entry sets its switches false in a copy, and the counterexample must still appear
COUNTEREXAMPLES := \
  srr_messages:PUNTS_TAKEN_FREELY:deadlock \
  srr_messages:PUNTS_TAKEN_FREELY+BIST_STARTS:deadlock \
  srr_messages:BIST_WAITS_FOR_FILL:a-valid-window-entry-is-one-fill \
  srr_pipeline:REPLAY_AFTER_WRITE:cycle-2-captures-unknown-read-data \
  srr_pipeline:STEERING_CHECKED:cycle-2-captures-data-read-for-another-command

model-counterexamples:
	mkdir -p $(MODEL_DIR)/counterexamples
	set -e; for item in $(COUNTEREXAMPLES); do \
	  model=$${item%%:*}; rest=$${item#*:}; switch=$${rest%%:*}; expected=$$(echo $${rest#*:} | tr - ' '); \
	  base=$(MODEL_DIR)/counterexamples/$$model.$$switch; \
	  cp $(MODEL_SOURCE_DIR)/$$model.m $$base.m; \
	  for name in $$(echo $$switch | tr + ' '); do \
	    sed -i "s/$$name: true/$$name: false/" $$base.m; \
	    grep -q "$$name: false" $$base.m; \
	  done; \
	  rumur $(RUMUR_FLAGS) --output $$base.c $$base.m; \
	  cc -O2 -mcx16 -o $$base.verifier $$base.c -lpthread; \
	  if timeout $(MODEL_TIMEOUT) $$base.verifier > $$base.log; then echo "$$base: no counterexample"; exit 1; fi; \
	  grep -q "$$expected" $$base.log || { echo "$$base: expected $$expected"; exit 1; }; \
	  echo "$$base: $$expected"; \
	done

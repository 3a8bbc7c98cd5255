# PROTOCOL MODELS
# make model checks both models with the rules of model/README.rst.  make model-rules
# switches each rule back to the text of the specification and needs every such run
# to fail with its counterexample.

MODEL_BUILD := $(BUILD)/model
MODELS := link rx_pipeline
MODEL_LIMIT := 300
RUMUR ?= rumur
MODEL_CC ?= cc
RUMUR_FLAGS = --threads $(THREADS) --pack-state off --deadlock-detection stuck

LINK_RULES := WAIT_PRBS HIST_ALWAYS ZERO_RUN TRAIN_CLEARS STOP_TWICE JUMP_REPEAT JUMP_BY_LC \
              TRAIN_FORMS LISTS_KEPT RETRAIN RESTORE_LATCH
RX_RULES := KILL_ONCE NAK_WHEN_LAGGED LAG_FLAG

.PHONY: model model-rules
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

model: $(MODELS:%=$(MODEL_BUILD)/%.log)
	@grep -H "states," $^

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(@D)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A time-out, a crash or any error trace fails the run.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_LIMIT) $< > $@.run 2>&1 || { tail -n 60 $@.run; exit 1; }
	grep -q "No error found" $@.run
	mv $@.run $@

model-rules: model/link.m model/rx_pipeline.m
	mkdir -p $(MODEL_BUILD)/rules
	set -e; \
	for spec in $(LINK_RULES:%=link:%) $(RX_RULES:%=rx_pipeline:%); do \
	  name=$${spec%%:*}; rule=$${spec##*:}; \
	  base=$(MODEL_BUILD)/rules/$$name-$$rule; \
	  sed "s/^  $$rule : true;/  $$rule : false;/" model/$$name.m > $$base.m; \
	  grep -q "^  $$rule : false;" $$base.m; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$base.c $$base.m; \
	  $(MODEL_CC) -std=c11 -O2 -mcx16 -o $$base.bin $$base.c -lpthread; \
	  if timeout $(MODEL_LIMIT) $$base.bin > $$base.log 2>&1; then \
	    echo "$$name $$rule: no counterexample"; exit 1; \
	  fi; \
	  grep -q "error trace\|violated" $$base.log || { tail -n 20 $$base.log; exit 1; }; \
	  echo "$$name $$rule: $$({ grep -m1 violated $$base.log || sed -n '/error trace for the error:/{n;n;p;q}' $$base.log; } | sed 's/^[[:space:]]*//')"; \
	done

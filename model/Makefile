# Murphi protocol models, checked with rumur.
# Build products go to build/model of the work tree.

MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD     := $(abspath $(MODEL_DIR)/../build/model)
RUMUR     ?= rumur
CC        ?= cc
THREADS   ?= 4

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off
CFLAGS_MODEL := -O2 -mcx16 -pthread

MODELS := messages pipeline pipeline_prefetch

# Each mutant is MODEL:RULE, built with that rule set to false.
MUTANTS := \
  messages:RULE_PIN_TRACKER \
  messages:RULE_HOLD_CHECK \
  messages:RULE_VICTIM_HOLD \
  messages:RULE_COMPARE_FULL \
  messages:RULE_COMPARE_READS \
  messages:RULE_JOIN_CLOSE \
  messages:RULE_READ_ID_ORDER \
  messages:RULE_TRACKER_OLDEST \
  pipeline:RULE_PIN_TRACKER \
  pipeline:RULE_WRITE_AT_GRANT \
  pipeline:RULE_VICTIM_HOLD \
  pipeline:RULE_COMPARE_FULL \
  pipeline:RULE_JOIN_CLOSE \
  pipeline:RULE_TRACKER_OLDEST \
  pipeline:RULE_CONTEXT_RESERVE \
  pipeline_prefetch:RULE_VICTIM_HOLD

.PHONY: all check mutants clean $(MODELS)

all: check

check: $(MODELS)

$(MODELS): %: $(BUILD)/%.verifier
	@echo "== $@"
	@cd $(BUILD) && /usr/bin/time -f "time %e s" timeout 300 ./$*.verifier > $*.log 2>&1; \
	  status=$$?; grep -E "states|rules fired|time|error|failed" $*.log | tail -8; \
	  exit $$status

$(BUILD)/%.verifier: $(MODEL_DIR)/%.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS_MODEL) -o $@ $(BUILD)/$*.c

# The pipeline model with the cache's prefetch, run with two AXI requests.
$(BUILD)/pipeline_prefetch.m: $(MODEL_DIR)/pipeline.m | $(BUILD)
	sed -e 's/^\( *PREFETCH *: *\)false;/\1true;/' -e 's/^\( *BUDGET *: *\)3;/\12;/' $< > $@

$(BUILD)/pipeline_prefetch.verifier: $(BUILD)/pipeline_prefetch.m
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/pipeline_prefetch.c $<
	$(CC) $(CFLAGS_MODEL) -o $@ $(BUILD)/pipeline_prefetch.c

# A mutant passes when its verifier reports the error that the rule prevents.
mutants: $(BUILD)/pipeline_prefetch.m | $(BUILD)
	@fail=0; \
	for m in $(MUTANTS); do \
	  model=$${m%%:*}; rule=$${m##*:}; name=$$model.no_$$rule; \
	  source=$(MODEL_DIR)/$$model.m; [ -f $$source ] || source=$(BUILD)/$$model.m; \
	  sed "s/^\( *$$rule *: *\)true;/\1false;/" $$source > $(BUILD)/$$name.m; \
	  if cmp -s $$source $(BUILD)/$$name.m; then \
	    echo "$$name: rule not found"; fail=1; continue; fi; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$$name.c $(BUILD)/$$name.m || { fail=1; continue; }; \
	  $(CC) $(CFLAGS_MODEL) -o $(BUILD)/$$name.verifier $(BUILD)/$$name.c || { fail=1; continue; }; \
	  if (cd $(BUILD) && timeout 300 ./$$name.verifier > $$name.log 2>&1); then \
	    echo "$$name: no counterexample"; fail=1; \
	  else \
	    echo "$$name: $$(grep -m1 -E '\.m:[0-9]|violated|invariant' $(BUILD)/$$name.log)"; \
	  fi; \
	done; \
	echo "counterexamples in $(BUILD)/*.no_*.log"; \
	exit $$fail

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)

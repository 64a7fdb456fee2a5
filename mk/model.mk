# ==========================================================================
# model.mk: Murphi protocol models and their bad cases
# ==========================================================================
#
# make model, from the repository root, alone or through the top Makefile.

MODEL_GOAL    := $(.DEFAULT_GOAL)

MODEL_DIR     := build/model
MODEL_THREADS := 4
MODEL_LIMIT   := 300
MODEL_NAMES   := sf_messages sf_pipeline
MODEL_CASES   := $(basename $(notdir $(wildcard tests/cases/model_*.sed)))
RUMUR         ?= rumur
MODEL_CC      ?= cc
RUMUR_FLAGS   := --deadlock-detection stuck --threads $(MODEL_THREADS)
MODEL_CFLAGS  := -O2 -mcx16 -pthread

.PHONY: model model-checks model-cases
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/cases/%.c

model: model-checks model-cases

# --------------------------------------------------------------------------
# Checkers
# --------------------------------------------------------------------------

$(MODEL_DIR)/%.c: models/%.m
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# A case is its model with one rule changed and the covers removed, since a
# cover that is not hit would end the run before the check it aims at.
$(MODEL_DIR)/cases/%.c: tests/cases/%.sed $(wildcard models/*.m)
	@mkdir -p $(MODEL_DIR)/cases
	sed -f $< models/sf_$(word 2,$(subst _, ,$*)).m > $(MODEL_DIR)/cases/$*.sed.m
	! cmp -s $(MODEL_DIR)/cases/$*.sed.m models/sf_$(word 2,$(subst _, ,$*)).m
	awk '/^[ \t]*cover "/ { skip = 1 } !skip { print } skip && /;[ \t]*$$/ { skip = 0 }' \
	  $(MODEL_DIR)/cases/$*.sed.m > $(MODEL_DIR)/cases/$*.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $(MODEL_DIR)/cases/$*.m

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

# A run that is cut off by the limit counts as a failure.
model-checks: $(MODEL_NAMES:%=$(MODEL_DIR)/%.bin)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  echo "model $$name"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) $(MODEL_DIR)/$$name.bin > $$log 2>&1; rc=$$?; \
	  end=$$(date +%s); \
	  grep -E 'error|violated|not hit|states, ' $$log | grep -v 'states explored'; \
	  echo "  $$((end - start)) s, exit $$rc"; \
	  if [ $$rc -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "  FAIL $$name (log $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# Every bad case must stop within the limit with the error that its file
# names on its expect line.
model-cases: $(MODEL_CASES:%=$(MODEL_DIR)/cases/%.bin)
	@status=0; \
	for name in $(MODEL_CASES); do \
	  log=$(MODEL_DIR)/cases/$$name.log; \
	  expect=$$(sed -n 's/^# expect: //p' tests/cases/$$name.sed); \
	  start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) $(MODEL_DIR)/cases/$$name.bin > $$log 2>&1; rc=$$?; \
	  end=$$(date +%s); \
	  reason=$$(awk '/error trace for the error/ { getline; while ($$0 ~ /^[ \t]*$$/) getline; print; exit } \
	    /violated/ { print; exit }' $$log | sed 's/^[[:space:]]*//'); \
	  if [ $$rc -ne 0 ] && [ $$rc -ne 124 ] && [ -n "$$expect" ] && \
	     grep -q 'error(s) found' $$log && grep -Eq "$$expect" $$log; then \
	    echo "case $$name fails as expected in $$((end - start)) s: $$reason"; \
	  else \
	    echo "case $$name FAIL: expected '$$expect' (exit $$rc, log $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status

.DEFAULT_GOAL := $(MODEL_GOAL)

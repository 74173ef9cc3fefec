# ---------------------------------------------------------------------------
# model.mk
# Model checking of the link and pipeline models
# ---------------------------------------------------------------------------

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= build/h_murphi
MODELS        := link pipeline registers arbiter

RUMUR         ?= rumur
RUMUR_FLAGS   := --threads 2 --deadlock-detection stuck --colour off
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16
MODEL_LIMIT   := 300

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.log)

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.checker

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# The register-access and arbiter scripts run in copies of the pipeline
# model, since all scripts in one run exceed the time limit. A copy differs
# only in its script range, and it fails if that range is not found.
define script_range
	sed -e 's/^  FIRST_SCRIPT    : 0;$$/  FIRST_SCRIPT    : $1;/' \
	    -e 's/^  LAST_SCRIPT     : 155;$$/  LAST_SCRIPT     : $2;/' $< > $@.next
	grep -q '^  FIRST_SCRIPT    : $1;$$' $@.next
	grep -q '^  LAST_SCRIPT     : $2;$$' $@.next
	mv $@.next $@
endef

$(MODEL_BUILD)/registers.m: $(MODEL_DIR)/pipeline.m | $(MODEL_BUILD)
	$(call script_range,156,215)

$(MODEL_BUILD)/arbiter.m: $(MODEL_DIR)/pipeline.m | $(MODEL_BUILD)
	$(call script_range,216,219)

$(MODEL_BUILD)/registers.c $(MODEL_BUILD)/arbiter.c: %.c: %.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The log is kept only for a clean run, so a failed or timed-out model is
# checked again on the next call. Exit status 124 is the time limit.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.checker
	@echo "model $*"
	@timeout $(MODEL_LIMIT) $< > $@.run 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  tail -n 60 $@.run; \
	  echo "model $*: failed with exit status $$status"; \
	  exit 1; \
	fi
	@mv $@.run $@
	@grep -h "states, .* rules fired" $@

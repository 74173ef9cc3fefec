# ----------------------------------------------------------------------------
# eco.mk
# Patched copies of the checkout and their function checks
# ----------------------------------------------------------------------------

include tools/eco.mk

PYTHON ?= python3

ECO_DIR     := build/eco
ECO_SOURCE  := $(ECO_DIR)/source
ECO_ON_BASE := $(ECO_DIR)/tests_on_base
ECO_DESIGN  := $(ECO_DIR)/design.json
ECO_LOGS    := $(abspath $(ECO_DIR))/logs
ECO_COPIED  := rtl tb model doc tests design.json signoff constraints

# A change of function brings its RTL patch, its test patch and the runs
# that the test patch adds to the bench, each of which must fail on the
# base RTL. The spare-mix trial keeps the function and has none of them.
ECO_TESTS     ?=
ECO_RTL       ?=
ECO_NEW_TESTS ?=

.PHONY: eco-source eco-source-fault eco-tests-on-base eco-tests-on-base-fault \
        eco-bench eco-bench-fault

# ============================================================================
# Patched copies
# ============================================================================

# $(call eco_copy,DIR): the checkout's tracked files
define eco_copy
@test -n "$(strip $(ECO_TESTS) $(ECO_RTL))" \
    || { echo "eco: the change has no RTL or test patch (ECO_RTL, ECO_TESTS)" >&2; exit 1; }
rm -rf $(1) $(ECO_LOGS)/$(notdir $(1))
mkdir -p $(1) $(ECO_LOGS)/$(notdir $(1))
git ls-files -z $(ECO_COPIED) | xargs -0 cp --parents -t $(1)
endef

# $(call eco_patch,DIR,PATCHES): each patch in turn. A hunk that lands at an
# offset is refused like one that fails, so that no patch is applied to lines
# that it was not written for.
define eco_patch
for patch in $(2); do \
    patch -d $(1) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch \
        < $$patch > $(ECO_LOGS)/$(notdir $(1))/$$(basename $$patch).log 2>&1 \
        && ! grep -q offset $(ECO_LOGS)/$(notdir $(1))/$$(basename $$patch).log \
    || { cat $(ECO_LOGS)/$(notdir $(1))/$$(basename $$patch).log; \
         echo "$$patch does not apply exactly"; exit 1; }; \
done
endef

# $(call design_field,EXPRESSION): a field of the design description in the
# current folder, as Python reads it
design_field = $(PYTHON) -c 'import json; design = json.load(open("design.json")); print($(1))'

ECO_FILES  = tb/cells/*.sv $$($(call design_field,\
                 " ".join(design["files"] + design["bench"]["files"])))
ECO_PERIOD = +period_ns=$$($(call design_field,design["clocks"][0]["period_ns"]))

# The copy that the function checks and the ECO's sign-off read
eco-source:
	$(call eco_copy,$(ECO_SOURCE))
	$(call eco_patch,$(ECO_SOURCE),$(ECO_TESTS) $(ECO_RTL))
	$(PYTHON) eco/design_paths.py $(ECO_SOURCE) $(ECO_DESIGN)

# A deliberate fault, which this target must fail on: a line added at the top
# of the bench moves every hunk of the test patch there
eco-source-fault:
	$(call eco_copy,$(ECO_DIR)/source_fault)
	sed -i 1i// $(ECO_DIR)/source_fault/tb/banff_tb.sv
	$(call eco_patch,$(ECO_DIR)/source_fault,$(ECO_TESTS))

# ============================================================================
# Fault check of the new runs
# ============================================================================

# $(call eco_new_runs_fail,DIR,PATCHES): each new run on a copy with the given
# patches must run to its end and fail. One that passes, or that stops early,
# fails the target.
define eco_new_runs_fail
$(call eco_copy,$(1))
$(call eco_patch,$(1),$(2))
cd $(1) && rc=0 && \
for test in $(ECO_NEW_TESTS); do \
    log=$(ECO_LOGS)/$(notdir $(1))/$$test.log; \
    $(call eco_simulate,$$log,$(ECO_FILES),+test=$$test $(ECO_PERIOD)); status=$$?; \
    last=$$(tail -n 1 $$log); \
    if [ $$status -eq 0 ] && [ "$$last" = "BENCH FAIL" ] \
        && grep -q "^banff_tb: $$test finished" $$log; then \
        echo "$$test fails with $$(grep -c '^ERROR' $$log) errors, the first:"; \
        grep -m 1 '^ERROR' $$log; \
    elif [ "$$last" = "BENCH PASS" ]; then \
        echo "$$test passes"; rc=1; \
    else \
        echo "$$test did not run to its end (exit status $$status)"; tail -n 5 $$log; rc=1; \
    fi; \
done; \
exit $$rc
endef

# Only the test patch is applied, so every new run meets the base RTL
eco-tests-on-base:
	@test -n "$(ECO_NEW_TESTS)" || { echo "eco: the change adds no bench run (ECO_NEW_TESTS)" >&2; exit 1; }
	$(call eco_new_runs_fail,$(ECO_ON_BASE),$(ECO_TESTS))

# A deliberate fault, which this target must fail on: the RTL patch is
# applied as well, so the new runs pass
eco-tests-on-base-fault:
	$(call eco_new_runs_fail,$(ECO_DIR)/tests_on_patched,$(ECO_TESTS) $(ECO_RTL))

# ============================================================================
# Model and bench of the patched copy
# ============================================================================

# $(call eco_runs_pass,DIR): every run of the copy's design description, in
# the copy's folder
define eco_runs_pass
mkdir -p $(ECO_LOGS)/$(notdir $(1))
cd $(1) && $(call design_field,"\n".join(design["bench"]["plusargs"])) \
    > $(ECO_LOGS)/$(notdir $(1))/runs.txt
cd $(1) && rc=0 && \
while read -r run; do \
    log=$(ECO_LOGS)/$(notdir $(1))/$$(echo "$$run" | tr -d + | tr ' ' ,).log; \
    $(call eco_simulate,$$log,$(ECO_FILES),$$run $(ECO_PERIOD)); status=$$?; \
    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] \
        && ! grep -q "BENCH FAIL" $$log; then \
        echo "$$run: pass"; \
    else \
        echo "$$run: FAIL (exit status $$status)"; grep -m 5 '^ERROR' $$log; tail -n 2 $$log; rc=1; \
    fi; \
done < $(ECO_LOGS)/$(notdir $(1))/runs.txt; \
exit $$rc
endef

eco-bench: eco-source
	cd $(ECO_SOURCE)/model && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider
	$(call eco_runs_pass,$(ECO_SOURCE))

# A deliberate fault, which this target must fail on: the bench's runs on the
# base RTL, where the new run fails
eco-bench-fault:
	$(call eco_copy,$(ECO_DIR)/bench_fault)
	$(call eco_patch,$(ECO_DIR)/bench_fault,$(ECO_TESTS))
	$(call eco_runs_pass,$(ECO_DIR)/bench_fault)

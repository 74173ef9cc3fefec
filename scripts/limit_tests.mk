# ----------------------------------------------------------------------------
# limit_tests.mk
# Credit-limit runs against release 1.2's RTL
# ----------------------------------------------------------------------------

include tools/eco.mk

PYTHON    ?= python3
BUILD_DIR ?= $(abspath build)

LIMIT_TESTS_DIR    := $(BUILD_DIR)/limit_tests
LIMIT_TESTS_LOGS   := $(LIMIT_TESTS_DIR)/logs
LIMIT_TESTS_COPIED := tb model doc tests design.json
LIMIT_TESTS        := limit_reset limit_refused limit_drain limit_local limit_remap

# Release 1.2
LIMIT_TESTS_BASE := f66b0c49844092898ada0ea62bf4fac974f9ff6b

.PHONY: limit-tests-on-1.2 limit-tests-on-1.2-fault

# ============================================================================
# Copies
# ============================================================================

# $(call limit_tests_copy,DIR): the checkout's tracked files outside rtl/
define limit_tests_copy
rm -rf $(1) $(LIMIT_TESTS_LOGS)/$(notdir $(1))
mkdir -p $(1) $(LIMIT_TESTS_LOGS)/$(notdir $(1))
git ls-files -z $(LIMIT_TESTS_COPIED) | xargs -0 cp --parents -t $(1)
endef

# $(call limit_tests_field,EXPRESSION): a field of the copy's design description
limit_tests_field = $(PYTHON) -c 'import json; design = json.load(open("design.json")); print($(1))'

LIMIT_TESTS_FILES  = tb/cells/*.sv $$($(call limit_tests_field,\
                         " ".join(design["files"] + design["bench"]["files"])))
LIMIT_TESTS_PERIOD = +period_ns=$$($(call limit_tests_field,design["clocks"][0]["period_ns"]))

# ============================================================================
# Runs
# ============================================================================

# $(call limit_tests_fail,DIR): each credit-limit run in the copy must reach
# its end and fail. One that passes, stops early or is unknown to the bench
# fails the target.
define limit_tests_fail
cd $(1) && rc=0 && \
for test in $(LIMIT_TESTS); do \
    log=$(LIMIT_TESTS_LOGS)/$(notdir $(1))/$$test.log; \
    $(call eco_simulate,$$log,$(LIMIT_TESTS_FILES),+test=$$test $(LIMIT_TESTS_PERIOD)); status=$$?; \
    last=$$(tail -n 1 $$log); \
    if grep -q "^ERROR.*unknown test" $$log; then \
        echo "$$test is not a run of the bench"; rc=1; \
    elif [ $$status -eq 0 ] && [ "$$last" = "BENCH FAIL" ] \
        && grep -q "^banff_tb: $$test finished" $$log; then \
        echo "$$test fails with $$(awk '/^banff_tb: .* finished in cycle/ {print $$(NF-1)}' $$log)" \
             "errors, the first:"; \
        grep -m 1 '^ERROR' $$log; \
    elif [ "$$last" = "BENCH PASS" ]; then \
        echo "$$test passes"; rc=1; \
    else \
        echo "$$test did not run to its end (exit status $$status)"; tail -n 5 $$log; rc=1; \
    fi; \
done; \
exit $$rc
endef

# The bench, model and documents of the checkout on release 1.2's RTL, as
# its commit holds it
limit-tests-on-1.2:
	$(call limit_tests_copy,$(LIMIT_TESTS_DIR)/on_1.2)
	git archive -o $(LIMIT_TESTS_DIR)/on_1.2/rtl.tar $(LIMIT_TESTS_BASE) rtl
	tar -xf $(LIMIT_TESTS_DIR)/on_1.2/rtl.tar -C $(LIMIT_TESTS_DIR)/on_1.2
	rm $(LIMIT_TESTS_DIR)/on_1.2/rtl.tar
	$(call limit_tests_fail,$(LIMIT_TESTS_DIR)/on_1.2)

# A deliberate fault, which this target must fail on: the checkout's own RTL,
# on which every credit-limit run passes
limit-tests-on-1.2-fault:
	$(call limit_tests_copy,$(LIMIT_TESTS_DIR)/on_checkout)
	git ls-files -z rtl | xargs -0 cp --parents -t $(LIMIT_TESTS_DIR)/on_checkout
	$(call limit_tests_fail,$(LIMIT_TESTS_DIR)/on_checkout)

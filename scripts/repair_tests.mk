# ----------------------------------------------------------------------------
# repair_tests.mk
# Credit reload, PORT_IDLE and head-gap runs on 1.4's RTL
# ----------------------------------------------------------------------------

include tools/eco.mk

PYTHON    ?= python3
BUILD_DIR ?= $(abspath build)

REPAIR_TESTS_DIR    := $(BUILD_DIR)/repair_tests
REPAIR_TESTS_LOGS   := $(REPAIR_TESTS_DIR)/logs
REPAIR_TESTS_COPIED := tb model doc tests design.json
REPAIR_TESTS        := reload_outstanding remap_late idle_local head_behind_tail
REPAIR_TESTS_DEPTHS := 5 4 2
REPAIR_TESTS_DEPTH  := $(abspath scripts/bench_at_depth.py)

# The RTL of candidate 1.4, before the credit reload, PORT_IDLE and VC 0
# request were mended
REPAIR_TESTS_BASE := e1569b9faa080659b7d9eb39f26ccba11a5b3de3

# The RTL on which the head behind a tail took the VC 0 that its tail left
# ahead of every other head that asked for it
FAIRNESS_TESTS      := vc0_fairness
FAIRNESS_TESTS_BASE := ee1004c50cec97a6d16dd7e2f16a890b7d01fb01

.PHONY: repair-tests-on-1.4 repair-tests-on-1.4-fault repair-tests-depths fairness-tests-before \
        dim-map-assert-fault

# ============================================================================
# Copies
# ============================================================================

# $(call repair_tests_copy,DIR): the checkout's tracked files outside rtl/
define repair_tests_copy
rm -rf $(1) $(REPAIR_TESTS_LOGS)/$(notdir $(1))
mkdir -p $(1)/rtl $(REPAIR_TESTS_LOGS)/$(notdir $(1))
git ls-files -z $(REPAIR_TESTS_COPIED) | xargs -0 cp --parents -t $(1)
endef

# $(call repair_tests_field,EXPRESSION): a field of the design description in
# the current folder
repair_tests_field = $(PYTHON) -c 'import json; design = json.load(open("design.json")); print($(1))'

REPAIR_TESTS_RTL    = $$($(call repair_tests_field," ".join(design["files"])))
REPAIR_TESTS_PERIOD = +period_ns=$$($(call repair_tests_field,design["clocks"][0]["period_ns"]))

# $(call repair_tests_bench,DIR): a copy of the bench at each depth, in DIR
define repair_tests_bench
for depth in $(REPAIR_TESTS_DEPTHS); do \
    $(PYTHON) $(REPAIR_TESTS_DEPTH) --bench tb/banff_tb.sv --depth $$depth \
        --out $(1)/banff_tb_depth$$depth.sv || exit 1; \
done
endef

# ============================================================================
# Runs
# ============================================================================

# $(call repair_tests_fail,DIR,TESTS): each run in the copy, at each depth,
# must reach its end and fail. One that passes, stops early or is unknown to
# the bench fails the target.
define repair_tests_fail
cd $(1) && $(call repair_tests_bench,tb) && rc=0 && \
for depth in $(REPAIR_TESTS_DEPTHS); do \
    for test in $(2); do \
        log=$(REPAIR_TESTS_LOGS)/$(notdir $(1))/$${test}_depth$$depth.log; \
        files="tb/cells/*.sv $(REPAIR_TESTS_RTL) tb/banff_tb_depth$$depth.sv"; \
        $(call eco_simulate,$$log,$$files,+test=$$test $(REPAIR_TESTS_PERIOD)); status=$$?; \
        last=$$(tail -n 1 $$log); \
        if grep -q "^ERROR.*unknown test" $$log; then \
            echo "$$test is not a run of the bench"; rc=1; \
        elif [ $$status -eq 0 ] && [ "$$last" = "BENCH FAIL" ] \
            && grep -q "^banff_tb: $$test finished" $$log; then \
            echo "$$test at DEPTH $$depth fails with" \
                 "$$(awk '/^banff_tb: .* finished in cycle/ {print $$(NF-1)}' $$log) errors, the first:"; \
            grep -m 1 '^ERROR' $$log; \
        elif [ "$$last" = "BENCH PASS" ]; then \
            echo "$$test at DEPTH $$depth passes"; rc=1; \
        else \
            echo "$$test at DEPTH $$depth did not run to its end (exit status $$status)"; \
            tail -n 5 $$log; rc=1; \
        fi; \
    done; \
done; \
exit $$rc
endef

# The bench, model and documents of the checkout on 1.4's RTL, as its commit
# holds it
repair-tests-on-1.4:
	$(call repair_tests_copy,$(REPAIR_TESTS_DIR)/on_1.4)
	for file in $$(git ls-tree --name-only $(REPAIR_TESTS_BASE) rtl/); do \
	    git show $(REPAIR_TESTS_BASE):$$file > $(REPAIR_TESTS_DIR)/on_1.4/$$file || exit 1; done
	$(call repair_tests_fail,$(REPAIR_TESTS_DIR)/on_1.4,$(REPAIR_TESTS))

# A deliberate fault, which this target must fail on: the checkout's own RTL,
# on which every run passes
repair-tests-on-1.4-fault:
	$(call repair_tests_copy,$(REPAIR_TESTS_DIR)/on_checkout)
	git ls-files -z rtl | xargs -0 cp --parents -t $(REPAIR_TESTS_DIR)/on_checkout
	$(call repair_tests_fail,$(REPAIR_TESTS_DIR)/on_checkout,$(REPAIR_TESTS))

# The fairness run on the RTL before its mend, as its commit holds it
fairness-tests-before:
	$(call repair_tests_copy,$(REPAIR_TESTS_DIR)/before_fairness)
	for file in $$(git ls-tree --name-only $(FAIRNESS_TESTS_BASE) rtl/); do \
	    git show $(FAIRNESS_TESTS_BASE):$$file > $(REPAIR_TESTS_DIR)/before_fairness/$$file || exit 1; done
	$(call repair_tests_fail,$(REPAIR_TESTS_DIR)/before_fairness,$(FAIRNESS_TESTS))

# The DIM_MAP assertion on a copy of the checkout's RTL in which the inputs
# keep asking for output VCs while an access is outstanding. The remap run
# writes the map under traffic, so it must stop on the assertion.
DIM_MAP_FAULT_DIR     := $(REPAIR_TESTS_DIR)/dim_map_fault
DIM_MAP_FAULT_MESSAGE := VC request within two cycles of a DIM_MAP change

dim-map-assert-fault:
	$(call repair_tests_copy,$(DIM_MAP_FAULT_DIR))
	git ls-files -z rtl | xargs -0 cp --parents -t $(DIM_MAP_FAULT_DIR)
	sed -i 's/^\( *assign hold_heads = .*\) | pause_state_q;$$/\1;/' $(DIM_MAP_FAULT_DIR)/rtl/banff_input_ctrl.sv
	@grep -q "^ *assign hold_heads = (pause_sideband_q == 3'b001);$$" $(DIM_MAP_FAULT_DIR)/rtl/banff_input_ctrl.sv \
	    || { echo "dim-map-assert-fault: the pause could not be taken out of the copy"; exit 1; }
	cd $(DIM_MAP_FAULT_DIR) && log=$(REPAIR_TESTS_LOGS)/dim_map_fault/remap.log; \
	files="tb/cells/*.sv $(REPAIR_TESTS_RTL) tb/banff_tb.sv"; \
	$(call eco_simulate,$$log,$$files,+test=remap $(REPAIR_TESTS_PERIOD)); status=$$?; \
	if [ $$status -ne 0 ] && grep -q "$(DIM_MAP_FAULT_MESSAGE)" $$log; then \
	    echo "remap stops on the assertion:"; grep -m 1 -A 1 "$(DIM_MAP_FAULT_MESSAGE)" $$log; \
	else \
	    echo "remap did not stop on the assertion (exit status $$status)"; tail -n 5 $$log; exit 1; \
	fi

# The same runs on the checkout, each of which must pass. Sign-off runs the
# bench at DEPTH 5 only.
repair-tests-depths:
	rm -rf $(REPAIR_TESTS_DIR)/depths $(REPAIR_TESTS_LOGS)/depths
	mkdir -p $(REPAIR_TESTS_DIR)/depths $(REPAIR_TESTS_LOGS)/depths
	$(call repair_tests_bench,$(REPAIR_TESTS_DIR)/depths)
	rc=0; \
	for depth in $(REPAIR_TESTS_DEPTHS); do \
	    for test in $(REPAIR_TESTS) $(FAIRNESS_TESTS); do \
	        log=$(REPAIR_TESTS_LOGS)/depths/$${test}_depth$$depth.log; \
	        files="tb/cells/*.sv $(REPAIR_TESTS_RTL) $(REPAIR_TESTS_DIR)/depths/banff_tb_depth$$depth.sv"; \
	        $(call eco_simulate,$$log,$$files,+test=$$test $(REPAIR_TESTS_PERIOD)); status=$$?; \
	        if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	            echo "$$test at DEPTH $$depth passes"; \
	        else \
	            echo "$$test at DEPTH $$depth fails (exit status $$status)"; \
	            grep -m 3 '^ERROR' $$log || tail -n 5 $$log; rc=1; \
	        fi; \
	    done; \
	done; \
	exit $$rc

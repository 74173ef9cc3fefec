# ----------------------------------------------------------------------------
# throughput.mk
# Throughput at several buffer depths
# ----------------------------------------------------------------------------

.PHONY: throughput

# ============================================================================
# Uniform random traffic on the RTL
# ============================================================================

# The sign-off bench fixes DEPTH and may not override it, so each depth runs
# a copy of the bench with DEPTH set in both places (bench_at_depth.py).
THROUGHPUT_DIR     := $(BUILD_DIR)/throughput
THROUGHPUT_BENCH   ?= tb/banff_tb.sv
THROUGHPUT_FILES    = $(sort $(wildcard tb/cells/*.sv)) $(sort $(wildcard rtl/*.sv))
THROUGHPUT_TRAFFIC := +test=uniform +seed=1 +period_ns=0.8

# Target in percent at each depth, DEPTH 5 held to the sign-off bound
THROUGHPUT_TARGETS := 2:40 4:60 5:60

throughput_depths  = $(foreach run,$(THROUGHPUT_TARGETS),$(word 1,$(subst :, ,$(run))))
throughput_log     = $(THROUGHPUT_DIR)/depth$(1).log

# Every depth runs even after a failed one, so that the table shows all of
# them. Old logs are removed first because a run that fails must leave no
# figure behind for the table to read.
throughput:
	@mkdir -p $(THROUGHPUT_DIR)
	rm -f $(foreach depth,$(throughput_depths),$(call throughput_log,$(depth)))
	for depth in $(throughput_depths); do \
	    $(PYTHON) scripts/bench_at_depth.py --bench $(THROUGHPUT_BENCH) --depth $$depth \
	        --out $(THROUGHPUT_DIR)/banff_tb_depth$$depth.sv && \
	    $(call simulate,banff_tb,$(call throughput_log,$$depth),\
	        $(THROUGHPUT_DIR)/banff_tb_depth$$depth.sv $(THROUGHPUT_FILES),$(THROUGHPUT_TRAFFIC)) \
	        || true; done
	$(PYTHON) scripts/throughput.py $(foreach run,$(THROUGHPUT_TARGETS),\
	    --run $(subst :, ,$(run)) $(call throughput_log,$(word 1,$(subst :, ,$(run)))))

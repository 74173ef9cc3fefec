# ----------------------------------------------------------------------------
# throughput.mk
# Throughput at several buffer depths
# ----------------------------------------------------------------------------

.PHONY: throughput

# ============================================================================
# Uniform random traffic on the RTL
# ============================================================================

THROUGHPUT_DIR     := $(BUILD_DIR)/h_throughput
THROUGHPUT_BENCH   ?= tb/banff_tb.sv
THROUGHPUT_FILES    = $(THROUGHPUT_BENCH) $(sort $(wildcard tb/cells/*.sv)) $(sort $(wildcard rtl/*.sv))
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
	    $(call simulate,banff_tb,$(call throughput_log,$$depth),$(THROUGHPUT_FILES),\
	        $(THROUGHPUT_TRAFFIC),DEPTH=$$depth) || true; done
	$(PYTHON) scripts/throughput.py $(foreach run,$(THROUGHPUT_TARGETS),\
	    --run $(subst :, ,$(run)) $(call throughput_log,$(word 1,$(subst :, ,$(run)))))

# ----------------------------------------------------------------------------
# clock.mk
# Clock insertion, skew and slew figures
# ----------------------------------------------------------------------------

ifeq ($(filter %tools/flow.mk,$(MAKEFILE_LIST)),)
include tools/flow.mk
endif

BUILD_DIR ?= $(abspath build)

.PHONY: clock-figures clock-figures-fault clock-figures-fault-limit

# ============================================================================
# Inputs
# ============================================================================

CLOCK_DIR     ?= $(BUILD_DIR)/clock_figures
CLOCK_THREADS := 4
CLOCK_CORNERS := SS TT FF
CLOCK_SDC     := constraints/banff_rtr.func.sdc

# The router's extraction, one file for every corner
CLOCK_TOP_NETLIST  ?= $(RTR_RESULTS)/6_final.v
CLOCK_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
CLOCK_TOP_SPEF     ?= $(RTR_RESULTS)/6_final.spef
CLOCK_TILE_SPEF    ?= $(TILE_RESULTS)/6_final.spef

# Sign-off's extraction of each corner, read with the netlists that the same
# sign-off runs wrote, so that every net name matches its layout
CLOCK_SIGNOFF_DIR          ?= $(BUILD_DIR)/signoff
CLOCK_SIGNOFF_TOP          ?= banff_rtr
CLOCK_SIGNOFF_TOP_NETLIST   = $(CLOCK_SIGNOFF_DIR)/$(CLOCK_SIGNOFF_TOP)/layout/final.v
CLOCK_SIGNOFF_TILE_NETLIST  = $(CLOCK_SIGNOFF_DIR)/banff_tile/layout/final.v
clock_signoff_spef          = $(CLOCK_SIGNOFF_DIR)/$(1)/parasitics/$(2).spef

clock_libs = $(TILE_$(if $(filter SS,$(1)),SLOW,$(if $(filter FF,$(1)),FAST,TYP))_LIBS)

# ============================================================================
# Sessions
# ============================================================================

# $(call clock_session,EXTRACTION,CORNER,TOP_NETLIST,TILE_NETLIST,TOP_SPEF,TILE_SPEF)
# A failed session leaves no report, which the table then fails on, so the
# other sessions still run.
clock_session = echo "clock-figures: $(1) $(2)"; \
                CLOCK_CORNER=$(2) CLOCK_LIBS="$(call clock_libs,$(2))" \
                CLOCK_TOP_NETLIST=$(3) CLOCK_TILE_NETLIST=$(4) \
                CLOCK_TOP_SPEF=$(5) CLOCK_TILE_SPEF=$(6) CLOCK_SDC=$(CLOCK_SDC) \
                CLOCK_REPORT=$(CLOCK_DIR)/$(1)_$(2).txt NUM_CORES=$(CLOCK_THREADS) \
                $(OPENROAD_EXE) -exit scripts/clock_figures.tcl > $(CLOCK_DIR)/$(1)_$(2).log 2>&1 \
                || { echo "clock-figures: $(1) $(2) failed"; tail -3 $(CLOCK_DIR)/$(1)_$(2).log; }

clock_router  = $(call clock_session,router,$(1),$(CLOCK_TOP_NETLIST),$(CLOCK_TILE_NETLIST),$\
                $(CLOCK_TOP_SPEF),$(CLOCK_TILE_SPEF))
clock_signoff = $(call clock_session,signoff,$(1),$(CLOCK_SIGNOFF_TOP_NETLIST),$\
                $(CLOCK_SIGNOFF_TILE_NETLIST),$(call clock_signoff_spef,$(CLOCK_SIGNOFF_TOP),$(1)),$\
                $(call clock_signoff_spef,banff_tile,$(1)))

# ============================================================================
# Figures
# ============================================================================

# Each corner of each extraction in a session of its own, one at a time
clock-figures:
	@mkdir -p $(CLOCK_DIR)
	rm -f $(CLOCK_DIR)/*.txt
	@$(foreach corner,$(CLOCK_CORNERS),$(call clock_router,$(corner));)
	@$(foreach corner,$(CLOCK_CORNERS),$(call clock_signoff,$(corner));)
	$(PYTHON) scripts/clock_figures.py --reports $(CLOCK_DIR) --table $(CLOCK_DIR)/table.txt

# Deliberate faults, which each target must fail on. The first takes the
# clock-pin slew out of the router's typical report and the row of
# u_tile3/clk out of sign-off's fast one. The second puts sign-off's
# clock-pin slew at TT over its limit, which fails only while sign-off's
# extraction is the judged one.
CLOCK_FAULT_DIR := $(CLOCK_DIR)/fault

clock_fault_copy = test -s $(CLOCK_DIR)/router_TT.txt && test -s $(CLOCK_DIR)/signoff_TT.txt \
                   || { echo "run make clock-figures first"; exit 1; }; \
                   rm -rf $(1) && mkdir -p $(1) && \
                   cp $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/*_$(corner).txt) $(1)/

clock-figures-fault:
	@$(call clock_fault_copy,$(CLOCK_FAULT_DIR)/rows)
	sed -i '/^clock pin slew/d' $(CLOCK_FAULT_DIR)/rows/router_TT.txt
	sed -i '/^u_tile3\/clk /d' $(CLOCK_FAULT_DIR)/rows/signoff_FF.txt
	$(PYTHON) scripts/clock_figures.py --reports $(CLOCK_FAULT_DIR)/rows \
	    --table $(CLOCK_FAULT_DIR)/rows/table.txt

clock-figures-fault-limit:
	@$(call clock_fault_copy,$(CLOCK_FAULT_DIR)/limit)
	sed -i -E 's/^(clock pin slew +)[0-9.]+/\1 75.0/' $(CLOCK_FAULT_DIR)/limit/signoff_TT.txt
	$(PYTHON) scripts/clock_figures.py --reports $(CLOCK_FAULT_DIR)/limit \
	    --table $(CLOCK_FAULT_DIR)/limit/table.txt

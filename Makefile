# ----------------------------------------------------------------------------
# Makefile
# Synthesis and layout of the router and its tile
# ----------------------------------------------------------------------------

NUM_CORES ?= 8
DEPTH     ?= 4

include tools/flow.mk

BUILD_DIR := $(abspath build)

.PHONY: all synth-tile place-tile clean-tile FORCE

all: place-tile

# ============================================================================
# Tile
# ============================================================================

TILE_BUILD_DIR := $(BUILD_DIR)/banff_tile
TILE_SYNTH_DIR := $(TILE_BUILD_DIR)/synth
TILE_PLAN_DIR  := $(TILE_BUILD_DIR)/floorplan
TILE_FLOW_DIR  := $(TILE_BUILD_DIR)/flow
TILE_RESULTS   := $(TILE_FLOW_DIR)/results/asap7/banff_tile/base
TILE_REPORTS   := $(TILE_FLOW_DIR)/reports/asap7/banff_tile/base

TILE_RTL := $(addprefix rtl/, banff_tile.sv banff_tile_input.sv \
                              banff_tile_xbar.sv banff_clock_gate.sv)
TILE_SDC := constraints/banff_tile.func.sdc

# Synthesis
synth-tile: $(TILE_SYNTH_DIR)/banff_tile.v

$(TILE_SYNTH_DIR)/depth: FORCE
	@mkdir -p $(@D)
	@echo $(DEPTH) | cmp -s - $@ || echo $(DEPTH) > $@

$(TILE_SYNTH_DIR)/banff_tile.v: $(TILE_RTL) $(TILE_SDC) $(TILE_SYNTH_DIR)/depth \
                                tools/synth.tcl tools/flow.mk
	$(call synthesize,banff_tile,$(DEPTH),$(TILE_SDC),$(@D),$(TILE_RTL)) \
	    > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -h "^cells\|^registers\|^area" $(@D)/banff_tile.results.rpt

# Outline and pins
$(TILE_PLAN_DIR)/floorplan.mk: $(TILE_SYNTH_DIR)/banff_tile.v flow/banff_tile/floorplan.py
	@mkdir -p $(@D)
	$(PYTHON) flow/banff_tile/floorplan.py --netlist $< \
	    $(addprefix --lef ,$(CELL_LEFS)) --out $(@D) | tee $(@D)/outline.txt

# The flow starts from the synthesized netlist. A new netlist or outline
# starts the layout afresh, and -o keeps the flow from synthesizing again.
$(TILE_RESULTS)/1_2_yosys.v: $(TILE_SYNTH_DIR)/banff_tile.v $(TILE_PLAN_DIR)/floorplan.mk $(TILE_SDC)
	rm -rf $(TILE_FLOW_DIR)
	mkdir -p $(@D)
	cp $(TILE_SYNTH_DIR)/banff_tile.v $@
	cp $(TILE_SDC) $(@D)/1_2_yosys.sdc

TILE_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(abspath flow/banff_tile/config.mk) \
            WORK_HOME=$(TILE_FLOW_DIR) TILE_BUILD_DIR=$(TILE_BUILD_DIR) \
            NUM_CORES=$(NUM_CORES) TILE_TREE_LIMITS="$(TILE_TREE_LIMITS)" \
            -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

# Floorplan, scan, global placement and its timing
place-tile: $(TILE_RESULTS)/1_2_yosys.v
	$(TILE_FLOW) $(TILE_RESULTS)/3_3_place_gp.odb
	$(TILE_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/report_place.tcl) \
	    RUN_LOG_NAME_STEM=3_6_report_place
	@head -8 $(TILE_REPORTS)/place_timing.rpt

clean-tile:
	rm -rf $(TILE_BUILD_DIR)

# ============================================================================
# Top
# ============================================================================

include flow/banff_rtr/rules.mk

FORCE:

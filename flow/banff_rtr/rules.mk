# ----------------------------------------------------------------------------
# rules.mk
# Tile views, synthesis and placement of the router top
# ----------------------------------------------------------------------------

ifeq ($(filter %tools/flow.mk,$(MAKEFILE_LIST)),)
include tools/flow.mk
endif

BUILD_DIR ?= $(abspath build)
DEPTH     ?= 4

# The top's runs share the machine with the tile's, so they keep to four
# threads.
RTR_CORES := 4

RTR_BUILD_DIR := $(BUILD_DIR)/banff_rtr
RTR_VIEWS_DIR := $(RTR_BUILD_DIR)/abstract
RTR_SYNTH_DIR := $(RTR_BUILD_DIR)/synth
RTR_PLAN_DIR  := $(RTR_BUILD_DIR)/floorplan
RTR_FLOW_DIR  := $(RTR_BUILD_DIR)/flow
RTR_RESULTS   := $(RTR_FLOW_DIR)/results/asap7/banff_rtr/base
RTR_REPORTS   := $(RTR_FLOW_DIR)/reports/asap7/banff_rtr/base
RTR_LOGS      := $(RTR_FLOW_DIR)/logs/asap7/banff_rtr/base

RTR_RTL := $(sort $(wildcard rtl/*.sv))
RTR_SDC ?= constraints/banff_rtr.func.sdc

.PHONY: abstract-tile synth-top floorplan-top place-top groute-top picture-top check-floorplan

# ============================================================================
# Tile views
# ============================================================================

# Views come from the placed tile until the tile is routed.
TILE_PLACED   ?= $(BUILD_DIR)/banff_tile/flow/results/asap7/banff_tile/base/3_3_place_gp.odb
TILE_VIEW_SDC ?= constraints/banff_tile.func.sdc

# The synthesis rule below adds the tile's own view to SLOW_LIBS, so the
# views take a copy made before that.
TILE_SLOW_LIBS := $(SLOW_LIBS)
TILE_FAST_LIBS := $(foreach vt,R L,$(sort $(wildcard \
                    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_FF_nldm_2[0-2]*.lib*)))

RTR_VIEWS := $(RTR_VIEWS_DIR)/banff_tile.lef \
             $(RTR_VIEWS_DIR)/banff_tile_ss.lib \
             $(RTR_VIEWS_DIR)/banff_tile_ff.lib

abstract-tile: $(RTR_VIEWS)

# A driving cell in the SDC would add its delay to every arc of the views.
$(RTR_VIEWS_DIR)/banff_tile.sdc: $(TILE_VIEW_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

TILE_VIEW_ENV = NUM_CORES=$(RTR_CORES) PLATFORM_DIR=$(ASAP7_DIR) TILE_DB=$(TILE_PLACED) \
                TILE_VIEW_SDC=$(RTR_VIEWS_DIR)/banff_tile.sdc TILE_VIEW_OUT=$@

$(RTR_VIEWS_DIR)/banff_tile.lef: $(TILE_PLACED) flow/banff_rtr/abstract.tcl
	@mkdir -p $(@D)
	$(TILE_VIEW_ENV) TILE_VIEW=lef \
	    $(OPENROAD_EXE) -exit flow/banff_rtr/abstract.tcl > $(@D)/lef.log 2>&1 \
	    || (tail -20 $(@D)/lef.log; exit 1)

$(RTR_VIEWS_DIR)/banff_tile_ss.lib: $(TILE_PLACED) $(RTR_VIEWS_DIR)/banff_tile.sdc flow/banff_rtr/abstract.tcl
	$(TILE_VIEW_ENV) TILE_VIEW=ss TILE_VIEW_LIBS="$(TILE_SLOW_LIBS)" \
	    $(OPENROAD_EXE) -exit flow/banff_rtr/abstract.tcl > $(@D)/ss.log 2>&1 \
	    || (tail -20 $(@D)/ss.log; exit 1)

$(RTR_VIEWS_DIR)/banff_tile_ff.lib: $(TILE_PLACED) $(RTR_VIEWS_DIR)/banff_tile.sdc flow/banff_rtr/abstract.tcl
	$(TILE_VIEW_ENV) TILE_VIEW=ff TILE_VIEW_LIBS="$(TILE_FAST_LIBS)" \
	    $(OPENROAD_EXE) -exit flow/banff_rtr/abstract.tcl > $(@D)/ff.log 2>&1 \
	    || (tail -20 $(@D)/ff.log; exit 1)

# ============================================================================
# Synthesis
# ============================================================================

# The tile is a black box here: its slow view takes the place of its RTL.
synth-top: $(RTR_SYNTH_DIR)/banff_rtr.v

$(RTR_SYNTH_DIR)/banff_rtr.v: SLOW_LIBS += $(RTR_VIEWS_DIR)/banff_tile_ss.lib
$(RTR_SYNTH_DIR)/banff_rtr.v: CELL_LEFS += $(RTR_VIEWS_DIR)/banff_tile.lef
$(RTR_SYNTH_DIR)/banff_rtr.v: NUM_CORES := $(RTR_CORES)
$(RTR_SYNTH_DIR)/banff_rtr.v: $(RTR_RTL) $(RTR_SDC) $(RTR_VIEWS) tools/synth.tcl tools/flow.mk
	@mkdir -p $(@D)
	$(call synthesize,banff_rtr,$(DEPTH),$(RTR_SDC),$(@D),$(RTR_RTL)) \
	    > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -h "^cells\|^registers\|^area" $(@D)/banff_rtr.results.rpt

# ============================================================================
# Floorplan and placement
# ============================================================================

floorplan-top: $(RTR_PLAN_DIR)/floorplan.mk

$(RTR_PLAN_DIR)/floorplan.mk: $(RTR_SYNTH_DIR)/banff_rtr.v $(RTR_VIEWS_DIR)/banff_tile.lef \
                              flow/banff_rtr/floorplan.py
	@mkdir -p $(@D)
	$(PYTHON) flow/banff_rtr/floorplan.py --tile-lef $(RTR_VIEWS_DIR)/banff_tile.lef \
	    --synth-cells $(RTR_SYNTH_DIR)/banff_rtr.cells.rpt $(addprefix --lef ,$(CELL_LEFS)) \
	    --out $(@D) | tee $(@D)/outline.txt

# The flow starts from the synthesized netlist. A new netlist or outline
# starts the layout afresh, and -o keeps the flow from synthesizing again.
$(RTR_RESULTS)/1_2_yosys.v: $(RTR_SYNTH_DIR)/banff_rtr.v $(RTR_PLAN_DIR)/floorplan.mk $(RTR_SDC)
	rm -rf $(RTR_FLOW_DIR)
	mkdir -p $(@D)
	cp $(RTR_SYNTH_DIR)/banff_rtr.v $@
	cp $(RTR_SDC) $(@D)/1_2_yosys.sdc

RTR_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(abspath flow/banff_rtr/config.mk) \
           WORK_HOME=$(RTR_FLOW_DIR) RTR_BUILD_DIR=$(RTR_BUILD_DIR) \
           TILE_VIEWS=$(RTR_VIEWS_DIR) SDC_FILE=$(abspath $(RTR_SDC)) \
           NUM_CORES=$(RTR_CORES) \
           -o $(RTR_RESULTS)/1_2_yosys.v -o $(RTR_RESULTS)/1_2_yosys.sdc

# Floorplan, grid, global and detailed placement, each saved as a database,
# then the slow-corner timing, the strip's use and a DEF of the result
place-top: $(RTR_RESULTS)/1_2_yosys.v
	$(RTR_FLOW) place
	$(RTR_FLOW) run RUN_SCRIPT=$(abspath flow/banff_rtr/report_place.tcl) \
	    RUN_LOG_NAME_STEM=3_6_report_place
	@head -8 $(RTR_REPORTS)/place_timing.rpt
	@cat $(RTR_REPORTS)/place_strip.rpt

# A global route of the placed top, before the clock tree, for congestion
groute-top:
	$(RTR_FLOW) run RUN_SCRIPT=$(abspath flow/banff_rtr/global_route.tcl) \
	    RUN_LOG_NAME_STEM=3_7_place_grt
	@grep -A14 "^Layer" $(RTR_LOGS)/3_7_place_grt.log | head -16
	@cat $(RTR_REPORTS)/place_grt_timing.rpt

# ============================================================================
# Picture and checks
# ============================================================================

picture-top: $(RTR_BUILD_DIR)/banff_rtr_place.png

$(RTR_BUILD_DIR)/banff_rtr_place.png: $(RTR_RESULTS)/3_place.def flow/banff_rtr/picture.tcl
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(RTR_VIEWS_DIR)/banff_tile.lef" \
	PICTURE_DEF=$< PICTURE_OUT=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -threads $(RTR_CORES) -exit flow/banff_rtr/picture.tcl \
	    > $(RTR_BUILD_DIR)/picture.log 2>&1 || (tail -20 $(RTR_BUILD_DIR)/picture.log; exit 1)

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py \
	    --top-def $(RTR_RESULTS)/3_place.def \
	    --tile-def $(RTR_VIEWS_DIR)/banff_tile.def \
	    --tile-lef $(RTR_VIEWS_DIR)/banff_tile.lef \
	    $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS)) \
	    --top-config flow/banff_rtr/config.mk \
	    --tile-config flow/banff_tile/config.mk \
	    --sources $(RTR_PLAN_DIR)/power_sources.toml

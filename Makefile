# ----------------------------------------------------------------------------
# Makefile
# Synthesis and layout of the router and its tile
# ----------------------------------------------------------------------------

NUM_CORES ?= 8
DEPTH     ?= 5

include tools/flow.mk

BUILD_DIR := $(abspath build)

# $(call keep_changed,NEW_DIR,DIR): copy the files that differ, then drop NEW_DIR
keep_changed = for file in $(1)/*; do \
                   cmp -s $$file $(2)/$${file\#\#*/} || cp $$file $(2)/; done; rm -rf $(1)

# $(call content_of,NAME,FILES) names a stamp whose date moves only when the
# content of FILES changes, so that a fresh checkout, whose files all carry
# new dates, does not start the stages that read them again.
CONTENT_DIR := $(BUILD_DIR)/content
content_of = $(CONTENT_DIR)/$(1).sha256$(eval $(call content_rule,$(1),$(2)))
define content_rule
$(CONTENT_DIR)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | cmp -s - $$@ || sha256sum $(2) > $$@
endef

.PHONY: all synth-tile place-tile route-tile report-tile clean-tile FORCE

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
TILE_LOGS      := $(TILE_FLOW_DIR)/logs/asap7/banff_tile/base

TILE_RTL := $(addprefix rtl/, banff_tile.sv banff_tile_input.sv \
                              banff_tile_xbar.sv banff_clock_gate.sv)
TILE_SDC := constraints/banff_tile.func.sdc

# Synthesis
synth-tile: $(TILE_SYNTH_DIR)/banff_tile.v

$(TILE_SYNTH_DIR)/depth: FORCE
	@mkdir -p $(@D)
	@echo $(DEPTH) | cmp -s - $@ || echo $(DEPTH) > $@

# Synthesis runs in a folder of its own, and a result replaces the kept one
# only where its content differs, so that an unchanged netlist leaves the
# layout standing.
$(TILE_SYNTH_DIR)/synth.stamp: $(call content_of,tile_synth,$(TILE_RTL) $(TILE_SDC) \
                                   tools/synth.tcl tools/flow.mk) $(TILE_SYNTH_DIR)/depth
	rm -rf $(@D)/next
	mkdir -p $(@D)/next
	$(call synthesize,banff_tile,$(DEPTH),$(TILE_SDC),$(@D)/next,$(TILE_RTL)) \
	    > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	$(call keep_changed,$(@D)/next,$(@D))
	touch $@
	@grep -h "^cells\|^registers\|^area" $(@D)/banff_tile.results.rpt

$(TILE_SYNTH_DIR)/banff_tile.v: $(TILE_SYNTH_DIR)/synth.stamp ;

# Outline and pins
$(TILE_PLAN_DIR)/floorplan.mk: $(TILE_SYNTH_DIR)/banff_tile.v \
                               $(call content_of,tile_floorplan,flow/banff_tile/floorplan.py)
	@mkdir -p $(@D)/next
	$(PYTHON) flow/banff_tile/floorplan.py --netlist $< \
	    $(addprefix --lef ,$(CELL_LEFS)) --out $(@D)/next | tee $(@D)/next/outline.txt
	$(call keep_changed,$(@D)/next,$(@D))

# The flow starts from the synthesized netlist. A new netlist or outline
# starts the layout afresh, and -o keeps the flow from synthesizing again.
$(TILE_RESULTS)/1_2_yosys.v: $(TILE_SYNTH_DIR)/banff_tile.v $(TILE_PLAN_DIR)/floorplan.mk \
                             $(call content_of,tile_sdc,$(TILE_SDC))
	rm -rf $(TILE_FLOW_DIR)
	mkdir -p $(@D)
	cp $(TILE_SYNTH_DIR)/banff_tile.v $@
	cp $(TILE_SDC) $(@D)/1_2_yosys.sdc

TILE_FLOW = $(MAKE) -j 1 -f $(FLOW_HOME)/Makefile \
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

# Clock tree, routing, fill, final DEF and GDS. Each stage starts from the
# saved database of the stage before it, once that is newer than its own.
route-tile: $(TILE_RESULTS)/1_2_yosys.v
	$(TILE_FLOW) finish
	@test -s $(TILE_RESULTS)/6_final.def && test -s $(TILE_RESULTS)/6_final.gds
	@test -f $(TILE_REPORTS)/5_route_drc.rpt
	@if grep -q "violation type" $(TILE_REPORTS)/5_route_drc.rpt; then \
	    echo "route-tile: the detailed route left markers" >&2; exit 1; fi
	@grep -h "GRT-9010\|GRT-9038" $(TILE_LOGS)/5_1_grt.log | tail -1

# Final timing on extracted parasitics, one corner to a session as at
# sign-off, and a picture of the layout
TILE_CORNERS := slow fast typ
TILE_PICTURE := $(TILE_BUILD_DIR)/banff_tile.png

report-tile: route-tile
	rm -f $(TILE_REPORTS)/final_*.txt
	$(foreach corner,$(TILE_CORNERS),$(TILE_FLOW) run \
	    RUN_SCRIPT=$(abspath flow/scripts/report_tile.tcl) \
	    RUN_LOG_NAME_STEM=6_report_tile_$(corner) CORNERS=$(corner) > /dev/null &&) true
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS)" PICTURE_DEF=$(TILE_RESULTS)/6_final.def \
	PICTURE_OUT=$(TILE_PICTURE) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -threads $(NUM_CORES) -exit flow/banff_tile/picture.tcl \
	    > $(TILE_BUILD_DIR)/picture.log 2>&1 || (tail -20 $(TILE_BUILD_DIR)/picture.log; exit 1)
	@paste $(foreach corner,$(TILE_CORNERS),$(TILE_REPORTS)/final_$(corner).txt)
	@echo "picture $(TILE_PICTURE)"

clean-tile:
	rm -rf $(TILE_BUILD_DIR)

# ============================================================================
# Top
# ============================================================================

include flow/banff_rtr/rules.mk
include flow/banff_rtr/timing_eco.mk

FORCE:
include scripts/checks.mk
include scripts/clock.mk
include scripts/throughput.mk
include scripts/handoff.mk
include scripts/tile_power.mk
include scripts/limit_tests.mk
include scripts/repair_tests.mk
include scripts/tile_bench.mk
include eco/eco.mk
include eco/layout.mk

# ============================================================================
# Continuous integration
# ============================================================================

SIGNOFF_OUT := build/signoff
CI_SIGNOFF  := signoff run -j 4

.PHONY: ci ci-model ci-function ci-flow ci-early ci-checks

# The function checks and the model tests run beside the flow, and the early
# checks beside the project's own, each at its own thread count. Each of
# them runs its own steps one after another (-j 1).
ci:
	$(MAKE) -j 3 ci-model ci-function ci-flow
	$(MAKE) -j 2 ci-early ci-checks CI_FLOW_DONE=1

ci-model:
	python3 -m pytest -q model
	$(MAKE) -j 1 model

# RTL, testbench, coverage and mutants, at the top and for the tile, which
# its own bench tests at its pins and the top's bench where it stands.
# Coverage joins from RTL freeze on.
ci-function:
	$(CI_SIGNOFF) signoff/banff_rtr.toml --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/ci_banff_rtr_function
	$(CI_SIGNOFF) signoff/banff_tile.toml --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/ci_banff_tile_function

# Both levels at full size through detailed routing, each held to its slack
# with the pending list. route-top and route-tile stop on a router marker.
# The tile's views are made in a second make, which sees the routed tile
# that the first one built.
ci-flow:
	$(MAKE) -j 1 place-tile report-tile
	$(MAKE) -j 1 abstract-tile place-top cts-top
	$(MAKE) -j 1 report-top
	python3 scripts/check_slack.py --level banff_tile --stage route \
	    $(TILE_REPORTS)/final_slow.txt $(TILE_REPORTS)/final_fast.txt
	python3 scripts/check_slack.py --level banff_rtr --stage route \
	    $(RTR_REPORTS)/final_slow.txt $(RTR_REPORTS)/final_fast.txt

# Constraints and taps on each level's routed layout
ci-early: $(if $(CI_FLOW_DONE),,ci-flow)
	$(CI_SIGNOFF) signoff/banff_tile.toml --early $(TILE_RESULTS)/6_final.def \
	    --out $(SIGNOFF_OUT)/ci_banff_tile_early
	$(CI_SIGNOFF) signoff/banff_rtr.toml --early $(RTR_RESULTS)/6_final.def \
	    --out $(SIGNOFF_OUT)/ci_banff_rtr_early

# The spare-mix trial of the ECO stage (eco-trial-check) stands on the
# layout of commit e1569b9, whose DEF checksum it checks, so it runs at that
# commit and not on this layout.
ci-checks: $(if $(CI_FLOW_DONE),,ci-flow)
	$(MAKE) -j 1 check-floorplan floorplan-fault equiv-tile equiv-top scan-sim-tile scan-sim-top xprop flat-timing
include model/model.mk

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: signoff

# Every level from a clean build, then the sign-off command at each level,
# the tile with its release bars, and the project's own checks. The ECO
# stage's spare-mix trial and its sign-off (signoff/banff_rtr_eco.toml) run
# at commit e1569b9, on the layout they were written for. A release run
# compares its figures
# with the committed record and cannot write it, so the tile's record is
# renewed by a run of its own with --record. The tile's sign-off runs beside
# the top's layout, and the own checks beside the top's sign-off, but for
# those that read sign-off results, which follow them. The own checks run
# one at a time, since some of them need the views that another makes.
# Every part runs, and the target fails if any of them fails.
SIGNOFF_CORES  ?= 6
SIGNOFF_RECORD ?= --record
OWN_CHECKS_LATE := clock-figures tile-ir flat-timing
OWN_CHECKS      := check-floorplan floorplan-fault equiv-tile equiv-top scan-order scan-sim-tile scan-sim-top \
                   xprop throughput views-top handoff handoff-sdc-fault tile-virus-check \
                   tile-power limit-tests-on-1.2 repair-tests-on-1.4 fairness-tests-before dim-map-assert-fault \
                   tile-scan-gate \
                   $(OWN_CHECKS_LATE)
ECO_STEPS       := eco-base eco-gates eco-route eco-gds eco-spef
SIGNOFF_STATUS  := $(SIGNOFF_OUT)/status

.PHONY: signoff-tile-run signoff-top-layout signoff-top-run signoff-eco-run signoff-own-early \
        signoff-eco-layout

signoff:
	rm -rf $(SIGNOFF_STATUS)
	mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) -j 1 place-tile report-tile
	-$(MAKE) -j 2 signoff-tile-run signoff-top-layout
	-$(MAKE) -j 2 signoff-top-run signoff-own-early
	$(MAKE) -j 1 -k $(OWN_CHECKS_LATE) || echo "own checks after sign-off" > $(SIGNOFF_STATUS)/late
	@if ls $(SIGNOFF_STATUS)/* > /dev/null 2>&1; then \
	    echo "make signoff: failed:"; cat $(SIGNOFF_STATUS)/*; exit 1; fi

signoff-eco-layout:
	$(MAKE) -j 1 $(ECO_STEPS) || echo "banff_rtr ECO layout" > $(SIGNOFF_STATUS)/eco_layout

signoff-eco-run:
	signoff run signoff/banff_rtr_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) \
	    --out $(SIGNOFF_OUT)/banff_rtr_eco || echo "banff_rtr ECO sign-off" > $(SIGNOFF_STATUS)/eco

signoff-tile-run:
	signoff run signoff/banff_tile.toml -j $(SIGNOFF_CORES) --release \
	    --out $(SIGNOFF_OUT)/banff_tile || echo "banff_tile sign-off" > $(SIGNOFF_STATUS)/tile

# Each layout make runs its steps one after another (-j 1): report-top's
# timing ECO stage reads the routed database that route-top writes.
signoff-top-layout:
	($(MAKE) -j 1 abstract-tile place-top cts-top && $(MAKE) -j 1 report-top) \
	    || echo "banff_rtr layout" > $(SIGNOFF_STATUS)/layout

signoff-top-run:
	signoff run signoff/banff_rtr.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) \
	    --out $(SIGNOFF_OUT)/banff_rtr || echo "banff_rtr sign-off" > $(SIGNOFF_STATUS)/top

signoff-own-early:
	$(MAKE) -j 1 -k $(filter-out $(OWN_CHECKS_LATE),$(OWN_CHECKS)) \
	    || echo "own checks beside sign-off" > $(SIGNOFF_STATUS)/early

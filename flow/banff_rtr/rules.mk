# ----------------------------------------------------------------------------
# rules.mk
# Views, synthesis, layout and reports of the top
# ----------------------------------------------------------------------------

ifeq ($(filter %tools/flow.mk,$(MAKEFILE_LIST)),)
include tools/flow.mk
endif

BUILD_DIR ?= $(abspath build)
DEPTH     ?= 5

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

.PHONY: abstract-tile synth-top floorplan-top floorplan-fault place-top groute-top cts-top clock-report-top \
        route-top report-top views-top picture-top check-floorplan

# ============================================================================
# Tile views
# ============================================================================

# Views come from the routed tile once it is there, and from the placed tile
# before. A routed tile's views carry its tree's delay on the clock pin.
TILE_RESULTS_DIR ?= $(BUILD_DIR)/banff_tile/flow/results/asap7/banff_tile/base
TILE_REPORTS_DIR ?= $(BUILD_DIR)/banff_tile/flow/reports/asap7/banff_tile/base
TILE_VIEW_DB     ?= $(firstword $(wildcard $(TILE_RESULTS_DIR)/6_final.odb) \
                               $(TILE_RESULTS_DIR)/3_3_place_gp.odb)
TILE_VIEW_SDC    ?= constraints/banff_tile.func.sdc

# The views, the scan order and the clock report read one copy of the tile's
# database, taken with its extraction and final reports, so that a tile run
# in progress cannot give them two layouts. The reports are taken only with
# a routed tile.
TILE_COPY_DIR := $(RTR_VIEWS_DIR)/tile
TILE_COPY     := $(TILE_COPY_DIR)/banff_tile.odb

# The copy is made again whenever the chosen database changes, whatever the
# files' dates say, and only files whose content differs are replaced, so
# that the views and the top stand while the tile is unchanged.
$(RTR_VIEWS_DIR)/tile_source: FORCE
	@mkdir -p $(@D)
	@echo $(TILE_VIEW_DB) | cmp -s - $@ || echo $(TILE_VIEW_DB) > $@

$(TILE_COPY): $(TILE_VIEW_DB) $(RTR_VIEWS_DIR)/tile_source
	rm -rf $(@D).next
	mkdir -p $(@D).next $(@D)
	cp $< $(@D).next/banff_tile.odb
	if [ -f $(basename $<).spef ]; then \
	    cp $(basename $<).spef $(@D).next/banff_tile.spef; \
	    for corner in slow fast; do \
	        if [ -f $(TILE_REPORTS_DIR)/final_$$corner.txt ]; then \
	            cp $(TILE_REPORTS_DIR)/final_$$corner.txt $(@D).next/; fi; \
	    done; \
	fi
	echo $< > $(@D).next/source.txt
	$(call keep_changed,$(@D).next,$(@D))

# The synthesis rule below adds the tile's own view to SLOW_LIBS, so the
# views take a copy made before that.
TILE_SLOW_LIBS := $(SLOW_LIBS)
TILE_FAST_LIBS := $(foreach vt,R L,$(sort $(wildcard \
                    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_FF_nldm_2[0-2]*.lib*)))
TILE_TYP_LIBS  := $(foreach vt,R L,$(sort $(wildcard \
                    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_TT_nldm_2[0-2]*.lib*)))

RTR_VIEWS := $(RTR_VIEWS_DIR)/banff_tile.lef \
             $(RTR_VIEWS_DIR)/banff_tile_ss.lib \
             $(RTR_VIEWS_DIR)/banff_tile_ff.lib \
             $(RTR_VIEWS_DIR)/banff_tile_tt.lib

abstract-tile: $(RTR_VIEWS)

# A driving cell in the SDC would add its delay to every arc of the views.
$(RTR_VIEWS_DIR)/banff_tile.sdc: $(call content_of,tile_view_sdc,$(TILE_VIEW_SDC))
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $(TILE_VIEW_SDC) > $@

# Each view is written into next/ and replaces the kept one only where it
# differs, so that the top's synthesis and layout stand on unchanged views.
TILE_VIEW_ENV = NUM_CORES=$(RTR_CORES) PLATFORM_DIR=$(ASAP7_DIR) TILE_DB=$(TILE_COPY) \
                TILE_VIEW_SDC=$(RTR_VIEWS_DIR)/banff_tile.sdc TILE_VIEW_OUT=$(@D)/next/$(@F)

keep_view = cmp -s $(@D)/next/$(@F) $@ || cp $(@D)/next/$(@F) $@

RTR_ABSTRACT_TCL := $(call content_of,abstract_tcl,flow/banff_rtr/abstract.tcl)

$(RTR_VIEWS_DIR)/banff_tile.lef: $(TILE_COPY) $(RTR_ABSTRACT_TCL)
	@mkdir -p $(@D)/next
	$(TILE_VIEW_ENV) TILE_VIEW=lef \
	    $(OPENROAD_EXE) -exit flow/banff_rtr/abstract.tcl > $(@D)/lef.log 2>&1 \
	    || (tail -20 $(@D)/lef.log; exit 1)
	$(keep_view)
	cmp -s $(@D)/next/banff_tile.def $(@D)/banff_tile.def \
	    || cp $(@D)/next/banff_tile.def $(@D)/banff_tile.def

$(RTR_VIEWS_DIR)/banff_tile_ss.lib: $(TILE_COPY) $(RTR_VIEWS_DIR)/banff_tile.sdc $(RTR_ABSTRACT_TCL)
	@mkdir -p $(@D)/next
	$(TILE_VIEW_ENV) TILE_VIEW=ss TILE_VIEW_LIBS="$(TILE_SLOW_LIBS)" \
	    $(OPENROAD_EXE) -exit flow/banff_rtr/abstract.tcl > $(@D)/ss.log 2>&1 \
	    || (tail -20 $(@D)/ss.log; exit 1)
	$(keep_view)

$(RTR_VIEWS_DIR)/banff_tile_ff.lib: $(TILE_COPY) $(RTR_VIEWS_DIR)/banff_tile.sdc $(RTR_ABSTRACT_TCL)
	@mkdir -p $(@D)/next
	$(TILE_VIEW_ENV) TILE_VIEW=ff TILE_VIEW_LIBS="$(TILE_FAST_LIBS)" \
	    $(OPENROAD_EXE) -exit flow/banff_rtr/abstract.tcl > $(@D)/ff.log 2>&1 \
	    || (tail -20 $(@D)/ff.log; exit 1)
	$(keep_view)

$(RTR_VIEWS_DIR)/banff_tile_tt.lib: $(TILE_COPY) $(RTR_VIEWS_DIR)/banff_tile.sdc $(RTR_ABSTRACT_TCL)
	@mkdir -p $(@D)/next
	$(TILE_VIEW_ENV) TILE_VIEW=tt TILE_VIEW_LIBS="$(TILE_TYP_LIBS)" \
	    $(OPENROAD_EXE) -exit flow/banff_rtr/abstract.tcl > $(@D)/tt.log 2>&1 \
	    || (tail -20 $(@D)/tt.log; exit 1)
	$(keep_view)

# ============================================================================
# Synthesis
# ============================================================================

# The tile is a black box here: its slow view takes the place of its RTL.
synth-top: $(RTR_SYNTH_DIR)/banff_rtr.v

$(RTR_SYNTH_DIR)/synth.stamp: SLOW_LIBS += $(RTR_VIEWS_DIR)/banff_tile_ss.lib
$(RTR_SYNTH_DIR)/synth.stamp: CELL_LEFS += $(RTR_VIEWS_DIR)/banff_tile.lef
$(RTR_SYNTH_DIR)/synth.stamp: NUM_CORES := $(RTR_CORES)
$(RTR_SYNTH_DIR)/synth.stamp: $(call content_of,top_synth,$(RTR_RTL) $(RTR_SDC) tools/synth.tcl tools/flow.mk) \
                              $(RTR_VIEWS)
	rm -rf $(@D)/next
	mkdir -p $(@D)/next
	$(call synthesize,banff_rtr,$(DEPTH),$(RTR_SDC),$(@D)/next,$(RTR_RTL)) \
	    > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	$(call keep_changed,$(@D)/next,$(@D))
	touch $@
	@grep -h "^cells\|^registers\|^area" $(@D)/banff_rtr.results.rpt

$(RTR_SYNTH_DIR)/banff_rtr.v: $(RTR_SYNTH_DIR)/synth.stamp ;

# ============================================================================
# Floorplan and placement
# ============================================================================

floorplan-top: $(RTR_PLAN_DIR)/floorplan.mk

$(RTR_PLAN_DIR)/floorplan.mk: $(RTR_SYNTH_DIR)/banff_rtr.v $(RTR_VIEWS_DIR)/banff_tile.lef \
                              $(call content_of,top_floorplan,flow/banff_rtr/floorplan.py)
	@mkdir -p $(@D)/next
	$(PYTHON) flow/banff_rtr/floorplan.py --tile-lef $(RTR_VIEWS_DIR)/banff_tile.lef \
	    --synth-cells $(RTR_SYNTH_DIR)/banff_rtr.cells.rpt $(addprefix --lef ,$(CELL_LEFS)) \
	    --out $(@D)/next > $(@D)/next/outline.txt
	cat $(@D)/next/outline.txt
	$(call keep_changed,$(@D)/next,$(@D))

# The outline's fit check, seen to fail on a strip with 15% more cells than
# the synthesized one: each count and area of the cell report is multiplied
# by 1.15. The strip starts at 60.7%, so a tenth more still fits under 68%.
RTR_PLAN_FAULT_DIR := $(RTR_BUILD_DIR)/floorplan_fault

floorplan-fault: $(RTR_SYNTH_DIR)/banff_rtr.v $(RTR_VIEWS_DIR)/banff_tile.lef
	rm -rf $(RTR_PLAN_FAULT_DIR)
	mkdir -p $(RTR_PLAN_FAULT_DIR)
	awk 'NF == 3 && $$3 ~ /_ASAP7_75t_(R|L|SL)$$/ { printf "%d %.4f %s\n", $$1 * 1.15 + 0.5, $$2 * 1.15, $$3; next } \
	     { print }' $(RTR_SYNTH_DIR)/banff_rtr.cells.rpt > $(RTR_PLAN_FAULT_DIR)/cells.rpt
	! $(PYTHON) flow/banff_rtr/floorplan.py --tile-lef $(RTR_VIEWS_DIR)/banff_tile.lef \
	    --synth-cells $(RTR_PLAN_FAULT_DIR)/cells.rpt $(addprefix --lef ,$(CELL_LEFS)) \
	    --out $(RTR_PLAN_FAULT_DIR)/plan > $(RTR_PLAN_FAULT_DIR)/outline.txt 2> $(RTR_PLAN_FAULT_DIR)/error.txt
	cat $(RTR_PLAN_FAULT_DIR)/error.txt
	grep -q "more than 68%" $(RTR_PLAN_FAULT_DIR)/error.txt
	@echo "$@: the fit check failed on the larger strip"

# The flow starts from the synthesized netlist. A new netlist or outline,
# or a change to the layout's settings or to a script that the flow sources
# on the way to the routed top, starts the layout afresh, and -o keeps the
# flow from synthesizing again. The reports, the views and the timing ECO
# stage (timing_eco.mk) are left out, since they change no layout of the flow.
RTR_LAYOUT_SCRIPTS := flow/banff_rtr/config.mk \
                      $(addprefix flow/scripts/,scan_swap.tcl scan_stitch.tcl scan_links.tcl spare_cells.tcl \
                                               cluster_logic.tcl) \
                      $(filter-out $(addprefix flow/banff_rtr/,abstract.tcl clock_report.tcl eco_route.tcl \
                                       global_route.tcl ir_estimate.tcl picture.tcl report_cts.tcl \
                                       report_final.tcl report_place.tcl strip_use.tcl timing_eco.tcl \
                                       write_odb.tcl),$(sort $(wildcard flow/banff_rtr/*.tcl)))

# The flow's copy of the constraints keeps the DIM_MAP paths at one cycle
# up to the tree, as synthesis does (banff_rtr.func.sdc).
$(RTR_RESULTS)/1_2_yosys.v: $(RTR_SYNTH_DIR)/banff_rtr.v $(RTR_PLAN_DIR)/floorplan.mk \
                            $(call content_of,top_sdc,$(RTR_SDC)) \
                            $(call content_of,top_layout,$(RTR_LAYOUT_SCRIPTS))
	rm -rf $(RTR_FLOW_DIR)
	mkdir -p $(@D)
	cp $(RTR_SYNTH_DIR)/banff_rtr.v $@
	(echo 'set ::dim_map_cycles 1'; cat $(RTR_SDC)) > $(@D)/1_2_yosys.sdc

RTR_FLOW = $(MAKE) -j 1 -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(abspath flow/banff_rtr/config.mk) \
           WORK_HOME=$(RTR_FLOW_DIR) RTR_BUILD_DIR=$(RTR_BUILD_DIR) \
           TILE_VIEWS=$(RTR_VIEWS_DIR) SDC_FILE=$(abspath $(RTR_SDC)) \
           NUM_CORES=$(RTR_CORES) RTR_TREE_LIMITS="$(RTR_TREE_LIMITS)" \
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
# Clock tree
# ============================================================================

# Trunk, spines and the strip's tree on the placed top, timing repair on the
# built tree, then the timing of each corner in a session of its own
cts-top: $(RTR_RESULTS)/1_2_yosys.v
	$(RTR_FLOW) cts
	$(RTR_FLOW) run RUN_SCRIPT=$(abspath flow/banff_rtr/report_cts.tcl) CORNERS=slow \
	    RUN_LOG_NAME_STEM=4_2_report_cts_slow > /dev/null
	$(RTR_FLOW) run RUN_SCRIPT=$(abspath flow/banff_rtr/report_cts.tcl) CORNERS=fast \
	    RUN_LOG_NAME_STEM=4_2_report_cts_fast > /dev/null
	@cat $(RTR_REPORTS)/cts_timing_slow.txt $(RTR_REPORTS)/cts_timing_fast.txt

# Insertion and skew at each corner, with the tile's view of that corner and
# the insertion from the copy of the tile's own final report of it. The
# third argument names the database: 4_cts on estimated wires, or 6_final
# on its extraction.
rtr_clock_report = $(RTR_FLOW) run RUN_SCRIPT=$(abspath flow/banff_rtr/clock_report.tcl) \
                   CORNERS=$(1) TILE_VIEW_LIB=$(RTR_VIEWS_DIR)/banff_tile_$(2).lib \
                   TILE_CLOCK_REPORT=$(TILE_COPY_DIR)/final_$(1).txt CLOCK_REPORT_STAGE=$(3) \
                   RUN_LOG_NAME_STEM=$(if $(filter 4_cts,$(3)),4_3,6)_clock_report_$(1) > /dev/null

clock-report-top: $(RTR_RESULTS)/4_cts.odb
	$(call rtr_clock_report,slow,ss,4_cts)
	$(call rtr_clock_report,fast,ff,4_cts)
	@cat $(RTR_REPORTS)/clock_report_slow.txt

# ============================================================================
# Routing and finish
# ============================================================================

# The tile's GDS for the merge, with the kit's cells left empty so that
# their shapes are read once, from the kit
RTR_TILE_GDS := $(RTR_VIEWS_DIR)/banff_tile.gds

$(RTR_TILE_GDS): $(TILE_RESULTS_DIR)/6_final.gds $(call content_of,tile_gds,flow/banff_rtr/tile_gds.py)
	@mkdir -p $(@D)
	$(PYTHON) flow/banff_rtr/tile_gds.py --tile $< --out $@ \
	    $(addprefix --kit ,$(wildcard $(ASAP7_DIR)/gds/asap7sc7p5t_28_[RL]_*.gds))

RTR_CONGESTION := $(RTR_BUILD_DIR)/banff_rtr_congestion.png

# Global route and its congestion map, then detailed route, fill, final
# DEF, extraction and GDS. Global routing stops on overflow, and the
# detailed route must leave no marker.
route-top: $(RTR_RESULTS)/1_2_yosys.v $(RTR_TILE_GDS)
	$(RTR_FLOW) grt
	ODB_FILE=$(RTR_RESULTS)/5_1_grt.odb DEF_FILE=$(RTR_RESULTS)/5_1_grt.def \
	    $(RTR_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl \
	    RUN_LOG_NAME_STEM=5_1_grt_def > /dev/null
	$(PYTHON) flow/banff_rtr/congestion_map.py --def $(RTR_RESULTS)/5_1_grt.def \
	    --guides $(RTR_RESULTS)/route.guide --tech-lef $(TECH_LEF) \
	    --macro-lef $(RTR_VIEWS_DIR)/banff_tile.lef \
	    --png $(RTR_CONGESTION) --report $(RTR_REPORTS)/route_congestion.rpt
	@grep -h "GRT-9038\|GRT-9010\|GRT-9011" $(RTR_LOGS)/5_1_grt.log | tail -3
	@head -14 $(RTR_REPORTS)/route_congestion.rpt
	$(RTR_FLOW) finish
	@test -s $(RTR_RESULTS)/6_final.def && test -s $(RTR_RESULTS)/6_final.gds
	@test -f $(RTR_REPORTS)/5_route_drc.rpt
	@if grep -q "violation type" $(RTR_REPORTS)/5_route_drc.rpt; then \
	    echo "route-top: the detailed route left markers" >&2; exit 1; fi

# Final timing on extracted parasitics with the tile's views, one corner to
# a session as at sign-off, the clock on the routed top, and a picture
RTR_PICTURE := $(RTR_BUILD_DIR)/banff_rtr.png

report-top: route-top timing-eco-top
	rm -f $(RTR_REPORTS)/final_*.txt $(RTR_REPORTS)/clock_report_final_*.txt
	$(foreach corner,slow fast,$(RTR_FLOW) run \
	    RUN_SCRIPT=$(abspath flow/banff_rtr/report_final.tcl) \
	    RUN_LOG_NAME_STEM=6_report_top_$(corner) CORNERS=$(corner) > /dev/null &&) true
	$(call rtr_clock_report,slow,ss,6_final)
	$(call rtr_clock_report,fast,ff,6_final)
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(RTR_VIEWS_DIR)/banff_tile.lef" \
	PICTURE_DEF=$(RTR_RESULTS)/6_final.def PICTURE_OUT=$(RTR_PICTURE) \
	PICTURE_LAYERS="M1 M2 M3 M4 M5 M6 M7" QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -threads $(RTR_CORES) -exit flow/banff_rtr/picture.tcl \
	    > $(RTR_BUILD_DIR)/picture_final.log 2>&1 \
	    || (tail -20 $(RTR_BUILD_DIR)/picture_final.log; exit 1)
	@paste $(RTR_REPORTS)/final_slow.txt $(RTR_REPORTS)/final_fast.txt
	@tail -n +6 $(RTR_REPORTS)/clock_report_final_slow.txt
	@echo "picture $(RTR_PICTURE)"

# ============================================================================
# Picture and checks
# ============================================================================

picture-top: $(RTR_BUILD_DIR)/banff_rtr_place.png

$(RTR_BUILD_DIR)/banff_rtr_place.png: $(RTR_RESULTS)/3_place.def \
                                      $(call content_of,top_picture,flow/banff_rtr/picture.tcl)
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(RTR_VIEWS_DIR)/banff_tile.lef" \
	PICTURE_DEF=$< PICTURE_OUT=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -threads $(RTR_CORES) -exit flow/banff_rtr/picture.tcl \
	    > $(RTR_BUILD_DIR)/picture.log 2>&1 || (tail -20 $(RTR_BUILD_DIR)/picture.log; exit 1)

# Each level's spare cell groups, drawn over its partitions
SPARE_PICTURES := $(BUILD_DIR)/pictures
PYTHON_EXE     ?= python3

.PHONY: spare-pictures

spare-pictures:
	@mkdir -p $(SPARE_PICTURES)
	$(PYTHON_EXE) scripts/spare_map.py --def $(RTR_RESULTS)/6_final.def \
	    $(addprefix --lef ,$(CELL_LEFS) $(RTR_VIEWS_DIR)/banff_tile.lef) \
	    --out $(SPARE_PICTURES)/banff_rtr_spares.png --width 1600
	$(PYTHON_EXE) scripts/spare_map.py --def $(TILE_RESULTS_DIR)/6_final.def \
	    $(addprefix --lef ,$(CELL_LEFS)) --out $(SPARE_PICTURES)/banff_tile_spares.png --width 400

# The top's spare cluster over the design's cells, from the placed top
.PHONY: spare-cluster-picture

spare-cluster-picture:
	@mkdir -p $(SPARE_PICTURES)
	$(PYTHON_EXE) scripts/spare_map.py --def $(RTR_RESULTS)/3_place.def --cluster \
	    $(addprefix --lef ,$(CELL_LEFS) $(RTR_VIEWS_DIR)/banff_tile.lef) \
	    --out $(SPARE_PICTURES)/banff_rtr_spare_cluster.png --width 1000

# The spare items read the routed top, or the placed one until it is routed.
RTR_FINAL_DEF ?= $(firstword $(wildcard $(RTR_RESULTS)/6_final.def) $(RTR_RESULTS)/3_place.def)

# $(call check_floorplan,TOP_DEF,TOP_FINAL_DEF,TILE_DEF)
check_floorplan = $(PYTHON) scripts/check_floorplan.py \
                  --top-def $(1) --top-final-def $(2) --tile-def $(3) \
                  --tile-start-def $(TILE_RESULTS_DIR)/3_3_place_gp.def \
                  --tile-lef $(RTR_VIEWS_DIR)/banff_tile.lef \
                  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS)) \
                  --top-config flow/banff_rtr/config.mk \
                  --tile-config flow/banff_tile/config.mk \
                  --sources $(RTR_PLAN_DIR)/power_sources.toml

check-floorplan:
	$(call check_floorplan,$(RTR_RESULTS)/3_place.def,$(RTR_FINAL_DEF),$(RTR_VIEWS_DIR)/banff_tile.def)

# Deliberate faults, each passing only when the check fails, and fails on
# its own item:
#   check-floorplan-fault          the tile's southwest spare group moved 27 um
#                                  east and 47.25 um north, which leaves the
#                                  row sites in that corner out of reach
#   check-floorplan-cluster-fault  the AND5 of the top's cluster group 6
#                                  moved 20 um east, which leaves its place in
#                                  the cluster without one
#   check-floorplan-share-fault    the top's cluster group 0 placed twice, the
#                                  copy under the name of group 900, which
#                                  takes the share off the stated one
FLOORPLAN_FAULT_DIR ?= $(RTR_BUILD_DIR)/floorplan_fault

# $(call expect_failure,DIR,ITEM)
expect_failure = echo $$? > $(1)/status; \
                 grep "^FAIL  $(2)" $(1)/check.txt \
                 && grep -q "of the checks failed$$" $(1)/check.txt && grep -qx 1 $(1)/status \
                 || { echo "$@: the check did not fail on $(2)" >&2; exit 1; }

.PHONY: check-floorplan-fault check-floorplan-cluster-fault check-floorplan-share-fault

check-floorplan-fault:
	@mkdir -p $(FLOORPLAN_FAULT_DIR)
	awk '$$1 == "-" && $$2 ~ /^spare_g000_/ && $$5 == "PLACED" { $$7 += 27000; $$8 += 47250; moved++ } \
	     { print } END { exit moved == 0 }' \
	    $(RTR_VIEWS_DIR)/banff_tile.def > $(FLOORPLAN_FAULT_DIR)/banff_tile.def
	$(call check_floorplan,$(RTR_RESULTS)/3_place.def,$(RTR_FINAL_DEF),$(FLOORPLAN_FAULT_DIR)/banff_tile.def) \
	    > $(FLOORPLAN_FAULT_DIR)/check.txt; $(call expect_failure,$(FLOORPLAN_FAULT_DIR),tile spare reach)

check-floorplan-cluster-fault: FLOORPLAN_FAULT_DIR := $(RTR_BUILD_DIR)/floorplan_fault_cluster
check-floorplan-cluster-fault:
	@mkdir -p $(FLOORPLAN_FAULT_DIR)
	awk '$$1 == "-" && $$2 == "spare_c006_and5_0" && ($$5 == "PLACED" || $$5 == "FIXED") { $$7 += 20000; moved++ } \
	     { print } END { exit moved == 0 }' \
	    $(RTR_RESULTS)/3_place.def > $(FLOORPLAN_FAULT_DIR)/banff_rtr.def
	$(call check_floorplan,$(FLOORPLAN_FAULT_DIR)/banff_rtr.def,$(FLOORPLAN_FAULT_DIR)/banff_rtr.def,$(RTR_VIEWS_DIR)/banff_tile.def) \
	    > $(FLOORPLAN_FAULT_DIR)/check.txt; $(call expect_failure,$(FLOORPLAN_FAULT_DIR),top cluster reach and5)

check-floorplan-share-fault: FLOORPLAN_FAULT_DIR := $(RTR_BUILD_DIR)/floorplan_fault_share
check-floorplan-share-fault:
	@mkdir -p $(FLOORPLAN_FAULT_DIR)
	awk '{ print } $$1 == "-" && $$2 ~ /^spare_c000_/ && ($$5 == "PLACED" || $$5 == "FIXED") { sub(/spare_c000_/, "spare_c900_"); print; copied++ } \
	     END { exit copied == 0 }' \
	    $(RTR_RESULTS)/3_place.def > $(FLOORPLAN_FAULT_DIR)/banff_rtr.def
	$(call check_floorplan,$(FLOORPLAN_FAULT_DIR)/banff_rtr.def,$(FLOORPLAN_FAULT_DIR)/banff_rtr.def,$(RTR_VIEWS_DIR)/banff_tile.def) \
	    > $(FLOORPLAN_FAULT_DIR)/check.txt; $(call expect_failure,$(FLOORPLAN_FAULT_DIR),top spare share)

# Stage delay of each kind of the spare cluster at the slow corner: the
# kind drives 10 um of wire on the flow's signal estimate into the design's
# most common gate, behind a buffer as far ahead
.PHONY: spare-delay

spare-delay:
	$(RTR_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/spare_delay.tcl) RUN_LOG_NAME_STEM=spare_delay \
	    SPARE_DELAY_WIRE=10 SPARE_DELAY_DRIVER=BUFx2_ASAP7_75t_L SPARE_DELAY_LOAD=AO32x1_ASAP7_75t_R \
	    > /dev/null || (tail -20 $(RTR_LOGS)/spare_delay.log; exit 1)
	@cat $(RTR_REPORTS)/spare_delay.rpt

# ============================================================================
# Top views
# ============================================================================

# The routed top's LEF and its Liberty at each corner, each in a session of
# its own, with the tile's view of the same corner inside it
TOP_VIEWS_DIR := $(RTR_BUILD_DIR)/views
TOP_VIEWS     := $(addprefix $(TOP_VIEWS_DIR)/banff_rtr, .lef _ss.lib _ff.lib _tt.lib)

views-top: $(TOP_VIEWS)

$(TOP_VIEWS_DIR)/banff_rtr.sdc: $(call content_of,top_view_sdc,$(RTR_SDC))
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $(RTR_SDC) > $@

TOP_VIEW_ENV = NUM_CORES=$(RTR_CORES) PLATFORM_DIR=$(ASAP7_DIR) VIEW_CELL=banff_rtr \
               TILE_DB=$(RTR_RESULTS)/6_final.odb VIEW_SPEF=$(RTR_RESULTS)/6_final.spef \
               TILE_VIEW_SDC=$(TOP_VIEWS_DIR)/banff_rtr.sdc TILE_VIEW_OUT=$@

$(TOP_VIEWS_DIR)/banff_rtr.lef: $(RTR_RESULTS)/6_final.odb $(RTR_ABSTRACT_TCL)
	@mkdir -p $(@D)
	$(TOP_VIEW_ENV) TILE_VIEW=lef \
	    $(OPENROAD_EXE) -exit flow/banff_rtr/abstract.tcl > $(@D)/lef.log 2>&1 \
	    || (tail -20 $(@D)/lef.log; exit 1)

$(TOP_VIEWS_DIR)/banff_rtr_%.lib: $(RTR_RESULTS)/6_final.odb $(TOP_VIEWS_DIR)/banff_rtr.sdc \
                                  $(RTR_ABSTRACT_TCL)
	$(TOP_VIEW_ENV) TILE_VIEW=$* \
	    TILE_VIEW_LIBS="$(TILE_$(call corner_libs,$*)_LIBS) $(RTR_VIEWS_DIR)/banff_tile_$*.lib" \
	    $(OPENROAD_EXE) -exit flow/banff_rtr/abstract.tcl > $(@D)/$*.log 2>&1 \
	    || (tail -20 $(@D)/$*.log; exit 1)

corner_libs = $(if $(filter ss,$(1)),SLOW,$(if $(filter ff,$(1)),FAST,TYP))

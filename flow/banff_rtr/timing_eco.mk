# ----------------------------------------------------------------------------
# timing_eco.mk
# Last timing repair of the routed top, on sign-off's extraction
# ----------------------------------------------------------------------------

.PHONY: timing-eco-top

# ============================================================================
# Settings
# ============================================================================

# Targets in ps by class of end (class, hold at FF, setup at SS), on the
# extraction that sign-off runs. Each stands 0.5 ps above the release bars
# of +2 ps hold and +10 ps setup in sign-off's slack, or above +2 ps in the
# flat run where that reads the class lower than sign-off does. On sign-off's
# extraction the flat run reads hold 3.4 ps lower at the tile pins, and
# setup 22.8 ps and hold 13.1 ps lower at the output ports (runs/R027).
TIMING_ECO_TARGETS ?= input 2.5 10.5 tile 6.0 10.5 strip 2.5 10.5 output 15.6 25.3
# Ends that the flat run reads lower than sign-off, end by end, from the
# comparison run of runs/R030 (scripts/end_gaps.py): each has a target of
# at least the flat bar of +2 ps, half a ps above it, plus its gap. There,
# four strip registers fed by the credit inputs of ports 0 and 5 read hold
# 7.6 to 8.0 ps lower in the flat run, beyond the input class's gap.
TIMING_ECO_END_GAPS  ?= flow/banff_rtr/end_gaps.txt
TIMING_ECO_FLAT_FLOOR ?= 2.5
# Modes of the passes in turn. The loop ends once both modes have a pass
# with nothing to mend. Where the passes run out first, the last DEF still
# goes to the judge, whose slack the flow's slack check holds to 0, and
# short_ends.txt says so: the hold mends of shift mode at the tile pins can
# cost func mode's setup there, and each mode's pass undoes part of the
# other's (runs/R034). The passes therefore end on func mode, whose setup
# mends at the tile pins keep shift mode's hold there above its target:
# after R034's seventh pass, a func pass, setup at SS read +8.3 ps, func
# hold +2.5 ps and shift hold +2.6 ps.
# A setup pass ("setup") times func mode at SS alone and mends setup alone,
# with the repair below; func and shift passes after it mend hold at FF
# again. R038 tried setup passes and kept none (runs/R038).
TIMING_ECO_MODES   ?= func shift func shift func shift func

# Setup ends on logic paths get the repair's sizing and buffering in each
# setup pass (1), or are only reported (0), up to TIMING_ECO_REPAIR_MARGIN
# ps of setup; TIMING_ECO_REPAIR_KEEP_REGISTERS holds registers at their
# size and TIMING_ECO_REPAIR_ARGS adds options. Aimed at the class targets
# with both corners loaded, the repair took on the port paths into the
# tiles too, which no sizing mends, and its first pass had not ended after
# 2.5 hours (R037). Aimed at 3 ps at the slow corner alone it takes the
# strip's short logic paths: on R037's final DEF it raised setup at SS
# from -6.3 to +1.9 ps with 13 larger gates and 2 pin swaps, in about 4
# minutes. On R038's routed DEF its larger registers found no place among
# their held neighbours, and without them the patch left the strip at
# -28.9 ps, so it is off (runs/R038).
TIMING_ECO_REPAIR_SETUP  ?= 0
TIMING_ECO_REPAIR_MARGIN ?= 3.0
TIMING_ECO_REPAIR_KEEP_REGISTERS ?= 0
TIMING_ECO_REPAIR_ARGS   ?=

TIMING_ECO_DIR   := $(RTR_BUILD_DIR)/timing_eco
TIMING_ECO_STAMP := $(TIMING_ECO_DIR)/done.stamp
TIMING_ECO_LEFS   = $(TECH_LEF) $(CELL_LEFS) $(RTR_VIEWS_DIR)/banff_tile.lef
TIMING_ECO_KIT_GDS := $(ASAP7_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                      $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds

TIMING_ECO_SCRIPTS := $(call content_of,timing_eco,flow/banff_rtr/timing_eco.tcl \
                        flow/banff_rtr/eco_route.tcl scripts/splice_def.py scripts/patch_drop.py \
                        scripts/handoff_extract.tcl flow/banff_rtr/write_odb.tcl \
                        flow/banff_rtr/timing_eco.mk $(TIMING_ECO_END_GAPS))

# Extraction and timing run in openroad, as at sign-off, so that the SPEF
# is sign-off's and the slack agrees with sign-off's (runs/R027).
# $(call timing_eco_extract,DEF,SPEF)
timing_eco_extract = NUM_CORES=$(RTR_CORES) PLATFORM_DIR=$(ASAP7_DIR) \
                     EXTRACT_LEFS="$(TIMING_ECO_LEFS)" EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) \
                     openroad -no_splash -no_init -exit scripts/handoff_extract.tcl

# $(call timing_eco_time,DEF,SPEF,MODE,CORNERS,PASS,DIR[,SETUP_PASS])
timing_eco_time = NUM_CORES=$(RTR_CORES) ECO_LEFS="$(TIMING_ECO_LEFS)" ECO_BASE_DEF=$(1) \
                  ECO_SETUP_PASS=$(if $(7),$(7),0) \
                  ECO_SLOW_LIBS="$(TILE_SLOW_LIBS) $(RTR_VIEWS_DIR)/banff_tile_ss.lib" \
                  ECO_FAST_LIBS="$(TILE_FAST_LIBS) $(RTR_VIEWS_DIR)/banff_tile_ff.lib" \
                  ECO_SPEF=$(2) ECO_SDC=$(abspath constraints/banff_rtr.$(3).sdc) ECO_MODE=$(3) \
                  ECO_CORNERS="$(4)" ECO_PASS=$(5) ECO_TARGETS="$(TIMING_ECO_TARGETS)" \
                  ECO_PATCH=$(6)/patch.tcl ECO_SUMMARY=$(6)/summary.txt PLATFORM_DIR=$(ASAP7_DIR) \
                  ECO_END_GAPS=$(TIMING_ECO_END_GAPS) ECO_FLAT_FLOOR=$(TIMING_ECO_FLAT_FLOOR) \
                  ECO_REPAIR_SETUP=$(TIMING_ECO_REPAIR_SETUP) ECO_REPAIR_MARGIN=$(TIMING_ECO_REPAIR_MARGIN) \
                  ECO_REPAIR_KEEP_REGISTERS=$(TIMING_ECO_REPAIR_KEEP_REGISTERS) \
                  ECO_REPAIR_ARGS="$(TIMING_ECO_REPAIR_ARGS)" \
                  ECO_SIGNAL_LAYERS=M2-M7 \
                  openroad -no_splash -no_init -exit flow/banff_rtr/timing_eco.tcl

# ============================================================================
# Passes
# ============================================================================

# The flow's own final layout is kept as 6_flow.* once the flow has written
# it. Each pass extracts the current DEF as sign-off does, times it, writes
# a patch of mends, routes the patch's nets alone and splices them into the
# DEF. A pass that finds no short end ends the loop. The last DEF replaces
# the flow's 6_final.def, and its GDS, database and extraction follow it.
timing-eco-top: $(TIMING_ECO_STAMP)

$(TIMING_ECO_STAMP): $(RTR_RESULTS)/6_1_fill.odb $(TIMING_ECO_SCRIPTS) \
                     $(call content_of,timing_eco_sdc,$(RTR_SDC))
	@mkdir -p $(@D)
	cd $(RTR_RESULTS) && if [ ! -f 6_flow.def ] || [ 6_final.def -nt $@ ]; then \
	    for kind in def gds odb spef v; do cp 6_final.$$kind 6_flow.$$kind; done; fi
	rm -rf $(@D)/pass_* $(@D)/judge
	cp $(RTR_RESULTS)/6_flow.def $(@D)/current.def
	set -e; clean=0; pass=0; for mode in $(TIMING_ECO_MODES); do \
	    pass=$$((pass + 1)); dir=$(@D)/pass_$$pass; mkdir -p $$dir/logs; \
	    $(call timing_eco_extract,$(@D)/current.def,$$dir/extracted.spef) \
	        > $$dir/logs/extract.log 2>&1 || { tail -20 $$dir/logs/extract.log; exit 1; }; \
	    case $$mode in setup) sdc_mode=func; corners=slow; setup_pass=1;; \
	                   *) sdc_mode=$$mode; corners="slow fast"; setup_pass=0;; esac; \
	    $(call timing_eco_time,$(@D)/current.def,$$dir/extracted.spef,$$sdc_mode,$$corners,$$pass,$$dir,$$setup_pass) \
	        > $$dir/logs/timing.log 2>&1 || { tail -20 $$dir/logs/timing.log; exit 1; }; \
	    grep "^timing_eco:" $$dir/logs/timing.log; \
	    if ! grep -q "^\[eco_pin\|^set inst\|swapMaster\|^odb::" $$dir/patch.tcl; then \
	        clean=$$((clean + 1)); if [ $$clean -ge 2 ]; then break; fi; continue; fi; \
	    clean=0; \
	    tries=0; until ECO_LEFS="$(TIMING_ECO_LEFS)" ECO_BASE_DEF=$(@D)/current.def ECO_PATCH=$$dir/patch.tcl \
	    ECO_RESULTS=$$dir ECO_LAYERS=M2-M5 ECO_LOG=$$dir/logs/eco_route.log ECO_FILL_PREFIX=TIMING_FILL_$${pass}_ \
	        $(OPENROAD_EXE) -no_init -threads $(RTR_CORES) -exit flow/banff_rtr/eco_route.tcl \
	        > $$dir/logs/eco_route.log 2>&1; do \
	        tries=$$((tries + 1)); \
	        if [ $$tries -gt 4 ] || ! $(PYTHON) scripts/patch_drop.py --log $$dir/logs/eco_route.log \
	               --patch $$dir/patch.tcl --dropped $$dir/dropped.txt; then \
	            tail -20 $$dir/logs/eco_route.log; exit 1; fi; \
	        mv $$dir/logs/eco_route.log $$dir/logs/eco_route_$$tries.log; \
	    done; \
	    grep -h "^router markers\|^nets changed\|^added cells\|^resized cells" $$dir/eco_route.rpt; \
	    $(PYTHON) scripts/splice_def.py --base $(@D)/current.def --routed $$dir/eco_route.def \
	        --nets $$dir/eco_nets.txt --cells $$dir/eco_cells.txt --out $$dir/6_final.def \
	        --report $$dir/splice.rpt --keep 'clk*' --keep 'clock*' > $$dir/logs/splice.log; \
	    cp $$dir/6_final.def $(@D)/current.def; \
	done; rm -f $(@D)/short_ends.txt; test $$clean -ge 2 || { \
	    echo "timing-eco-top: short ends remain after $$pass passes, the judge's slack decides" \
	        | tee $(@D)/short_ends.txt >&2; }
	mkdir -p $(@D)/judge/logs
	$(call timing_eco_extract,$(@D)/current.def,$(@D)/judge/extracted.spef) \
	    > $(@D)/judge/logs/extract.log 2>&1 || { tail -20 $(@D)/judge/logs/extract.log; exit 1; }
	set -e; for mode in func shift; do for corner in slow fast; do \
	    mkdir -p $(@D)/judge/$${mode}_$$corner; \
	    $(call timing_eco_time,$(@D)/current.def,$(@D)/judge/extracted.spef,$$mode,$$corner,judge,$(@D)/judge/$${mode}_$$corner) \
	        > $(@D)/judge/logs/$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(@D)/judge/logs/$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(@D)/judge/*/summary.txt | awk 'NR == 1 || !/^mode/' > $(RTR_REPORTS)/timing_eco_classes.txt
	cat $(RTR_REPORTS)/timing_eco_classes.txt
	cp $(@D)/current.def $(RTR_RESULTS)/6_final.def
	cp $(@D)/judge/extracted.spef $(RTR_RESULTS)/6_final.spef
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(ASAP7_DIR)/KLayout/asap7.lyt --output $(RTR_RESULTS)/timing_eco.lyt \
	    --lef-files $(abspath $(TIMING_ECO_LEFS)) --reference-dir $$(cd $(RTR_RESULTS) && pwd -P)
	klayout -zz -rd design_name=banff_rtr -rd in_def=$$(cd $(RTR_RESULTS) && pwd -P)/6_final.def \
	    -rd in_files="$(TIMING_ECO_KIT_GDS) $(abspath $(RTR_TILE_GDS))" \
	    -rd seal_file= -rd out_file=$(abspath $(RTR_RESULTS))/6_final.gds \
	    -rd tech_file=$(abspath $(RTR_RESULTS))/timing_eco.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(@D)/merge.log 2>&1
	@grep -v "DEF UNITS does not match reader DBU" $(@D)/merge.log | grep "^Warning\|ERROR" \
	    > $(@D)/merge.faults || true
	@test -s $(RTR_RESULTS)/6_final.gds -a ! -s $(@D)/merge.faults || { \
	    echo "timing-eco-top: the GDS merge warned or failed" >&2; head -5 $(@D)/merge.faults >&2; false; }
	ECO_LEFS="$(TIMING_ECO_LEFS)" ECO_DEF=$(RTR_RESULTS)/6_final.def ECO_ODB=$(RTR_RESULTS)/6_final.odb \
	    ECO_VERILOG=$(RTR_RESULTS)/6_final.v \
	    $(OPENROAD_EXE) -no_init -exit flow/banff_rtr/write_odb.tcl > $(@D)/odb.log 2>&1 \
	    || { tail -20 $(@D)/odb.log; exit 1; }
	touch $@

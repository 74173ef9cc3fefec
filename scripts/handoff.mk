# ----------------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels
# ----------------------------------------------------------------------------

ifeq ($(filter %tools/flow.mk,$(MAKEFILE_LIST)),)
include tools/flow.mk
endif

BUILD_DIR ?= $(abspath build)

.PHONY: handoff handoff-spef handoff-spef-signoff scan-order handoff-inputs handoff-sdc \
        handoff-sdc-fault

# The hand-off only reads what the flow and the view targets have left, and
# never starts them: other runs may be using the same databases.
HANDOFF_DIR     ?= $(BUILD_DIR)/handoff
HANDOFF_THREADS := 4
HANDOFF_LEVELS  := banff_tile banff_rtr

# ============================================================================
# Inputs
# ============================================================================

HANDOFF_TILE_RESULTS ?= $(BUILD_DIR)/banff_tile/flow/results/asap7/banff_tile/base
HANDOFF_TOP_RESULTS  ?= $(BUILD_DIR)/banff_rtr/flow/results/asap7/banff_rtr/base
HANDOFF_TILE_VIEWS   ?= $(BUILD_DIR)/banff_rtr/abstract
HANDOFF_TOP_VIEWS    ?= $(BUILD_DIR)/banff_rtr/views

# The chain orders that the shift simulation counts its lengths from
HANDOFF_TILE_CHAINS = $(CHECK_TILE_CHAINS)
HANDOFF_TOP_CHAINS  = $(CHECK_TOP_CHAINS)

# The copy of the tile's database from which its views were written
HANDOFF_TILE_COPY ?= $(HANDOFF_TILE_VIEWS)/tile/banff_tile.odb

handoff_results_banff_tile := $(HANDOFF_TILE_RESULTS)
handoff_results_banff_rtr  := $(HANDOFF_TOP_RESULTS)
handoff_views_banff_tile   := $(HANDOFF_TILE_VIEWS)
handoff_views_banff_rtr    := $(HANDOFF_TOP_VIEWS)

HANDOFF_INPUTS := \
    $(foreach level,$(HANDOFF_LEVELS), \
        $(addprefix $(handoff_results_$(level))/6_final.,def gds v odb) \
        $(addprefix $(handoff_views_$(level))/$(level),.lef _ss.lib _tt.lib _ff.lib) \
        $(addprefix constraints/$(level).,func.sdc shift.sdc)) \
    $(HANDOFF_TILE_COPY)

HANDOFF_SCAN_INPUTS := $(HANDOFF_TILE_RESULTS)/6_final.v $(HANDOFF_TOP_RESULTS)/6_final.v \
                       $(HANDOFF_TILE_RESULTS)/6_final.odb $(HANDOFF_TILE_COPY) \
                       $(HANDOFF_TILE_RESULTS)/6_final.gds $(HANDOFF_TOP_RESULTS)/6_final.gds \
                       $(HANDOFF_TILE_CHAINS) $(HANDOFF_TOP_CHAINS)

# $(call handoff_need,FILES): every file is there and not empty
define handoff_need
	@missing=0; for file in $(1); do \
	    test -s $$file || { echo "handoff: $$file is missing" >&2; missing=1; }; done; \
	if [ $$missing = 1 ]; then \
	    echo "handoff: run the layout of both levels, make abstract-tile and make views-top first" >&2; \
	    exit 1; fi
endef

# The top was laid out with the tile's views, so the tile's final database
# must still be the one that they were written from.
define handoff_tile_current
	@cmp -s $(HANDOFF_TILE_COPY) $(HANDOFF_TILE_RESULTS)/6_final.odb || { \
	    echo "handoff: the tile's views were not written from its current 6_final.odb:" \
	         "run make abstract-tile and the top's layout" >&2; exit 1; }
endef

# The top's GDS holds the tile's, and its Liberty views hold the tile's, so
# each must be newer than what it took from the tile.
define handoff_top_after_tile
	@test $(HANDOFF_TOP_RESULTS)/6_final.gds -nt $(HANDOFF_TILE_RESULTS)/6_final.gds || { \
	    echo "handoff: the top's layout is older than the tile's: run the top's layout" >&2; exit 1; }
endef

# A folder without a manifest is a hand-off that did not finish.
handoff-inputs:
	rm -f $(HANDOFF_DIR)/manifest.txt
	$(call handoff_need,$(HANDOFF_INPUTS))
	$(handoff_tile_current)
	$(handoff_top_after_tile)
	@for view in banff_rtr.lef banff_rtr_ss.lib banff_rtr_tt.lib banff_rtr_ff.lib; do \
	    for source in $(HANDOFF_TOP_RESULTS)/6_final.odb \
	                  $(addprefix $(HANDOFF_TILE_VIEWS)/banff_tile,_ss.lib _tt.lib _ff.lib); do \
	        test $(HANDOFF_TOP_VIEWS)/$$view -nt $$source || { \
	            echo "handoff: $(HANDOFF_TOP_VIEWS)/$$view is older than $$source:" \
	                 "run make views-top" >&2; exit 1; }; done; done

# ============================================================================
# Parasitics
# ============================================================================

# One extraction a level, by the rules file and commands of sign-off's own,
# in openroad as at sign-off so that both give the same SPEF. The kit has
# one extraction corner, so SS, TT and FF are copies of it.
HANDOFF_KIT_LEFS := $(TECH_LEF) $(CELL_LEFS)
handoff_lefs_banff_tile := $(HANDOFF_KIT_LEFS)
handoff_lefs_banff_rtr  := $(HANDOFF_KIT_LEFS) $(HANDOFF_TILE_VIEWS)/banff_tile.lef

# $(call handoff_extract,LEVEL): extract again only where the layout, its
# LEFs or the script are newer than the SPEF
define handoff_extract
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs
	@spef=$(HANDOFF_DIR)/$(1)/$(1)_ss.spef; \
	for input in $(handoff_results_$(1))/6_final.def $(handoff_lefs_$(1)) scripts/handoff_extract.tcl; do \
	    test $$spef -nt $$input || { rm -f $$spef; break; }; done; \
	test -s $$spef || { \
	    echo "handoff: extracting $(1)"; \
	    NUM_CORES=$(HANDOFF_THREADS) PLATFORM_DIR=$(ASAP7_DIR) EXTRACT_LEFS="$(handoff_lefs_$(1))" \
	    EXTRACT_DEF=$(handoff_results_$(1))/6_final.def EXTRACT_SPEF=$$spef.next \
	        openroad -no_splash -no_init -exit scripts/handoff_extract.tcl \
	        > $(HANDOFF_DIR)/logs/$(1)_extract.log 2>&1 \
	        || { tail -20 $(HANDOFF_DIR)/logs/$(1)_extract.log; exit 1; }; \
	    mv $$spef.next $$spef; }
	cp $(HANDOFF_DIR)/$(1)/$(1)_ss.spef $(HANDOFF_DIR)/$(1)/$(1)_tt.spef
	cp $(HANDOFF_DIR)/$(1)/$(1)_ss.spef $(HANDOFF_DIR)/$(1)/$(1)_ff.spef
endef

handoff-spef: handoff-inputs
	$(call handoff_extract,banff_tile)
	$(call handoff_extract,banff_rtr)

# Each level's SPEF against the one that the last sign-off run of it timed,
# which must be of the same layout. Only the date line may differ.
HANDOFF_SIGNOFF ?= $(BUILD_DIR)/signoff

handoff-spef-signoff:
	@for level in $(HANDOFF_LEVELS); do \
	    ours=$(HANDOFF_DIR)/$$level/$${level}_ss.spef; theirs=$(HANDOFF_SIGNOFF)/$$level/parasitics/SS.spef; \
	    test -s $$ours || { echo "handoff: $$ours is missing: run make handoff" >&2; exit 1; }; \
	    test -s $$theirs || { echo "handoff: $$theirs is missing: run sign-off" >&2; exit 1; }; \
	    ours_sum=$$(grep -v '^\*DATE' $$ours | sha256sum); theirs_sum=$$(grep -v '^\*DATE' $$theirs | sha256sum); \
	    if [ "$$ours_sum" = "$$theirs_sum" ]; then \
	        echo "handoff: $$level SPEF equals sign-off's"; \
	    else echo "handoff: $$level SPEF differs from $$theirs" >&2; exit 1; fi; done

# ============================================================================
# Constraints
# ============================================================================

# The committed SDCs take the reference of their port delays from sign-off's
# helper, which measures the tree when they are read. The delivered ones
# carry the reference register that the helper picks in the final layout,
# with this hand-off's SPEF at every corner, and each must read back in
# OpenROAD exactly as the committed one reads at sign-off.
HANDOFF_SDC_HELPER := /opt/signoff/sdc.tcl
HANDOFF_SDC_LEVELS ?= $(HANDOFF_LEVELS)
HANDOFF_CORNERS    := ss tt ff
HANDOFF_MODES      := func shift

handoff_corner_libs = $(foreach vt,R L,$(sort $(wildcard \
    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_$(call handoff_upper,$(1))_nldm_2[0-2]*.lib*)))
handoff_sdc_libs_banff_tile = $(call handoff_corner_libs,$(1))
handoff_sdc_libs_banff_rtr  = $(call handoff_corner_libs,$(1)) $(HANDOFF_TILE_VIEWS)/banff_tile_$(1).lib

handoff_sdc_inputs = $(handoff_results_$(1))/6_final.def $(handoff_lefs_$(1)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc_libs_$(1),$(corner))) \
    $(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc)

handoff_sdc_env = NUM_CORES=$(HANDOFF_THREADS) CONSTRAINTS_CORNERS="$(HANDOFF_CORNERS)" \
    CONSTRAINTS_LEFS="$(handoff_lefs_$(1))" CONSTRAINTS_DEF=$(handoff_results_$(1))/6_final.def \
    CONSTRAINTS_HELPER=$(HANDOFF_SDC_HELPER) \
    $(foreach corner,$(HANDOFF_CORNERS),CONSTRAINTS_LIBS_$(corner)="$(call handoff_sdc_libs_$(1),$(corner))" \
        CONSTRAINTS_SPEF_$(corner)=$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef)

handoff_sdc_run = $(call handoff_sdc_env,$(1)) openroad -no_splash -no_init -threads $(HANDOFF_THREADS) \
    -exit scripts/handoff_constraints.tcl

# $(call handoff_sdc,LEVEL): each mode written again only where an input is
# newer than it, and kept only once it reads back as the committed file
define handoff_sdc
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs
	@for mode in $(HANDOFF_MODES); do \
	    sdc=$(HANDOFF_DIR)/$(1)/$(1).$$mode.sdc; log=$(HANDOFF_DIR)/logs/$(1)_$$mode; \
	    for input in $(call handoff_sdc_inputs,$(1)) $(HANDOFF_DIR)/$(1)/$(1)_ss.spef \
	                 scripts/handoff_constraints.tcl $(HANDOFF_SDC_HELPER); do \
	        test $$sdc -nt $$input || { rm -f $$sdc; break; }; done; \
	    test -s $$sdc && continue; \
	    echo "handoff: constraints of $(1), $$mode mode"; \
	    CONSTRAINTS_STEP=write CONSTRAINTS_SDC=constraints/$(1).$$mode.sdc CONSTRAINTS_OUT=$$sdc.next \
	    CONSTRAINTS_READ=$$log.signoff.sdc $(call handoff_sdc_run,$(1)) > $$log.log 2>&1 \
	        || { tail -20 $$log.log; exit 1; }; \
	    CONSTRAINTS_STEP=read CONSTRAINTS_SDC=$$sdc.next CONSTRAINTS_READ=$$log.delivered.sdc \
	        $(call handoff_sdc_run,$(1)) > $$log.read.log 2>&1 \
	        || { tail -20 $$log.read.log; exit 1; }; \
	    cmp -s $$log.signoff.sdc $$log.delivered.sdc || { \
	        echo "handoff: $$sdc.next reads unlike constraints/$(1).$$mode.sdc at sign-off:" \
	             "compare $$log.signoff.sdc with $$log.delivered.sdc" >&2; exit 1; }; \
	    mv $$sdc.next $$sdc; done
	@grep -h "^handoff_constraints:" $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/logs/$(1)_$(mode).log)
endef

# The constraints alone, of the levels in HANDOFF_SDC_LEVELS, from whatever
# final layout and views are there, with the level's SPEF extracted first
.PHONY: $(addprefix handoff-sdc-,$(HANDOFF_LEVELS))

handoff-sdc: $(addprefix handoff-sdc-,$(HANDOFF_SDC_LEVELS))

$(addprefix handoff-sdc-,$(HANDOFF_LEVELS)): handoff-sdc-%:
	$(call handoff_need,$(call handoff_sdc_inputs,$*))
	$(call handoff_extract,$*)
	$(call handoff_sdc,$*)

# ============================================================================
# Views and their checks
# ============================================================================

handoff_kit_lib = $(firstword $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_$(1)_nldm_*.lib*))
handoff_upper   = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# $(call handoff_collect,LEVEL)
define handoff_collect
	@mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(handoff_results_$(1))/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(handoff_results_$(1))/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
	cp $(addprefix $(handoff_views_$(1))/$(1),.lef _ss.lib _tt.lib _ff.lib) $(HANDOFF_DIR)/$(1)/
endef

# $(call handoff_check,LEVEL,EXTRA_OPTIONS)
handoff_check = $(PYTHON) scripts/handoff_check.py --level $(1) \
    --lef $(HANDOFF_DIR)/$(1)/$(1).lef --def $(handoff_results_$(1))/6_final.def \
    --gds $(HANDOFF_DIR)/$(1)/$(1).gds --netlist $(HANDOFF_DIR)/$(1)/$(1).v \
    $(foreach corner,ss tt ff,--liberty $(corner)=$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib \
        --kit-liberty $(corner)=$(call handoff_kit_lib,$(call handoff_upper,$(corner))) \
        --spef $(corner)=$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) \
    $(foreach mode,func shift,--sdc $(mode)=$(HANDOFF_DIR)/$(1)/$(1).$(mode).sdc) \
    $(addprefix --cell-lef ,$(CELL_LEFS)) $(2) --report $(HANDOFF_DIR)/$(1)/$(1).checks

handoff: handoff-inputs handoff-spef scan-order
	$(call handoff_collect,banff_tile)
	$(call handoff_collect,banff_rtr)
	$(call handoff_sdc,banff_tile)
	$(call handoff_sdc,banff_rtr)
	$(call handoff_check,banff_tile)
	$(call handoff_check,banff_rtr,--block-lef $(HANDOFF_DIR)/banff_tile/banff_tile.lef \
	    --block-gds banff_tile=$(HANDOFF_DIR)/banff_tile/banff_tile.gds)
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --folders $(HANDOFF_LEVELS) scan \
	    --levels $(HANDOFF_LEVELS) --out $(HANDOFF_DIR)/manifest.txt

# A tile run that started meanwhile would have mixed two layouts.
	$(handoff_tile_current)

# ============================================================================
# Constraints check, seen to fail
# ============================================================================

# Three bad copies of a delivered SDC, which the check must fail on, each
# with its own message: one sources a file that is not there, one calls
# at_mean_arrival under another name, and one sets a port delay without
# its clock. The delivered file itself must pass first.
HANDOFF_FAULT_LEVEL ?= banff_tile
HANDOFF_FAULT_DIR   ?= $(HANDOFF_DIR)_fault

handoff_comma     := ,
handoff_fault_sdc = $(HANDOFF_DIR)/$(HANDOFF_FAULT_LEVEL)/$(HANDOFF_FAULT_LEVEL).func.sdc

# $(call handoff_fault_check,COPY)
handoff_fault_check = $(PYTHON) scripts/handoff_check.py --level $(HANDOFF_FAULT_LEVEL) --only sdc \
    --netlist $(handoff_results_$(HANDOFF_FAULT_LEVEL))/6_final.v \
    --sdc $(1)=$(HANDOFF_FAULT_DIR)/$(1)/$(HANDOFF_FAULT_LEVEL).func.sdc \
    --report $(HANDOFF_FAULT_DIR)/$(1)/checks > $(HANDOFF_FAULT_DIR)/$(1)/check.log 2>&1; \
    echo $$? > $(HANDOFF_FAULT_DIR)/$(1)/status; cat $(HANDOFF_FAULT_DIR)/$(1)/check.log

# $(call handoff_fault_expect,COPY,MESSAGE)
handoff_fault_expect = grep -qx 1 $(HANDOFF_FAULT_DIR)/$(1)/status \
    && grep -qF -- '$(2)' $(HANDOFF_FAULT_DIR)/$(1)/check.log \
    || { echo "$@: the check did not fail on the $(1) copy with '$(2)'" >&2; exit 1; }

handoff-sdc-fault:
	@test -s $(handoff_fault_sdc) || { echo "$@: $(handoff_fault_sdc) is missing: run make handoff" \
	    "or make handoff-sdc first" >&2; exit 1; }
	@rm -rf $(HANDOFF_FAULT_DIR)
	@mkdir -p $(addprefix $(HANDOFF_FAULT_DIR)/,delivered missing unknown unclocked)
	cp $(handoff_fault_sdc) $(HANDOFF_FAULT_DIR)/delivered/
	@$(call handoff_fault_check,delivered)
	@grep -qx 0 $(HANDOFF_FAULT_DIR)/delivered/status \
	    || { echo "$@: the delivered file itself fails the check" >&2; exit 1; }
	awk '/^create_clock/ && !done { print "source $(HANDOFF_FAULT_DIR)/missing/sdc.tcl"; done = 1 } \
	     { print } END { exit !done }' $(handoff_fault_sdc) > $(HANDOFF_FAULT_DIR)/missing/$(notdir $(handoff_fault_sdc))
	@$(call handoff_fault_check,missing)
	@$(call handoff_fault_expect,missing,sources $(HANDOFF_FAULT_DIR)/missing/sdc.tcl$(handoff_comma) which does not exist)
	awk '/^set [a-z_]+_reference \[get_pins / && !done { sub(/\[get_pins .*\]$$/, "[at_mean_arrival_pin clk]"); done = 1 } \
	     { print } END { exit !done }' $(handoff_fault_sdc) > $(HANDOFF_FAULT_DIR)/unknown/$(notdir $(handoff_fault_sdc))
	@$(call handoff_fault_check,unknown)
	@$(call handoff_fault_expect,unknown,unknown command at_mean_arrival_pin)
	awk '/^set_input_delay/ && !done && sub(/-clock [^ ]+ /, "") { done = 1 } \
	     { print } END { exit !done }' $(handoff_fault_sdc) > $(HANDOFF_FAULT_DIR)/unclocked/$(notdir $(handoff_fault_sdc))
	@$(call handoff_fault_check,unclocked)
	@$(call handoff_fault_expect,unclocked,set_input_delay without -clock on)
	@echo "$@: the check failed on each bad copy"

# ============================================================================
# Scan order
# ============================================================================

# Both levels traced in their final netlists, the top through the tile's
# own chains. The lengths are held to the plusargs that scan-sim-tile and
# scan-sim-top give the simulator, made here by the same calls, and the
# order to the stitching step's.
HANDOFF_SCAN_DIR := $(HANDOFF_DIR)/scan

scan-order:
	$(call handoff_need,$(HANDOFF_SCAN_INPUTS))
	$(handoff_tile_current)
	$(handoff_top_after_tile)
	@mkdir -p $(HANDOFF_SCAN_DIR) $(HANDOFF_DIR)/logs
	$(PYTHON) scripts/chain_lengths.py --chains $(HANDOFF_TILE_CHAINS) \
	    > $(HANDOFF_DIR)/logs/banff_tile.lengths
	$(PYTHON) scripts/chain_lengths.py --chains $(HANDOFF_TOP_CHAINS) \
	    --tile-chains $(HANDOFF_TILE_CHAINS) --tiles 8 > $(HANDOFF_DIR)/logs/banff_rtr.lengths
	$(PYTHON) scripts/scan_order.py --out-dir $(HANDOFF_SCAN_DIR) \
	    --netlist banff_tile=$(HANDOFF_TILE_RESULTS)/6_final.v \
	    --netlist banff_rtr=$(HANDOFF_TOP_RESULTS)/6_final.v $(addprefix --lef ,$(CELL_LEFS)) \
	    --sim-lengths banff_tile=$(HANDOFF_DIR)/logs/banff_tile.lengths \
	    --sim-lengths banff_rtr=$(HANDOFF_DIR)/logs/banff_rtr.lengths \
	    --stitch-order banff_tile=$(HANDOFF_TILE_CHAINS) \
	    --stitch-order banff_rtr=$(HANDOFF_TOP_CHAINS) > $(HANDOFF_DIR)/logs/scan_order.log \
	    || { tail -20 $(HANDOFF_DIR)/logs/scan_order.log; exit 1; }
	@grep -h "agree\|chain 3[23]" $(HANDOFF_DIR)/logs/scan_order.log

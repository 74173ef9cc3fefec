# ----------------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels
# ----------------------------------------------------------------------------

ifeq ($(filter %tools/flow.mk,$(MAKEFILE_LIST)),)
include tools/flow.mk
endif

BUILD_DIR ?= $(abspath build)

.PHONY: handoff handoff-spef handoff-spef-signoff scan-order handoff-inputs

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
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(HANDOFF_DIR)/$(1)/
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
	$(call handoff_check,banff_tile)
	$(call handoff_check,banff_rtr,--block-lef $(HANDOFF_DIR)/banff_tile/banff_tile.lef \
	    --block-gds banff_tile=$(HANDOFF_DIR)/banff_tile/banff_tile.gds)
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --folders $(HANDOFF_LEVELS) scan \
	    --levels $(HANDOFF_LEVELS) --out $(HANDOFF_DIR)/manifest.txt

# A tile run that started meanwhile would have mixed two layouts.
	$(handoff_tile_current)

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

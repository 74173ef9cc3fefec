# ----------------------------------------------------------------------------
# layout.mk
# Layout of a metal-only ECO on the top
# ----------------------------------------------------------------------------

ifeq ($(filter %tools/flow.mk,$(MAKEFILE_LIST)),)
include tools/flow.mk
endif

BUILD_DIR ?= $(abspath build)

.PHONY: eco-base eco-route eco-gds eco-spef eco-layout eco-handoff eco-clock-figures eco-tile-ir \
        base-def-fault eco-route-fault splice-def-fault eco-gds-fault eco-handoff-fault

# ============================================================================
# Inputs
# ============================================================================

# The released top and the tile views that it was laid out with. They are
# copied once, so that a later run of the top or the tile leaves the base
# standing.
ECO_BASE_DEF ?= $(BUILD_DIR)/banff_rtr/flow/results/asap7/banff_rtr/base/6_final.def
ECO_TILE_LEF ?= $(BUILD_DIR)/banff_rtr/abstract/banff_tile.lef
ECO_TILE_GDS ?= $(BUILD_DIR)/banff_rtr/abstract/banff_tile.gds

# The release run's record, which gives the base DEF's sha256 as sha256sum
# prints it, and the patch, an odb script that connects and disconnects
# spare cells' terminals, with its generator. The defaults are the spare-mix
# trial, which rebuilds logic of the base from spares with the same
# function.
ECO_BASE_SUMS ?= runs/R030_release_1_4_candidate_d.rst
ECO_PATCH     ?= tests/cases/spare_trial/gates.tcl
ECO_GENERATOR ?= tests/cases/spare_trial/gate_patch.py

# The trial's committed patch leaves cluster group c018 out: with it, the
# route left 8 markers at its AO222's inputs, on M2 beside held base wiring
# (runs/R030)
ECO_GENERATOR_OPTIONS ?= --avoid spare_c018

ECO_LAYOUT_DIR ?= $(BUILD_DIR)/eco
ECO_BASE_DIR   := $(ECO_LAYOUT_DIR)/base
ECO_FLOW_DIR   := $(ECO_LAYOUT_DIR)/flow
ECO_FAULT_DIR  := $(ECO_LAYOUT_DIR)/fault

ECO_CORES  ?= 4
ECO_LAYERS := M2-M5
ECO_LEFS    = $(TECH_LEF) $(CELL_LEFS) $(ECO_BASE_DIR)/banff_tile.lef

# $(call eco_need,VARIABLE): the variable names a file that is there
eco_need = @test -n "$($(1))" && test -s "$($(1))" || { \
               echo "eco: $(1) must name a file, and is '$($(1))'" >&2; exit 1; }

eco_check_base = $(PYTHON) scripts/check_base_def.py --def $(1) --sums $(ECO_BASE_SUMS)

# ============================================================================
# Base
# ============================================================================

eco-base: $(ECO_BASE_DIR)/6_final.def
	$(call eco_need,ECO_BASE_SUMS)
	$(call eco_check_base,$<)

$(ECO_BASE_DIR)/6_final.def: $(ECO_BASE_SUMS)
	$(call eco_need,ECO_BASE_SUMS)
	@mkdir -p $(@D)
	cp $(ECO_BASE_DEF) $@.next
	$(call eco_check_base,$@.next)
	cp $(ECO_TILE_LEF) $(ECO_TILE_GDS) $(@D)/
	mv $@.next $@
	cd $(@D) && sha256sum 6_final.def banff_tile.lef banff_tile.gds > SHA256SUMS

# ============================================================================
# Route and splice
# ============================================================================

# The patch's nets are routed alone in a scratch session that holds every
# other net as fixed special wiring. An incremental global route over the
# design would move neighbours, the clock trunk among them.
eco-route: $(ECO_FLOW_DIR)/6_final.def

# $(call eco_route,RESULTS_DIR,LAYERS,PATCH)
eco_route = ECO_LEFS="$(ECO_LEFS)" ECO_BASE_DEF=$(ECO_BASE_DIR)/6_final.def \
            ECO_PATCH=$(abspath $(3)) ECO_RESULTS=$(1) ECO_LAYERS=$(2) ECO_LOG=$(1)/logs/eco_route.log \
            $(OPENROAD_EXE) -no_init -threads $(ECO_CORES) -exit flow/banff_rtr/eco_route.tcl

$(ECO_FLOW_DIR)/eco_route.def: $(ECO_BASE_DIR)/6_final.def $(ECO_PATCH) flow/banff_rtr/eco_route.tcl
	$(call eco_need,ECO_PATCH)
	$(call eco_check_base,$<)
	@mkdir -p $(@D)/logs
	rm -f $@ $(@D)/eco_nets.txt $(@D)/eco_cells.txt $(@D)/eco_route.rpt
	$(call eco_route,$(@D),$(ECO_LAYERS),$(ECO_PATCH)) > $(@D)/logs/eco_route.log 2>&1 \
	    || (tail -20 $(@D)/logs/eco_route.log; exit 1)

# Only the changed nets' entries differ from the base, and the clock nets
# must come through unchanged.
$(ECO_FLOW_DIR)/6_final.def: $(ECO_FLOW_DIR)/eco_route.def scripts/splice_def.py
	$(PYTHON) scripts/splice_def.py --base $(ECO_BASE_DIR)/6_final.def --routed $< \
	    --nets $(@D)/eco_nets.txt --cells $(@D)/eco_cells.txt --out $@ --report $(@D)/splice.rpt \
	    --keep 'clk*' --keep 'clock*'

# ============================================================================
# GDS
# ============================================================================

# The top has no metal fill, and a metal-only patch moves no filler cell, so
# the GDS follows the spliced DEF directly.
ECO_KIT_GDS := $(ASAP7_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
               $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds

# $(call eco_merge,DEF_DIR,TECH_DIR,GDS): the flow's merge of the DEF in
# DEF_DIR, with a layer file written for TECH_DIR. KLayout reads the layer
# file's LEFs from the DEF's folder, and both are given by their physical
# paths because the build folder is a link.
define eco_merge
	@mkdir -p $(2)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(ASAP7_DIR)/KLayout/asap7.lyt --output $(2)/klayout.lyt \
	    --lef-files $(abspath $(ECO_LEFS)) --reference-dir $$(cd $(2) && pwd -P)
	rm -f $(3) $(basename $(3))_merge.log
	klayout -zz -rd design_name=banff_rtr -rd in_def=$$(cd $(1) && pwd -P)/6_final.def \
	    -rd in_files="$(ECO_KIT_GDS) $(abspath $(ECO_BASE_DIR))/banff_tile.gds" \
	    -rd seal_file= -rd out_file=$(abspath $(3)) -rd tech_file=$(abspath $(2))/klayout.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(basename $(3))_merge.log 2>&1
endef

# A LEF that the merge misses costs the vias with only a warning, so every
# warning but the one on database units fails the GDS.
# $(call eco_merge_check,GDS)
eco_merge_check = grep -v "DEF UNITS does not match reader DBU" $(basename $(1))_merge.log \
                  | grep "^Warning\|ERROR" > $(basename $(1))_merge.faults; \
                  test -s $(basename $(1))_merge.log -a -s $(1) -a ! -s $(basename $(1))_merge.faults \
                  || { echo "eco: the merge of $(1) warned or failed" >&2; \
                       head -5 $(basename $(1))_merge.faults >&2; false; }

eco-gds: $(ECO_FLOW_DIR)/6_final.gds

$(ECO_FLOW_DIR)/6_final.gds: $(ECO_FLOW_DIR)/6_final.def $(ECO_BASE_DIR)/6_final.def
	$(call eco_merge,$(@D),$(@D),$@)
	@$(call eco_merge_check,$@)

# ============================================================================
# Extraction
# ============================================================================

# The flow's final report's extraction: the kit's rules and via values, in
# the flow's tool. The kit has one extraction corner, so the fast corner's
# SPEF is a copy of the slow one's.
eco-spef: $(ECO_FLOW_DIR)/6_final_slow.spef $(ECO_FLOW_DIR)/6_final_fast.spef

# The same session writes the changed top's netlist, whose names the SPEF uses.
$(ECO_FLOW_DIR)/6_final_slow.spef: $(ECO_FLOW_DIR)/6_final.def scripts/handoff_extract.tcl
	@mkdir -p $(@D)/logs
	NUM_CORES=$(ECO_CORES) PLATFORM_DIR=$(ASAP7_DIR) EXTRACT_LEFS="$(ECO_LEFS)" \
	EXTRACT_DEF=$< EXTRACT_SPEF=$@.next EXTRACT_VERILOG=$(@D)/6_final.v.next \
	    $(OPENROAD_EXE) -no_init -exit scripts/handoff_extract.tcl \
	    > $(@D)/logs/extract.log 2>&1 || (tail -20 $(@D)/logs/extract.log; exit 1)
	mv $(@D)/6_final.v.next $(@D)/6_final.v
	mv $@.next $@

$(ECO_FLOW_DIR)/6_final_fast.spef: $(ECO_FLOW_DIR)/6_final_slow.spef
	cp $< $@

# ============================================================================
# Gate-level patch
# ============================================================================

# The committed patch is written by its generator from the base's netlist
# and DEF; eco-gates writes it again and fails if the two differ.
ECO_BASE_NETLIST ?= $(BUILD_DIR)/banff_rtr/flow/results/asap7/banff_rtr/base/6_final.v

.PHONY: eco-gates

eco-gates: $(ECO_BASE_DIR)/6_final.def
	@mkdir -p $(ECO_LAYOUT_DIR)
	$(call eco_need,ECO_GENERATOR)
	$(PYTHON) $(ECO_GENERATOR) $(ECO_GENERATOR_OPTIONS) --netlist $(ECO_BASE_NETLIST) --def $< \
	    --out $(ECO_LAYOUT_DIR)/gates.tcl > $(ECO_LAYOUT_DIR)/gates.txt
	@tail -1 $(ECO_LAYOUT_DIR)/gates.txt
	cmp $(ECO_LAYOUT_DIR)/gates.tcl $(ECO_PATCH)

# ============================================================================
# Patched RTL, synthesized
# ============================================================================

# A change of function is proved by sign-off against its patched RTL,
# synthesized as the base was, with the tile's view as a black box.
# eco-source (eco/eco.mk) writes the patched copy. A patch that keeps the
# function, such as the spare-mix trial, is proved against the checkout's
# own netlist and needs no such synthesis.
ECO_SOURCE_DIR ?= $(ECO_LAYOUT_DIR)/source
ECO_SYNTH_DIR  := $(ECO_LAYOUT_DIR)/synth
ECO_TILE_LIB   ?= $(BUILD_DIR)/banff_rtr/abstract/banff_tile_ss.lib
DEPTH          ?= 5

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH_DIR)/banff_rtr.v

$(ECO_SYNTH_DIR)/banff_rtr.v: SLOW_LIBS += $(ECO_TILE_LIB)
$(ECO_SYNTH_DIR)/banff_rtr.v: CELL_LEFS += $(ECO_TILE_LEF)
$(ECO_SYNTH_DIR)/banff_rtr.v: NUM_CORES := $(ECO_CORES)
$(ECO_SYNTH_DIR)/banff_rtr.v: $(ECO_LAYOUT_DIR)/design.json
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call synthesize,banff_rtr,$(DEPTH),$(ECO_SOURCE_DIR)/constraints/banff_rtr.func.sdc,$(@D),\
	    $$(ls $(ECO_SOURCE_DIR)/rtl/*.sv | sort)) > $(ECO_LAYOUT_DIR)/synth.log 2>&1 \
	    || (tail -20 $(ECO_LAYOUT_DIR)/synth.log; exit 1)
	@grep -h "^cells\|^registers\|^area" $(@D)/banff_rtr.results.rpt

# ============================================================================
# Hand-off of the changed top
# ============================================================================

# The change keeps the pins, their order and the outline (sign-off's frozen
# check), so the top's LEF is the base's. Its netlist, parasitics and GDS are
# new. Every cell that the change added and every net that its route lists
# must stand in the netlist.
ECO_HANDOFF_DIR  := $(ECO_LAYOUT_DIR)/handoff
ECO_HANDOFF_LEF  ?= $(BUILD_DIR)/banff_rtr/views/banff_rtr.lef

# $(call eco_added_in,NETLIST): each cell listed as added, but fill, and
# each net of the route is a name of NETLIST
eco_added_in = { awk '$$1 == "added" && $$2 !~ /^ECO_FILL_/ { print $$2 }' $(ECO_FLOW_DIR)/eco_cells.txt; \
                 cat $(ECO_FLOW_DIR)/eco_nets.txt; } > $(ECO_HANDOFF_DIR).names; \
               test -s $(ECO_HANDOFF_DIR).names && \
               missing=$$(grep -c -v -x -F -f <(tr -s ' \t,;()\\' '\n' < $(1)) $(ECO_HANDOFF_DIR).names); \
               test "$$missing" = 0 || { echo "eco-handoff: $$missing added cells or nets are not in $(1)" >&2; false; }

eco-handoff: SHELL := /bin/bash
eco-handoff: $(ECO_FLOW_DIR)/6_final.gds $(ECO_FLOW_DIR)/6_final_slow.spef
	$(call eco_need,ECO_HANDOFF_LEF)
	rm -rf $(ECO_HANDOFF_DIR)
	mkdir -p $(ECO_HANDOFF_DIR)
	@$(call eco_added_in,$(ECO_FLOW_DIR)/6_final.v)
	cp $(ECO_FLOW_DIR)/6_final.v $(ECO_HANDOFF_DIR)/banff_rtr.v
	cp $(ECO_FLOW_DIR)/6_final.def $(ECO_HANDOFF_DIR)/banff_rtr.def
	cp $(ECO_FLOW_DIR)/6_final.gds $(ECO_HANDOFF_DIR)/banff_rtr.gds
	for corner in ss tt ff; do \
	    cp $(ECO_FLOW_DIR)/6_final_slow.spef $(ECO_HANDOFF_DIR)/banff_rtr_$$corner.spef; done
	cp $(ECO_HANDOFF_LEF) $(ECO_HANDOFF_DIR)/banff_rtr.lef
	cd $(ECO_HANDOFF_DIR) && sha256sum banff_rtr* > manifest.txt
	@echo "eco-handoff: $$(wc -l < $(ECO_HANDOFF_DIR)/manifest.txt) files in $(ECO_HANDOFF_DIR)"

# The base's netlist holds none of the added cells and nets
eco-handoff-fault: SHELL := /bin/bash
eco-handoff-fault: $(ECO_FLOW_DIR)/6_final.def
	@mkdir -p $(ECO_FAULT_DIR)
	$(call eco_must_fail,eco-handoff-fault,$(call eco_added_in,$(ECO_BASE_NETLIST)),are not in)

# ============================================================================
# Clock figures and each tile's IR drop on the changed top
# ============================================================================

# Both read the ECO's own sign-off run (build/signoff/banff_rtr_eco) and the
# tile's, and the router's extraction of the spliced DEF.
eco-clock-figures:
	$(MAKE) clock-figures CLOCK_DIR=$(ECO_LAYOUT_DIR)/clock_figures \
	    CLOCK_TOP_NETLIST=$(ECO_FLOW_DIR)/6_final.v CLOCK_TOP_SPEF=$(ECO_FLOW_DIR)/6_final_slow.spef \
	    CLOCK_SIGNOFF_TOP=banff_rtr_eco

eco-tile-ir:
	$(MAKE) tile-ir TOP_IR_RUN=build/signoff/banff_rtr_eco/ir TILE_IR_DIR=$(ECO_LAYOUT_DIR)/tile_ir

# ============================================================================
# Pictures
# ============================================================================

# The change's cells and wires over the base, in a window in um given as
# x0,y0,x1,y1 (the strip by default). Added cells red, spare gates taken
# orange, other spares brown, wires blue.
.PHONY: eco-pictures
ECO_PICTURES := $(ECO_LAYOUT_DIR)/pictures
ECO_WINDOW   ?= 272,0,362,120
eco_map = $(PYTHON_EXE) scripts/eco_map.py --def $(ECO_FLOW_DIR)/6_final.def \
              $(addprefix --lef ,$(CELL_LEFS)) --nets $(ECO_FLOW_DIR)/eco_nets.txt \
              --cells $(ECO_FLOW_DIR)/eco_cells.txt

eco-pictures: $(ECO_FLOW_DIR)/6_final.def
	@mkdir -p $(ECO_PICTURES)
	$(eco_map) --window $(ECO_WINDOW) --out $(ECO_PICTURES)/banff_rtr_eco.png --width 1800

# ============================================================================
# Check of the stage in CI
# ============================================================================

# The patch written again, its nets routed alone and spliced, then its exact
# effect on the DEF, the patched netlist proved against the checkout's RTL
# as equiv-top-layout proves the base's, and its scan shift simulated as in
# scan-sim-top
.PHONY: eco-trial-check eco-patch-check eco-equiv eco-scan-sim eco-trial-fault

ECO_CHECK_DIR := $(ECO_LAYOUT_DIR)/check
ECO_NETLIST   := $(ECO_FLOW_DIR)/eco_netlist.v

eco-trial-check: eco-gates eco-patch-check eco-equiv eco-scan-sim

# $(call eco_patch_check,FLOW_DIR,PATCH)
eco_patch_check = $(PYTHON) scripts/check_eco_patch.py --patch $(2) --base $(ECO_BASE_DIR)/6_final.def \
                      --result $(1)/6_final.def --routed-nets $(1)/eco_nets.txt --report $(1)/patch.rpt

eco-patch-check: $(ECO_FLOW_DIR)/6_final.def
	$(call eco_patch_check,$(ECO_FLOW_DIR),$(ECO_PATCH))

# $(call eco_netlist,DEF,NETLIST)
eco_netlist = NETLIST_DEF=$(1) NETLIST_LEFS="$(ECO_LEFS)" NETLIST_OUT=$(2) \
              $(OPENROAD_EXE) -no_init -threads $(ECO_CORES) -exit scripts/write_netlist.tcl \
              > $(2).log 2>&1 || (tail -20 $(2).log; exit 1)

$(ECO_NETLIST): $(ECO_FLOW_DIR)/6_final.def scripts/write_netlist.tcl
	$(call eco_netlist,$<,$@)

# $(call eco_equiv,WORK_DIR,NETLIST)
eco_equiv = $(call prove_equal,--work $(1) --netlist $(2) $(TOP_EQUIV_OPTIONS) \
                --hold scan_en=0 --remove-port scan_out)

eco-equiv: equiv-top-hints $(ECO_NETLIST)
	$(call eco_equiv,$(ECO_CHECK_DIR)/equiv,$(ECO_NETLIST))

eco-scan-sim: scan-tile-netlist $(ECO_NETLIST)
	$(call need,$(CHECK_TOP_CHAINS),make place-top)
	@mkdir -p $(ECO_CHECK_DIR)/scan
	$(PYTHON) scripts/sim_netlist.py --netlist $(ECO_NETLIST) --out $(ECO_CHECK_DIR)/scan/banff_rtr.v
	$(call simulate_cells,banff_rtr_scan_tb,$(ECO_CHECK_DIR)/scan/scan.log,\
	    tests/scan/banff_rtr_scan_tb.sv $(SCAN_CHECKER) $(ECO_CHECK_DIR)/scan/banff_rtr.v \
	    $(TILE_SCAN_DIR)/banff_tile.v,$(top_lengths))
	@grep -E "^chain 3[23]:|^SCAN" $(ECO_CHECK_DIR)/scan/scan.log

# $(call eco_splice,DIR): the route in DIR spliced into the base there
eco_splice = $(PYTHON) scripts/splice_def.py --base $(ECO_BASE_DIR)/6_final.def --routed $(1)/eco_route.def \
                 --nets $(1)/eco_nets.txt --cells $(1)/eco_cells.txt --out $(1)/6_final.def \
                 --report $(1)/splice.rpt --keep 'clk*' --keep 'clock*' > $(1)/splice.log

# Deliberate faults, which the check must fail on: a patch that wires
# nothing, which the route refuses, the patch with the select inputs of the
# AO22 that drives its first moved byte-2 entry swapped, whose proof against
# the RTL then fails, and the rule spacing case of eco-route-fault. A spare
# input put on its group's tie changes the function only on a refused
# write, and its proof ended without an answer at 600 s; the swapped
# selects differ in reset and on most accesses.
ECO_TRIAL_FAULT := $(ECO_FAULT_DIR)/trial

eco-trial-fault: $(ECO_BASE_DIR)/6_final.def $(ECO_PATCH) equiv-top-hints
	$(call eco_need,ECO_PATCH)
	@mkdir -p $(ECO_TRIAL_FAULT)/empty/logs $(ECO_TRIAL_FAULT)/function/logs
	grep -v '^ *wire ' $(ECO_PATCH) > $(ECO_TRIAL_FAULT)/empty/patch.tcl
	$(call eco_must_fail,eco-trial-fault,$(call eco_route,$(ECO_TRIAL_FAULT)/empty,$(ECO_LAYERS),$(ECO_TRIAL_FAULT)/empty/patch.tcl),the patch changes no net)
	$(PYTHON) eco/faults/ao22_selects.py --patch $(ECO_PATCH) --out $(ECO_TRIAL_FAULT)/function/patch.tcl
	@test "$$(diff $(ECO_PATCH) $(ECO_TRIAL_FAULT)/function/patch.tcl | grep -c '^>')" = 2
	$(call eco_route,$(ECO_TRIAL_FAULT)/function,$(ECO_LAYERS),$(ECO_TRIAL_FAULT)/function/patch.tcl) \
	    > $(ECO_TRIAL_FAULT)/function/logs/eco_route.log 2>&1
	$(call eco_splice,$(ECO_TRIAL_FAULT)/function)
	$(call eco_netlist,$(ECO_TRIAL_FAULT)/function/6_final.def,$(ECO_TRIAL_FAULT)/function/eco_netlist.v)
	$(call eco_must_fail,eco-trial-fault,$(call eco_equiv,$(ECO_TRIAL_FAULT)/function/equiv,$(ECO_TRIAL_FAULT)/function/eco_netlist.v),Verdict: NOT)
	@mkdir -p $(ECO_TRIAL_FAULT)/spacing
	@printf '%s\n' 'source $(abspath $(ECO_PATCH))' 'source $(abspath eco/faults/clock_spacing.tcl)' \
	    > $(ECO_TRIAL_FAULT)/spacing/patch.tcl
	$(call eco_must_fail,eco-trial-fault,$(call eco_route,$(ECO_TRIAL_FAULT)/spacing,$(ECO_LAYERS),$(ECO_TRIAL_FAULT)/spacing/patch.tcl),rule spacing misses  *[1-9])

eco-layout: eco-base eco-route eco-gds eco-spef
	@cat $(ECO_FLOW_DIR)/eco_route.rpt
	@head -5 $(ECO_FLOW_DIR)/splice.rpt | tail -2

# ============================================================================
# Faults
# ============================================================================

# One placed cell moved: the line that differs
eco_move_cell = awk '!moved && /\+ PLACED \( [0-9]+ / { sub(/\+ PLACED \( [0-9]+/, "&4"); moved = 1 } 1'
# One base cell moved in the scratch session's DEF, where the base's cells
# are fixed and the added ones placed
eco_move_base_cell = awk '!moved && /^ *- / && $$2 !~ /^(eco_cell_|ECO_FILL_)/ && \
                          /\+ (PLACED|FIXED) \( [0-9]+ / { sub(/\( [0-9]+/, "&4"); moved = 1 } 1'

# $(call eco_must_fail,NAME,COMMAND,MESSAGE): COMMAND fails and says MESSAGE
define eco_must_fail
	@if { $(2); } > $(ECO_FAULT_DIR)/$(1).log 2>&1; then \
	    echo "$(1): the check passed a bad input" >&2; exit 1; fi
	@grep -q "$(3)" $(ECO_FAULT_DIR)/$(1).log || { \
	    cat $(ECO_FAULT_DIR)/$(1).log >&2; echo "$(1): the check failed for another reason" >&2; exit 1; }
	@echo "$(1): the check fails as it must: $$(grep -m 1 "$(3)" $(ECO_FAULT_DIR)/$(1).log)"
endef

# A base DEF that differs from the released one in one line
base-def-fault: $(ECO_BASE_DIR)/6_final.def
	@mkdir -p $(ECO_FAULT_DIR)
	$(eco_move_cell) $< > $(ECO_FAULT_DIR)/base.def
	@test "$$(diff $< $(ECO_FAULT_DIR)/base.def | grep -c '^>')" = 1
	$(call eco_must_fail,base-def-fault,$(call eco_check_base,$(ECO_FAULT_DIR)/base.def),is not the released base)

# Three bad routes: the patch with M3 as the lowest layer, which leaves the
# pins' M2 access shapes outside the routing layers, a patch that takes the
# first connected input it finds off its net, and the patch with the
# spacing rule of the clock net nearest its spares widened by 15 tracks.
# The route fences a ruled net's held wires, and up to 12 tracks the
# router keeps clear of the fence, so the spacing check has nothing to
# find. At 15 it routes with a few markers beside the fence, and at 20
# global routing stops on congestion before any check.
eco-route-fault: $(ECO_BASE_DIR)/6_final.def $(ECO_PATCH)
	$(call eco_need,ECO_PATCH)
	@mkdir -p $(ECO_FAULT_DIR)/route $(ECO_FAULT_DIR)/spacing $(ECO_FAULT_DIR)/floating
	$(call eco_must_fail,eco-route-fault,$(call eco_route,$(ECO_FAULT_DIR)/route,M3-M5,$(ECO_PATCH)),routing fails)
	@printf '%s\n' 'set block [ord::get_db_block]' \
	    'foreach inst [$$block getInsts] {' \
	    '    foreach iterm [$$inst getITerms] {' \
	    '        if {[$$iterm isInputSignal] && [$$iterm getNet] ne "NULL"} {' \
	    '            $$iterm disconnect' \
	    '            return' \
	    '        }' \
	    '    }' \
	    '}' > $(ECO_FAULT_DIR)/floating/patch.tcl
	$(call eco_must_fail,eco-route-fault,$(call eco_route,$(ECO_FAULT_DIR)/floating,$(ECO_LAYERS),$(ECO_FAULT_DIR)/floating/patch.tcl),on no net)
	@printf '%s\n' 'source $(abspath $(ECO_PATCH))' 'source $(abspath eco/faults/clock_spacing.tcl)' \
	    > $(ECO_FAULT_DIR)/spacing/patch.tcl
	$(call eco_must_fail,eco-route-fault,$(call eco_route,$(ECO_FAULT_DIR)/spacing,$(ECO_LAYERS),$(ECO_FAULT_DIR)/spacing/patch.tcl),rule spacing misses  *[1-9])

# A scratch DEF in which the patch also moved a cell
splice-def-fault: $(ECO_FLOW_DIR)/eco_route.def
	@mkdir -p $(ECO_FAULT_DIR)
	$(eco_move_base_cell) $< > $(ECO_FAULT_DIR)/eco_route.def
	$(call eco_must_fail,splice-def-fault,$(PYTHON) scripts/splice_def.py \
	    --base $(ECO_BASE_DIR)/6_final.def --routed $(ECO_FAULT_DIR)/eco_route.def \
	    --nets $(ECO_FLOW_DIR)/eco_nets.txt --cells $(ECO_FLOW_DIR)/eco_cells.txt \
	    --out $(ECO_FAULT_DIR)/6_final.def \
	    --report $(ECO_FAULT_DIR)/splice.rpt,moved or changed its master and is not listed)

# The spliced DEF merged with a layer file written for a folder one level
# deeper, whose LEF paths then miss
eco-gds-fault: $(ECO_FLOW_DIR)/6_final.def
	$(call eco_merge,$(ECO_FLOW_DIR),$(ECO_FAULT_DIR)/tech,$(ECO_FAULT_DIR)/6_final.gds)
	$(call eco_must_fail,eco-gds-fault,$(call eco_merge_check,$(ECO_FAULT_DIR)/6_final.gds),warned or failed)

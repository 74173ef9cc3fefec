# ----------------------------------------------------------------------------
# checks.mk
# Equivalence, scan shift and four-state checks
# ----------------------------------------------------------------------------

ifeq ($(filter %tools/flow.mk,$(MAKEFILE_LIST)),)
include tools/flow.mk
endif
include tools/checks.mk

BUILD_DIR ?= $(abspath build)
DEPTH     ?= 5

# The checks read the netlists as they were built and never start synthesis
# or layout of the design, so that they can run beside a flow.
CHECK_THREADS := 4
CHECKS_DIR    := $(BUILD_DIR)/h_checks

.PHONY: checks xprop-clock-mux equiv-tile equiv-tile-synth equiv-tile-layout equiv-tile-hints \
        equiv-top equiv-top-synth equiv-top-layout equiv-top-hints \
        scan-sim-tile scan-sim-tile-fault scan-sim-top scan-tile-netlist \
        xprop xprop-rtl xprop-tile-gates xprop-gates xprop-fault xprop-tile-netlist

checks: equiv-tile equiv-top scan-sim-tile scan-sim-top xprop

# ============================================================================
# Inputs
# ============================================================================

CHECK_TILE_DIR     := $(BUILD_DIR)/banff_tile
CHECK_TILE_NETLIST := $(CHECK_TILE_DIR)/synth/banff_tile.v
CHECK_TILE_RESULTS := $(CHECK_TILE_DIR)/flow/results/asap7/banff_tile/base
CHECK_TILE_CHAINS  := $(CHECK_TILE_DIR)/flow/reports/asap7/banff_tile/base/scan_chains.txt
CHECK_TILE_RTL     := $(addprefix rtl/, banff_clock_gate.sv banff_tile_input.sv \
                                        banff_tile_xbar.sv banff_tile.sv)
CHECK_TILE_SDC     := constraints/banff_tile.func.sdc

CHECK_TOP_DIR      := $(BUILD_DIR)/banff_rtr
CHECK_TOP_NETLIST  := $(CHECK_TOP_DIR)/synth/banff_rtr.v
CHECK_TOP_RESULTS  := $(CHECK_TOP_DIR)/flow/results/asap7/banff_rtr/base
CHECK_TOP_VIEWS    := $(CHECK_TOP_DIR)/abstract
CHECK_TOP_RTL      := $(sort $(wildcard rtl/*.sv))
CHECK_TOP_SDC      := constraints/banff_rtr.func.sdc

# The tile is checked at the DEPTH that its synthesis recorded. The top
# keeps no such record and is checked at $(DEPTH).
tile_depth = $(shell cat $(CHECK_TILE_DIR)/synth/depth 2>/dev/null)

# $(call need,FILE,STEP)
need = @test -s $(1) || (echo "$(1) is missing: run $(2) first"; exit 1)

# ============================================================================
# Equivalence
# ============================================================================

TILE_HINTS_DIR := $(CHECKS_DIR)/banff_tile/hints
TOP_HINTS_DIR  := $(CHECKS_DIR)/banff_rtr/hints

equiv-tile: equiv-tile-synth equiv-tile-layout
equiv-top: equiv-top-synth equiv-top-layout

# The flow's synthesis again, with its inner stages as hints for the proofs
equiv-tile-hints: NUM_CORES := $(CHECK_THREADS)
equiv-tile-hints:
	$(call need,$(CHECK_TILE_DIR)/synth/depth,make synth-tile)
	@rm -rf $(TILE_HINTS_DIR) && mkdir -p $(TILE_HINTS_DIR)
	$(call synthesize_hints,banff_tile,$(tile_depth),$(CHECK_TILE_SDC),$(TILE_HINTS_DIR),$(CHECK_TILE_RTL))
	@cmp -s $(TILE_HINTS_DIR)/banff_tile.v $(CHECK_TILE_NETLIST) \
	    || echo "note: the tile's netlist is not what its sources give now"

equiv-tile-synth: equiv-tile-hints
	$(call need,$(CHECK_TILE_NETLIST),make synth-tile)
	$(call prove_equal,--work $(CHECKS_DIR)/banff_tile/equiv_synth --top banff_tile \
	    --depth $(tile_depth) --netlist $(CHECK_TILE_NETLIST) \
	    --stages $(TILE_HINTS_DIR)/stages --libs "$(SLOW_LIBS)" \
	    --sources "$(CHECK_TILE_RTL)" --clock clk)

# The stitched chains are left out of the layouts' proofs: shift is held off
# and the scan outputs are taken off both designs.
equiv-tile-layout: equiv-tile-hints
	scripts/last_netlist.sh $(CHECK_TILE_RESULTS) $(CHECKS_DIR)/banff_tile/layout.v
	@cmp -s $(TILE_HINTS_DIR)/banff_tile.v $(CHECK_TILE_RESULTS)/1_2_yosys.v \
	    || echo "note: the tile's layout did not start from what its sources give now"
	$(call prove_equal,--work $(CHECKS_DIR)/banff_tile/equiv_layout --top banff_tile \
	    --depth $(tile_depth) --netlist $(CHECKS_DIR)/banff_tile/layout.v \
	    --stages $(TILE_HINTS_DIR)/stages --libs "$(SLOW_LIBS)" \
	    --sources "$(CHECK_TILE_RTL)" --clock clk --hold scan_en=0 --remove-port scan_out)

# The tile is a box at its pins, as in the top's synthesis
equiv-top-hints: NUM_CORES := $(CHECK_THREADS)
equiv-top-hints: SLOW_LIBS += $(CHECK_TOP_VIEWS)/banff_tile_ss.lib
equiv-top-hints: CELL_LEFS += $(CHECK_TOP_VIEWS)/banff_tile.lef
equiv-top-hints:
	$(call need,$(CHECK_TOP_VIEWS)/banff_tile_ss.lib,make abstract-tile)
	@rm -rf $(TOP_HINTS_DIR) && mkdir -p $(TOP_HINTS_DIR)
	$(call synthesize_hints,banff_rtr,$(DEPTH),$(CHECK_TOP_SDC),$(TOP_HINTS_DIR),$(CHECK_TOP_RTL))
	@cmp -s $(TOP_HINTS_DIR)/banff_rtr.v $(CHECK_TOP_NETLIST) \
	    || echo "note: the top's netlist is not what its sources give now"

TOP_EQUIV_OPTIONS = --top banff_rtr --depth $(DEPTH) --stages $(TOP_HINTS_DIR)/stages \
                    --libs "$(SLOW_LIBS)" --sources "$(CHECK_TOP_RTL)" \
                    --clock clk --clock scan_clk \
                    --box banff_tile --box-lib $(CHECK_TOP_VIEWS)/banff_tile_ss.lib

equiv-top-synth: equiv-top-hints
	$(call need,$(CHECK_TOP_NETLIST),make synth-top)
	$(call prove_equal,--work $(CHECKS_DIR)/banff_rtr/equiv_synth \
	    --netlist $(CHECK_TOP_NETLIST) $(TOP_EQUIV_OPTIONS))

equiv-top-layout: equiv-top-hints
	scripts/last_netlist.sh $(CHECK_TOP_RESULTS) $(CHECKS_DIR)/banff_rtr/layout.v
	@cmp -s $(TOP_HINTS_DIR)/banff_rtr.v $(CHECK_TOP_RESULTS)/1_2_yosys.v \
	    || echo "note: the top's layout did not start from what its sources give now"
	$(call prove_equal,--work $(CHECKS_DIR)/banff_rtr/equiv_layout \
	    --netlist $(CHECKS_DIR)/banff_rtr/layout.v $(TOP_EQUIV_OPTIONS) \
	    --hold scan_en=0 --remove-port scan_out)

# ============================================================================
# Scan shift
# ============================================================================

TILE_SCAN_DIR     := $(CHECKS_DIR)/banff_tile/scan
TOP_SCAN_DIR      := $(CHECKS_DIR)/banff_rtr/scan
CHECK_TOP_CHAINS  := $(CHECK_TOP_DIR)/flow/reports/asap7/banff_rtr/base/scan_chains.txt
SCAN_CHECKER      := tests/scan/banff_scan_checker.sv

tile_lengths = $(shell $(PYTHON) scripts/chain_lengths.py --chains $(CHECK_TILE_CHAINS))
top_lengths  = $(shell $(PYTHON) scripts/chain_lengths.py --chains $(CHECK_TOP_CHAINS) \
                 --tile-chains $(CHECK_TILE_CHAINS) --tiles 8)

scan-tile-netlist:
	$(call need,$(CHECK_TILE_CHAINS),make place-tile)
	scripts/last_netlist.sh $(CHECK_TILE_RESULTS) $(TILE_SCAN_DIR)/layout.v
	$(PYTHON) scripts/sim_netlist.py --netlist $(TILE_SCAN_DIR)/layout.v \
	    --out $(TILE_SCAN_DIR)/banff_tile.v

scan-sim-tile: scan-tile-netlist
	$(call simulate_cells,banff_tile_scan_tb,$(TILE_SCAN_DIR)/scan.log,\
	    tests/scan/banff_tile_scan_tb.sv $(SCAN_CHECKER) $(TILE_SCAN_DIR)/banff_tile.v,\
	    $(tile_lengths))
	@grep -E "^chain [0-9]+:|^SCAN" $(TILE_SCAN_DIR)/scan.log

# A deliberate fault, which this target must fail on
scan-sim-tile-fault: scan-tile-netlist
	$(PYTHON) tests/scan/break_link.py --chains $(CHECK_TILE_CHAINS) --chain 1 \
	    --netlist $(TILE_SCAN_DIR)/banff_tile.v --out $(TILE_SCAN_DIR)/banff_tile_broken.v
	$(call simulate_cells,banff_tile_scan_tb,$(TILE_SCAN_DIR)/scan_fault.log,\
	    tests/scan/banff_tile_scan_tb.sv $(SCAN_CHECKER) $(TILE_SCAN_DIR)/banff_tile_broken.v,\
	    $(tile_lengths))

# The tiles' chains run through the tile's own layout netlist
scan-sim-top: scan-tile-netlist
	$(call need,$(CHECK_TOP_CHAINS),make place-top)
	scripts/last_netlist.sh $(CHECK_TOP_RESULTS) $(TOP_SCAN_DIR)/layout.v
	$(PYTHON) scripts/sim_netlist.py --netlist $(TOP_SCAN_DIR)/layout.v \
	    --out $(TOP_SCAN_DIR)/banff_rtr.v
	$(call simulate_cells,banff_rtr_scan_tb,$(TOP_SCAN_DIR)/scan.log,\
	    tests/scan/banff_rtr_scan_tb.sv $(SCAN_CHECKER) $(TOP_SCAN_DIR)/banff_rtr.v \
	    $(TILE_SCAN_DIR)/banff_tile.v,$(top_lengths))
	@grep -E "^chain 3[23]:|^SCAN" $(TOP_SCAN_DIR)/scan.log

# ============================================================================
# Four-state reset
# ============================================================================

XPROP_DIR := $(CHECKS_DIR)/xprop

# The clock multiplexer instantiates a low-threshold cell, and the kit models
# only its RVT cells, so the RTL is simulated with a copy of the multiplexer
# that names the RVT twin.
XPROP_CLOCK_MUX := $(XPROP_DIR)/banff_clock_mux.sv
XPROP_TOP_RTL   := $(filter-out rtl/banff_clock_mux.sv,$(CHECK_TOP_RTL)) $(XPROP_CLOCK_MUX)

# Every RTL file but the tile's, whose netlist takes its place
XPROP_STRIP_RTL := $(filter-out $(CHECK_TILE_RTL),$(XPROP_TOP_RTL))

xprop: xprop-rtl xprop-tile-gates xprop-gates

xprop-clock-mux:
	@mkdir -p $(XPROP_DIR)
	$(PYTHON) scripts/sim_netlist.py --netlist rtl/banff_clock_mux.sv --out $(XPROP_CLOCK_MUX)

xprop-rtl: xprop-clock-mux
	$(call simulate_cells,banff_xprop_tb,$(XPROP_DIR)/rtl.log,\
	    tests/xprop/banff_xprop_tb.sv $(XPROP_TOP_RTL),,DEPTH=$(DEPTH))
	@tail -2 $(XPROP_DIR)/rtl.log

xprop-tile-netlist:
	$(call need,$(CHECK_TILE_NETLIST),make synth-tile)
	$(call need,$(CHECK_TILE_DIR)/synth/depth,make synth-tile)
	@mkdir -p $(XPROP_DIR)
	$(PYTHON) scripts/sim_netlist.py --netlist $(CHECK_TILE_NETLIST) \
	    --out $(XPROP_DIR)/banff_tile.v --module banff_tile --parameter DEPTH=$(tile_depth)

xprop-tile-gates: xprop-tile-netlist xprop-clock-mux
	$(call simulate_cells,banff_xprop_tb,$(XPROP_DIR)/tile_gates.log,\
	    tests/xprop/banff_xprop_tb.sv $(XPROP_STRIP_RTL) $(XPROP_DIR)/banff_tile.v,,DEPTH=$(tile_depth))
	@tail -2 $(XPROP_DIR)/tile_gates.log

# Both synthesized netlists, so that the strip's gates meet the unknowns too
xprop-gates: xprop-tile-netlist
	$(call need,$(CHECK_TOP_NETLIST),make synth-top)
	$(PYTHON) scripts/sim_netlist.py --netlist $(CHECK_TOP_NETLIST) \
	    --out $(XPROP_DIR)/banff_rtr.v --module banff_rtr --parameter DEPTH=$(DEPTH)
	$(call simulate_cells,banff_xprop_tb,$(XPROP_DIR)/gates.log,\
	    tests/xprop/banff_xprop_tb.sv $(XPROP_DIR)/banff_rtr.v $(XPROP_DIR)/banff_tile.v,,DEPTH=$(DEPTH))
	@tail -2 $(XPROP_DIR)/gates.log

# A deliberate fault, which this target must fail on: rst_n is never low
xprop-fault: xprop-clock-mux
	$(call simulate_cells,banff_xprop_tb,$(XPROP_DIR)/fault.log,\
	    tests/xprop/banff_xprop_tb.sv $(XPROP_TOP_RTL),+skip_reset,DEPTH=$(DEPTH))

# ============================================================================
# Flat timing
# ============================================================================

FLAT_DIR     := $(BUILD_DIR)/flat_timing
FLAT_CORES   ?= 4
FLAT_SIGNOFF ?= $(BUILD_DIR)/signoff/banff_rtr/timing
FLAT_INPUTS  := $(RTR_RESULTS)/6_final.v $(RTR_RESULTS)/6_final.def $(RTR_VIEWS_DIR)/banff_tile.lef \
                $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.def

.PHONY: flat-timing flat-extract flat-classes flat-classes-fault flat-inputs-fault

# Each level extracted from its final DEF by the hand-off's script in
# OpenROAD, which gives sign-off's SPEF, the top's with the tiles as boxes
flat_extract_lefs_banff_tile := $(TECH_LEF) $(CELL_LEFS)
flat_extract_lefs_banff_rtr  := $(TECH_LEF) $(CELL_LEFS) $(RTR_VIEWS_DIR)/banff_tile.lef
flat_extract_def_banff_tile  := $(TILE_RESULTS)/6_final.def
flat_extract_def_banff_rtr   := $(RTR_RESULTS)/6_final.def

flat-extract:
	@mkdir -p $(FLAT_DIR)
	@for file in $(FLAT_INPUTS); do \
	    test -s $$file || { echo "flat-timing: $$file is missing" >&2; exit 1; }; done
	$(foreach level,banff_tile banff_rtr, \
	    NUM_CORES=$(FLAT_CORES) PLATFORM_DIR=$(ASAP7_DIR) EXTRACT_LEFS="$(flat_extract_lefs_$(level))" \
	    EXTRACT_DEF=$(flat_extract_def_$(level)) EXTRACT_SPEF=$(FLAT_DIR)/$(level).spef \
	    openroad -no_splash -no_init -threads $(FLAT_CORES) -exit scripts/handoff_extract.tcl \
	    > $(FLAT_DIR)/$(level)_extract.log 2>&1 \
	    || { tail -20 $(FLAT_DIR)/$(level)_extract.log; exit 1; };)

# Each corner and mode in a session of its own, the top's final netlist with
# the tile's own netlist and SPEF under every tile instance. The sessions
# run in the layout tool, because OpenROAD's hierarchical link drops the
# top's part of each net that crosses into a tile (5,100 drivers left
# partly unannotated, 21.4 ps of setup at the tile pins; runs/R027).
flat-timing: flat-extract
	$(foreach run,slow:func fast:func slow:shift fast:shift, \
	    FLAT_CORNER=$(word 1,$(subst :, ,$(run))) FLAT_MODE=$(word 2,$(subst :, ,$(run))) \
	    FLAT_LIBS="$(if $(filter slow,$(word 1,$(subst :, ,$(run)))),$(TILE_SLOW_LIBS),$(TILE_FAST_LIBS))" \
	    FLAT_TECH_LEF=$(TECH_LEF) FLAT_CELL_LEFS="$(CELL_LEFS)" \
	    FLAT_TILE_NETLIST=$(TILE_RESULTS)/6_final.v FLAT_TILE_SPEF=$(FLAT_DIR)/banff_tile.spef \
	    FLAT_TOP_NETLIST=$(RTR_RESULTS)/6_final.v FLAT_TOP_SPEF=$(FLAT_DIR)/banff_rtr.spef \
	    FLAT_REPORT=$(FLAT_DIR)/$(subst :,_,$(run)).txt NUM_CORES=$(FLAT_CORES) \
	    $(OPENROAD_EXE) -no_init -threads $(FLAT_CORES) -exit scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/$(subst :,_,$(run)).log 2>&1 \
	    || { tail -20 $(FLAT_DIR)/$(subst :,_,$(run)).log; exit 1; };)
	@grep -h "^flat_timing:" $(FLAT_DIR)/*.log
	$(MAKE) --no-print-directory flat-classes
	python3 scripts/check_slack.py --level banff_rtr --stage flat \
	    $(FLAT_DIR)/slow_func.txt $(FLAT_DIR)/fast_func.txt
	python3 scripts/check_slack.py --level banff_rtr --stage flat_shift \
	    $(FLAT_DIR)/slow_shift.txt $(FLAT_DIR)/fast_shift.txt

# Setup at SS and hold at FF by class of end, beside sign-off's where its
# timing reports of the same layout are in the build
flat_signoff_run = $(if $(wildcard $(FLAT_SIGNOFF)/$(1)/SS/sta.tsv), \
                     --run signoff $(FLAT_SIGNOFF)/$(1)/SS/sta.tsv $(FLAT_SIGNOFF)/$(1)/FF/sta.tsv)

flat-classes:
	@test -s $(FLAT_SIGNOFF)/func/SS/sta.tsv \
	    || echo "note: no sign-off timing in $(FLAT_SIGNOFF), so the flat figures stand alone"
	$(foreach mode,func shift, \
	    python3 scripts/end_classes.py --title "$(mode) mode, worst slack (ps)" \
	        --run flat $(FLAT_DIR)/slow_$(mode).ends $(FLAT_DIR)/fast_$(mode).ends \
	        $(call flat_signoff_run,$(mode)) --out $(FLAT_DIR)/classes_$(mode).txt &&) true

# A deliberate fault, which the split must fail on: an end on a reset pin
flat-classes-fault:
	@mkdir -p $(FLAT_DIR)
	printf 'max\t12.0\tu_ctrl.reset_sync_q$$_DFF_P_/RESETN\trst_n\n' > $(FLAT_DIR)/fault.ends
	! python3 scripts/end_classes.py --run fault $(FLAT_DIR)/fault.ends $(FLAT_DIR)/fault.ends \
	    2> $(FLAT_DIR)/fault.log
	grep -q "cannot classify the end u_ctrl.reset_sync_q" $(FLAT_DIR)/fault.log

# A deliberate fault, which the extraction must fail on: no tile layout
flat-inputs-fault:
	@mkdir -p $(FLAT_DIR)
	! $(MAKE) --no-print-directory flat-extract TILE_RESULTS=$(FLAT_DIR)/absent \
	    2> $(FLAT_DIR)/inputs_fault.log
	grep -q "flat-timing: $(FLAT_DIR)/absent/6_final.v is missing" $(FLAT_DIR)/inputs_fault.log

# ============================================================================
# Extractions compared
# ============================================================================

COMPARE_DIR     := $(BUILD_DIR)/extraction_compare
COMPARE_CORES   ?= 4
COMPARE_SIGNOFF ?= $(FLAT_SIGNOFF)

.PHONY: extraction-compare

# The routed top extracted as the flow does after detailed routing and as
# the hand-off does, each timed at SS and FF as in the final report. The
# hand-off's script runs in the router too (kit), so that the rules and
# the extractor can be told apart. The hand-off's extraction is timed by
# OpenROAD as well, since the router's timer counts an output budget from
# the reference register's early clock arrival with common-path credit,
# where OpenROAD and sign-off take its late arrival.
compare_libs = $(if $(filter slow,$(1)),$(TILE_SLOW_LIBS) $(RTR_VIEWS_DIR)/banff_tile_ss.lib,\
                                        $(TILE_FAST_LIBS) $(RTR_VIEWS_DIR)/banff_tile_ff.lib)

extraction-compare:
	@mkdir -p $(COMPARE_DIR)
	@for file in $(RTR_RESULTS)/6_final.odb $(RTR_RESULTS)/6_final.def $(RTR_VIEWS_DIR)/banff_tile.lef \
	             $(RTR_VIEWS_DIR)/banff_tile_ss.lib $(RTR_VIEWS_DIR)/banff_tile_ff.lib \
	             $(COMPARE_SIGNOFF)/func/SS/sta.tsv $(COMPARE_SIGNOFF)/func/FF/sta.tsv; do \
	    test -s $$file || { echo "extraction-compare: $$file is missing" >&2; exit 1; }; done
	sha256sum $(RTR_RESULTS)/6_final.def > $(COMPARE_DIR)/layout.txt
	NUM_CORES=$(COMPARE_CORES) EXTRACT_DB=$(RTR_RESULTS)/6_final.odb \
	EXTRACT_SPEF=$(COMPARE_DIR)/flow.spef RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	    $(OPENROAD_EXE) -exit scripts/routed_extract.tcl > $(COMPARE_DIR)/flow_extract.log 2>&1 \
	    || { tail -20 $(COMPARE_DIR)/flow_extract.log; exit 1; }
	NUM_CORES=$(COMPARE_CORES) PLATFORM_DIR=$(ASAP7_DIR) \
	EXTRACT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(RTR_VIEWS_DIR)/banff_tile.lef" \
	EXTRACT_DEF=$(RTR_RESULTS)/6_final.def EXTRACT_SPEF=$(COMPARE_DIR)/handoff.spef \
	    openroad -no_splash -no_init -exit scripts/handoff_extract.tcl \
	    > $(COMPARE_DIR)/handoff_extract.log 2>&1 \
	    || { tail -20 $(COMPARE_DIR)/handoff_extract.log; exit 1; }
	NUM_CORES=$(COMPARE_CORES) PLATFORM_DIR=$(ASAP7_DIR) \
	EXTRACT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(RTR_VIEWS_DIR)/banff_tile.lef" \
	EXTRACT_DEF=$(RTR_RESULTS)/6_final.def EXTRACT_SPEF=$(COMPARE_DIR)/kit.spef \
	    $(OPENROAD_EXE) -exit scripts/handoff_extract.tcl > $(COMPARE_DIR)/kit_extract.log 2>&1 \
	    || { tail -20 $(COMPARE_DIR)/kit_extract.log; exit 1; }
	$(foreach run,flow:slow flow:fast kit:slow kit:fast handoff:slow handoff:fast, \
	    NUM_CORES=$(COMPARE_CORES) TIMING_LIBS="$(call compare_libs,$(word 2,$(subst :, ,$(run))))" \
	    TIMING_DB=$(RTR_RESULTS)/6_final.odb TIMING_SPEF=$(COMPARE_DIR)/$(word 1,$(subst :, ,$(run))).spef \
	    TIMING_CORNER=$(word 2,$(subst :, ,$(run))) TIMING_EXTRACTION=$(word 1,$(subst :, ,$(run))) \
	    TIMING_REPORT=$(COMPARE_DIR)/$(subst :,_,$(run)).txt \
	    $(OPENROAD_EXE) -exit scripts/extraction_timing.tcl > $(COMPARE_DIR)/$(subst :,_,$(run)).log 2>&1 \
	    || { tail -20 $(COMPARE_DIR)/$(subst :,_,$(run)).log; exit 1; };)
	$(foreach corner,slow fast, \
	    NUM_CORES=$(COMPARE_CORES) TIMING_LIBS="$(call compare_libs,$(corner))" \
	    TIMING_LEFS="$(TECH_LEF) $(CELL_LEFS) $(RTR_VIEWS_DIR)/banff_tile.lef" \
	    TIMING_DEF=$(RTR_RESULTS)/6_final.def TIMING_SPEF=$(COMPARE_DIR)/handoff.spef \
	    TIMING_CORNER=$(corner) TIMING_EXTRACTION=handoff TIMING_REPORT=$(COMPARE_DIR)/openroad_$(corner).txt \
	    openroad -no_splash -no_init -exit scripts/extraction_timing.tcl \
	    > $(COMPARE_DIR)/openroad_$(corner).log 2>&1 \
	    || { tail -20 $(COMPARE_DIR)/openroad_$(corner).log; exit 1; };)
	@paste $(COMPARE_DIR)/flow_slow.txt $(COMPARE_DIR)/flow_fast.txt
	@paste $(COMPARE_DIR)/kit_slow.txt $(COMPARE_DIR)/kit_fast.txt
	@paste $(COMPARE_DIR)/handoff_slow.txt $(COMPARE_DIR)/handoff_fast.txt
	@paste $(COMPARE_DIR)/openroad_slow.txt $(COMPARE_DIR)/openroad_fast.txt
	python3 scripts/end_classes.py --title "func mode, worst slack (ps)" \
	    --run flow $(COMPARE_DIR)/flow_slow.ends $(COMPARE_DIR)/flow_fast.ends \
	    --run kit $(COMPARE_DIR)/kit_slow.ends $(COMPARE_DIR)/kit_fast.ends \
	    --run handoff $(COMPARE_DIR)/handoff_slow.ends $(COMPARE_DIR)/handoff_fast.ends \
	    --run openroad $(COMPARE_DIR)/openroad_slow.ends $(COMPARE_DIR)/openroad_fast.ends \
	    --run signoff $(COMPARE_SIGNOFF)/func/SS/sta.tsv $(COMPARE_SIGNOFF)/func/FF/sta.tsv \
	    --out $(COMPARE_DIR)/classes.txt

# ============================================================================
# Each tile's worst IR drop
# ============================================================================

.PHONY: tile-ir

# The top's drop at each tile plus the tile's own, from the grid analyses of
# the last whole sign-off run of each level, with the IR maps of both
TILE_IR_DIR  := $(CHECKS_DIR)/tile_ir
TOP_IR_RUN   ?= build/signoff/banff_rtr/ir
TILE_IR_RUN  ?= build/signoff/banff_tile/ir

tile-ir:
	python3 scripts/tile_ir.py --top-ir $(TOP_IR_RUN) --tile-ir $(TILE_IR_RUN) \
	    --maps $(TILE_IR_DIR) --report $(TILE_IR_DIR)/report.txt

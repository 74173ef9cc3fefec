# ----------------------------------------------------------------------------
# checks.mk
# Simulator, synthesis and equivalence calls of the checks
# ----------------------------------------------------------------------------

POPPY ?= poppy

# ============================================================================
# Simulation
# ============================================================================

# The kit's behavioural models of its RVT cells
CELL_MODELS := $(sort $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*.v))

# $(call simulate,TOP,LOG,FILES,PLUSARGS,PARAMETERS)
simulate = $(POPPY) sim --top $(1) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
           $(addprefix -G ,$(5)) $(3) $(4) > $(2) 2>&1 || (tail -20 $(2); exit 1)

# The cell models carry timing checks with zero limits, which are left out
# because the checks are functional and run without delays.
simulate_cells = $(call simulate,$(1),$(2),-nospecify $(3) $(CELL_MODELS),$(4),$(5))

# $(call simulate_activity,TOP,LOG,FILES,PLUSARGS,SCOPE,SAIF): the kit's cells as in
# simulate_cells, with the switching activity under SCOPE written as SAIF
simulate_activity = $(call simulate_cells,$(1),$(2),$(3) --activity $(6) --activity-scope $(5),$(4))

# ============================================================================
# Equivalence
# ============================================================================

# $(call synthesize_hints,TOP,DEPTH,SDC,OUT_DIR,SOURCES)
synthesize_hints = $(call synthesize,$(1),$(2),$(3),$(4),$(5)) $(4)/stages \
                   > $(4)/synth.log 2>&1 || (tail -20 $(4)/synth.log; exit 1)

# $(call prove_equal,OPTIONS), with the options of tools/equiv.sh
prove_equal = tools/equiv.sh --threads $(CHECK_THREADS) $(1)

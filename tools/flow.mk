# ----------------------------------------------------------------------------
# flow.mk
# Tool paths and calls for synthesis and layout
# ----------------------------------------------------------------------------

# ============================================================================
# Tools
# ============================================================================

GATESYN   ?= gatesyn
LAYPNR    ?= /usr/local/bin/laypnr
PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow

# The stock flow runs every layout step in laypnr, which takes OpenROAD's
# command line and scripts.
export OPENROAD_EXE := $(LAYPNR)
export FLOW_HOME

# ============================================================================
# Kit views for synthesis
# ============================================================================

ASAP7_DIR  := $(FLOW_HOME)/platforms/asap7
SLOW_LIBS  := $(foreach vt,R L,$(sort $(wildcard \
                $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*)))
TECH_LEF   := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  := $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
              $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# ============================================================================
# Synthesis
# ============================================================================

# $(call synthesize,TOP,DEPTH,SDC,OUT_DIR,SOURCES)
synthesize = $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) $(NUM_CORES) \
             "$(SLOW_LIBS)" "$(TECH_LEF) $(CELL_LEFS)" "$(5)"

# ============================================================================
# Tile clock tree
# ============================================================================

# laypnr's tree builder spends skew on slack unless -max_skew bounds it, and
# aims at the libraries' 320 ps slew limit unless -max_slew is given. Both
# are in ps at the slow corner: 60 ps of skew less a reserve for routing,
# and a leaf slew that stays near 50 ps at the typical corner. The tile's
# config.mk adds these to its clock_tree_synthesis options.
TILE_TREE_LIMITS := -max_skew 12 -max_slew 60

# ============================================================================
# Top clock tree
# ============================================================================

# The strip's tree below its tap, in ps at the slow corner: the 30 ps that
# the strip may stand off the tiles, and the tiles' leaf slew. The top's
# config.mk adds these to its clock_tree_synthesis options.
RTR_TREE_LIMITS := -max_skew 30 -max_slew 70

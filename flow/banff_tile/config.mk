# ----------------------------------------------------------------------------
# config.mk
# Layout settings of the slice tile, by flow stage
# ----------------------------------------------------------------------------

TILE_DIR       := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR    := $(abspath $(TILE_DIR)/../..)
SCRIPT_DIR     := $(PROJECT_DIR)/flow/scripts
TILE_BUILD_DIR ?= $(PROJECT_DIR)/build/banff_tile

export DESIGN_NAME     = banff_tile
export DESIGN_NICKNAME = banff_tile
export PLATFORM        = asap7

# ============================================================================
# Synthesis
# ============================================================================

# The netlist comes from the project's own synthesis at the slow corner.
export VERILOG_FILES       = $(addprefix $(PROJECT_DIR)/rtl/, \
                               banff_tile.sv banff_tile_input.sv \
                               banff_tile_xbar.sv banff_clock_gate.sv)
export SYNTH_NETLIST_FILES = $(TILE_BUILD_DIR)/synth/banff_tile.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/banff_tile.func.sdc
export CORNER              = WC
export ASAP7_USE_VT        = RVT LVT

# ============================================================================
# Floorplan
# ============================================================================

# Outline and pins from flow/banff_tile/floorplan.py
include $(TILE_BUILD_DIR)/floorplan/floorplan.mk
export FOOTPRINT_TCL      = $(TILE_BUILD_DIR)/floorplan/pins.tcl

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M5
export PDN_TCL            = $(TILE_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(SCRIPT_DIR)/scan_swap.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY_LB_ADDON        = 0.20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SCRIPT_DIR)/scan_stitch.tcl

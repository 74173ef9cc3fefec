# ----------------------------------------------------------------------------
# config.mk
# Flow settings of the router top
# ----------------------------------------------------------------------------

RTR_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTR_BUILD_DIR ?= $(RTR_ROOT)/build/banff_rtr
TILE_VIEWS    ?= $(RTR_BUILD_DIR)/abstract

# ============================================================================
# Design
# ============================================================================

export PLATFORM            = asap7
export DESIGN_NAME         = banff_rtr
export DESIGN_NICKNAME     = banff_rtr
export SYNTH_NETLIST_FILES = $(RTR_BUILD_DIR)/synth/banff_rtr.v
export SDC_FILE           ?= $(RTR_ROOT)/constraints/banff_rtr.func.sdc

export CORNER       = WC
export ASAP7_USE_VT = RVT LVT

# Tile views, from the placed tile for now
export ADDITIONAL_LEFS = $(TILE_VIEWS)/banff_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/banff_tile_ss.lib

# ============================================================================
# Floorplan
# ============================================================================

# Outline, tiles, pins and channels from flow/banff_rtr/floorplan.py
include $(RTR_BUILD_DIR)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(RTR_BUILD_DIR)/floorplan/floorplan.tcl

# Rows stop ten sites and one row short of a tile, so that a 6 um channel
# keeps 5 um of rows for repeaters. The tiles' grid takes the same halo.
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.27

export POST_TAPCELL_TCL = $(RTR_ROOT)/flow/banff_rtr/close_channels.tcl
export PDN_TCL          = $(RTR_ROOT)/flow/banff_rtr/pdn.tcl
export POST_PDN_TCL     = $(RTR_ROOT)/flow/banff_rtr/bump_pins.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY     = 0.60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ============================================================================
# Clock tree
# ============================================================================

export PRE_CTS_TCL = $(RTR_ROOT)/flow/banff_rtr/open_channels.tcl

# ============================================================================
# Final report
# ============================================================================

export PRE_FINAL_REPORT_TCL = $(RTR_ROOT)/flow/banff_rtr/supply_rc.tcl

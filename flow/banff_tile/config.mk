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

# Spare cell groups join after global placement, once the chains are
# stitched, so that they stay out of the chains and the clock tree.
export POST_GLOBAL_PLACE_TCL         = $(SCRIPT_DIR)/spare_cells.tcl

# Both corners from here on, so that hold is repaired at the fast one. The
# typical one is read only by the final report, for the clock slew.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYP_LIB_FILES  = $(TC_NLDM_LIB_FILES)

# ============================================================================
# Clock tree
# ============================================================================

# The flow clears SDC_FILE before the tree, and the hook after it reads the
# constraints again so that the port budgets follow the built tree.
export TILE_SDC_FILE          = $(SDC_FILE)
export POST_CTS_TCL           = $(TILE_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# LVT buffers take about 60 ps off the insertion delay at the slow corner
# against the RVT ones that the tree builder picks by itself.
# TILE_TREE_LIMITS holds the tool's own bounds on skew and slew.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                             BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                             BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
                  $(TILE_TREE_LIMITS)

# ============================================================================
# Timing repair
# ============================================================================

# The port budgets count from the mean clock arrival, with 5% derates on
# the whole tree, so a control input that meets hold at the fast corner
# keeps only 10 to 20 ps of setup at the slow one. Hold cells are therefore
# LVT, whose delay grows less than RVT's from the fast to the slow corner,
# and RVT buffers and delay cells are barred. Otherwise the list is the
# platform's, but for the HB delay cells that it bars with the other *xp*
# cells. The platform sets this list after the design does, hence override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* \
                                 *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
                                 *31xp67_ASAP7* INVxp67_ASAP7* N*2xp67_ASAP7* \
                                 SDF* ICG* \
                                 BUFx*_ASAP7_75t_R HB*_ASAP7_75t_R

export SETUP_SLACK_MARGIN = 3
export HOLD_SLACK_MARGIN  = 2

# ============================================================================
# Routing
# ============================================================================

# Port ends that the repair leaves short, and the scan enable's slew, are
# mended on extracted wires.
export POST_DETAIL_ROUTE_TCL = $(TILE_DIR)/post_route.tcl

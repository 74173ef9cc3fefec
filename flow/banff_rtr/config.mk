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

# Tile views, each corner with its own
export ADDITIONAL_LEFS = $(TILE_VIEWS)/banff_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/banff_tile_ss.lib

# Both corners, so that hold is repaired at the fast one
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/banff_tile_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/banff_tile_ff.lib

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

export POST_FLOORPLAN_TCL = $(RTR_ROOT)/flow/scripts/scan_swap.tcl
export POST_TAPCELL_TCL   = $(RTR_ROOT)/flow/banff_rtr/close_channels.tcl
export PDN_TCL            = $(RTR_ROOT)/flow/banff_rtr/pdn.tcl
export POST_PDN_TCL       = $(RTR_ROOT)/flow/banff_rtr/bump_pins.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY     = 0.60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RTR_ROOT)/flow/banff_rtr/scan_stitch.tcl

# Global placement keeps the configuration and allocation logic inside a
# fence in the middle of the strip. The fence is dropped after it, and the
# spare cell groups join then, once the chains are stitched, so that they
# stay out of the chains and the clock tree.
export PRE_GLOBAL_PLACE_TCL          = $(RTR_ROOT)/flow/banff_rtr/launch_registers.tcl
export CLUSTER_FENCE                 = 301.0 18.0 333.0 62.0
# Registers that take LAUNCH_REGISTER_CELL before global placement
# (launch_registers.tcl); empty, none does.
export LAUNCH_REGISTERS              =
export LAUNCH_REGISTER_CELL          = SDFHx4_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL         = $(RTR_ROOT)/flow/banff_rtr/after_global_place.tcl
export POST_RESIZE_TCL               = $(RTR_ROOT)/flow/banff_rtr/scan_enable.tcl

# The cluster of spare groups over the configuration unit and the
# allocators, and the kind and cell of each of its gates
export SPARE_CLUSTER_UNITS = u_ctrl.u_config u_ctrl.u_vc_alloc u_ctrl.u_sw_alloc
# The groups cover the units' box widened by this much (um) on each side,
# for the cells that the tree and the repairs add after placement
export SPARE_CLUSTER_MARGIN = 2.0
# The east edge moved 4.2 um from placement to the routed top of the strip
# repairs' RTL (runs/R034), so that side gets more
export SPARE_CLUSTER_MARGIN_EAST = 5.0
export SPARE_CLUSTER_CELLS = and2   AND2x2_ASAP7_75t_L     or2    OR2x2_ASAP7_75t_L \
                             and3   AND3x2_ASAP7_75t_L     or3    OR3x2_ASAP7_75t_L \
                             and4   AND4x2_ASAP7_75t_L     or4    OR4x2_ASAP7_75t_L \
                             and5   AND5x2_ASAP7_75t_L \
                             ao22   AO22x2_ASAP7_75t_L     oa22   OA22x2_ASAP7_75t_L \
                             ao222  AO222x2_ASAP7_75t_L    oa222  OA222x2_ASAP7_75t_L \
                             nand2  NAND2x2_ASAP7_75t_L    nor2   NOR2x2_ASAP7_75t_L \
                             nand3  NAND3xp33_ASAP7_75t_L  nor3   NOR3xp33_ASAP7_75t_L \
                             nand4  NAND4xp25_ASAP7_75t_L  nor4   NOR4xp25_ASAP7_75t_L \
                             aoi22  AOI22xp33_ASAP7_75t_L  oai22  OAI22xp33_ASAP7_75t_L \
                             aoi222 AOI222xp33_ASAP7_75t_L oai222 OAI222xp33_ASAP7_75t_L \
                             buf    BUFx4f_ASAP7_75t_L

# Every spare group's area over the top's cell area at placement, in %,
# from the group contents and counts of the placed top
export SPARE_SHARE = 2.570

# ============================================================================
# Clock tree
# ============================================================================

# clock_trunk.tcl reopens the channels and places the root buffer, trunk and
# spines, and the tree builder then builds only the strip's tree below
# clock_strip_tap. The strip's branch starts with one BUFx4f stage, and
# strip_balance.tcl adds more after the tree until the strip's registers
# meet the tiles' mean, for which it reads the tile's slow report.
export PRE_CTS_TCL        = $(RTR_ROOT)/flow/banff_rtr/clock_trunk.tcl
export CLOCK_STRIP_CELL   = BUFx4f_ASAP7_75t_L
export CLOCK_STRIP_STAGES = 1
# The trunk's estimate rule prices it within a few ps of the routed trunk
# (R018), so the strip is matched to the tiles' estimate as it stands.
export CLOCK_STRIP_BIAS   = 0
export TILE_SLOW_REPORT   = $(TILE_VIEWS)/tile/final_slow.txt
# Lag of the strip's registers, set after detailed routing, in ps at the
# slow corner (after_detail_route.tcl). With a lag of 10 ps (R032) the
# timing ECO left tile pins' ends such as rx_flit[87] at hold +4.6 ps at FF
# and setup +10.7 ps at SS, short of its targets of 6.0 and 10.5, as the
# lag's delay is larger at SS than at FF; so it stays at 4.
export CLOCK_STRIP_LAG    = 4
# A leaf of the strip's tree whose port registers lie more than
# CLOCK_PORT_OFFSET ps ahead of the tiles' mean clock arrival at FF takes
# another of CLOCK_PORT_LEAVES, with its registers' clock slew at SS up to
# CLOCK_LEAF_SLEW (port_clocks.tcl, after detailed routing); an empty
# CLOCK_PORT_OFFSET leaves the leaves as the tree built them. On the
# router's extraction, where that step stands, the strip's earliest port
# registers read 3.4 ps nearer the tiles' mean than on sign-off's
# extraction of the same DEF (30.0 against 33.4 ps, R038), and the
# estimate reads about 1.5 ps more than the clock figures' offset from the
# mean of all registers (R037), whose limit is 30 ps; 26 ps there stands
# for about 28 ps in the clock figures. The step is off: with it, R038's
# routed top read -12.5 ps of setup at SS at the crossbar ends that a later
# credit register of output 7 starts, and its timing ECO stopped in its
# second pass on a placement check (DPL-0033, runs/R038).
export TILE_FAST_REPORT   = $(TILE_VIEWS)/tile/final_fast.txt
export CLOCK_PORT_OFFSET  =
export CLOCK_LEAF_SLEW    = 72
export CLOCK_PORT_LEAVES  = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                            BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                            BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R \
                            BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R
# A strip register can take a clock buffer of its own (CLOCK_DELAY_CELL),
# where the paths that it ends keep CLOCK_DELAY_HOLD ps of hold and its
# late arrival at SS, CLOCK_DELAY_ARRIVAL ps later, stays CLOCK_DELAY_MARGIN
# ps before the tiles' latest registers (port_clocks.tcl). That is offered
# to the capture register of a setup end under CLOCK_LATE_ENDS ps on the
# router's extraction, where the worse of its two sides rises once both
# move by CLOCK_DELAY_SHIFT ps, and to a port register more than
# CLOCK_PORT_DELAY ps ahead on the estimate above, where the paths that it
# starts keep CLOCK_DELAY_SETUP ps. Either may move instead to a later leaf
# within CLOCK_LEAF_REACH um: a setup end's register where that raises its
# worse side, a port register where that brings it within CLOCK_LEAF_OFFSET
# ps for at most CLOCK_LEAF_SHIFT ps at SS. An empty bound turns its part
# off. The buffer moves a register about 13 ps at FF and 27 ps at SS, and
# its setup on either side by about 17 ps at SS (R038, R039).
# Both parts are on, and a port register's leaf move is off. Without the
# bound on the late arrival (R039), buffered registers on late leaves
# reached 624.3 ps at SS and the skew over all registers 126.2 ps. With
# leaf moves of port registers, one credit register of output 7 came 8.1
# ps later at SS where the leaves' outputs differ by 1.8 ps, over 21 um of
# new clock wire, and the crossbar ends that it starts read -7.4 ps before
# the timing ECO (R039). Those two credit registers of output 7 take no
# buffer, since the paths that they start have 2.9 and 9.8 ps of setup.
export CLOCK_PORT_DELAY    = 26
export CLOCK_LATE_ENDS     = -5
export CLOCK_DELAY_CELL    = BUFx2_ASAP7_75t_L
export CLOCK_DELAY_SETUP   = 50
export CLOCK_DELAY_SHIFT   = 17
export CLOCK_DELAY_HOLD    = 17
export CLOCK_DELAY_MARGIN  = 2
export CLOCK_DELAY_ARRIVAL = 27
export CLOCK_LEAF_OFFSET   =
export CLOCK_LEAF_REACH    = 25
export CLOCK_LEAF_SHIFT    = 5

# Clock nets that reach no register or tile, the trunk's among them, route on
# M6 and M7. The tree's steps read both ranges under names of their own,
# because the flow clears the routing variables before the tree.
export MIN_CLK_ROUTING_LAYER = M6
export RTR_SIGNAL_LAYERS     = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export RTR_CLOCK_LAYERS      = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

export CTS_ARGS = -clk_nets clock_strip_tap_out \
                  -buf_list {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                             BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                             BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
                  $(RTR_TREE_LIMITS)

# The flow clears SDC_FILE before the tree, and the hook after it reads the
# constraints again so that the port budgets follow the built tree.
export RTR_SDC_FILE           = $(SDC_FILE)
export POST_CTS_TCL           = $(RTR_ROOT)/flow/banff_rtr/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The estimated wires after the tree read the strip's setup about 25 ps
# better than the routed ones, most of it in the configuration and
# allocation logic under the spare cluster (runs/R028), so setup is
# repaired to a wider margin than hold.
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN  = 5

# ============================================================================
# Routing
# ============================================================================

# The trunk is routed globally without its rule, which at its first width
# of 0.16 um left it too few tracks on M6 and M7, and gets the rule back for
# detailed routing. No
# repair runs on the global routes, because each repair step would route
# the trunk again with its rule, on M4. Timing is repaired on extracted
# wires after detailed routing instead.
export PRE_GLOBAL_ROUTE_TCL    = $(RTR_ROOT)/flow/banff_rtr/before_global_route.tcl
export POST_GLOBAL_ROUTE_TCL   = $(RTR_ROOT)/flow/banff_rtr/after_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_DETAIL_ROUTE_TCL    = $(RTR_ROOT)/flow/banff_rtr/before_detail_route.tcl
export POST_DETAIL_ROUTE_TCL   = $(RTR_ROOT)/flow/banff_rtr/after_detail_route.tcl

# Hold margin on the router's extraction for the ends at the tiles' pins,
# in ps (after_detail_route.tcl). Sign-off's extraction reads those ends up
# to 8 ps shorter of hold at FF (R022).
export TILE_PIN_HOLD_TARGET    = 12

# ============================================================================
# Final report and GDS
# ============================================================================

# The tile's GDS with the kit's cells emptied, from flow/banff_rtr/tile_gds.py
export ADDITIONAL_GDS = $(TILE_VIEWS)/banff_tile.gds

export PRE_FINAL_REPORT_TCL = $(RTR_ROOT)/flow/banff_rtr/supply_rc.tcl

# Lane tile layout settings

TILE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TILE_DIR)/../..)
export PROJECT_FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts

# Design
export DESIGN_NAME = vmul_tile
export DESIGN_NICKNAME = vmul_tile
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/vmul_tile.sdc
export SDC_MODE = flow

# Libraries
# Flip-flops without a scan twin (DFFHQx4), latches and clock gates stay
# barred, besides the platform's congested cells.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export LEVEL_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* ICG*

# Time setup at the slow corner and hold at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan
# The outline fixed at RTL freeze for 52% utilization: 260 rows (an even
# number, so MX copies keep the rail order), thirteen periods of the M6
# strap pitch, and 1960 sites across, 245 steps of 0.432 um, for 3:2.
export DIE_AREA = 0 0 105.84 70.2
export CORE_AREA = 0.54 0.54 105.3 69.66
export PRE_FLOORPLAN_TCL = $(PROJECT_FLOW_SCRIPTS)/dont_use.tcl
export FOOTPRINT_TCL = $(TILE_DIR)/pins.tcl
export TILE_PIN_LAYER = M5
export TILE_PIN_DEPTH = 0.3

# Taps
export TAPCELL_TCL = $(TILE_DIR)/taps.tcl

# Power grid
export PDN_TCL = $(TILE_DIR)/pdn.tcl

# Lay M5 straps every 2.7 um
# At 5.4 um the power-virus drop read 0.501% on VSS against the tile's
# 0.5%, worst on the rails midway between two M5 straps (tile_signoff_1).
export TILE_M5_STRAP_PITCH = 2.7
export TILE_M5_STRAP_OFFSET = 0.3
export TILE_M5_STRAP_WIDTH = 0.12
export TILE_M5_STRAP_SPACING = 0.072

# Strap the trees' rows more densely
# The power-virus hot spots lay over the trees, first in the rows from
# 5.4 to 32.4 um and, once those were strapped, from 32.4 to 54 um
# (scripts/hot_spots.py, ir_hotspots_1). One more M5 pair stands between
# every two straps in these rows, and one M6 pair in the free tracks of
# each period, between the reserved band and the next pin pair.
# Outside these rows the M5 straps stay every 2.7 um. After the fix the
# pin row holds the tile's worst drop and the rows above the trees reach
# 85% of it, and at 5.4 um their drop would nearly double (tile_signoff_1),
# while M5 routing is a quarter used with no overflow on M5.
export TILE_TREE_ROWS = 4.32 55.08
export TILE_TREE_M5_STRAPS = 1
export TILE_TREE_M6_FIRST = 5.355
export TILE_TREE_M6_STRAPS = 10
export POST_PDN_TCL = $(TILE_DIR)/m6_bands.tcl
export TILE_M6_RESERVED_SHARE = 0.3333

# Scan
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TILE_DIR)/global_place.tcl
export SCAN_CHAINS = clk:scan_in[0]:scan_out[0] clk:scan_in[1]:scan_out[1] clk:scan_in[2]:scan_out[2] clk:scan_in[3]:scan_out[3]
export SCAN_ENABLE = scan_en

# Spare cells
# Clusters lie on a lattice of 27 um, where a wire to and from the nearest
# cluster still fits the tile's setup margin at SS, and on one of half that
# pitch over the control registers and their fan-in. They stay out of the
# bins that the trees' cells fill to a fifth or more, which are the rows
# that the hot-spot work strapped, over the columns that hold the trees.
include $(PROJECT_DIR)/flow/spares.mk
export SPARE_PITCH = 27
export SPARE_CONTROL = r1_ctrl* r2_ctrl* r3_ctrl* r2_mode* r1_valid* r2_valid* r3_valid* r4_valid* \
  r4_read* r4_write* r4_hi* r5_hi* r4_layout* r5_layout* reset_n* gate_force*
export SPARE_TREES = g_r3_row*
export SPARE_TREE_SHARE = 0.2
export SPARE_CONTROL_CELLS = 8

# Placement
# Spread the cells into the empty east and north of the outline, which
# lowers the power density over the trees. Of 0.58, 0.60 and 0.62 with the
# straps above, 0.60 kept the most setup slack in sign-off, on the input
# ports into R1 (ir_hotspots_1).
export PLACE_DENSITY = 0.60
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL = $(TILE_DIR)/place_repair.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1

# Pad the clock buffers in the trees' rows two sites a side
# With three the sign-off setup slack on the input ports read 5.9 ps
# instead of 12.3 ps (ir_hotspots_1).
export POST_CTS_TCL = $(TILE_DIR)/clock_spread.tcl
export TILE_TREE_CLOCK_PAD_SITES = 2
export LEVEL_SDC = $(SDC_FILE)

# Hold margin in ps
# Hold inside a tile reads 4 to 6 ps worse in flat timing at the top than
# alone, so every hold repair keeps 6 ps in hand.
export HOLD_SLACK_MARGIN = 6

# Copy the hold margin for the routing hook
# The stock routing stage clears HOLD_SLACK_MARGIN before its hooks run.
export LEVEL_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Repair once more on extracted wires
# Hold that the repair at global routing left at 7.9 ps read 0.9 ps on the
# extracted routes, under the 6 ps margin.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/routed_repair.tcl

# Keep setup in hand on the tile's own paths
# Flat timing at the top reads the tile's paths from R5 into out_res 5.8 to
# 7.5 ps worse than the tile alone, where they are the cluster's worst
# setup. With the spare cells in, they held 26.9 ps alone and 21.1 ps flat,
# under release 1.0's 22.2 ps (spares_1), so the routed repair aims at
# 30 ps of setup.
export LEVEL_SETUP_MARGIN = 30

# Balance setup and hold on the input ports' paths into R1
# The window between the port budgets leaves these paths 36 to 45 ps of
# setup and hold together at SS. The hold repair left the in_ctrl bits
# with 11 to 14 ps of setup and 30 ps of hold at SS in sign-off, and one
# bit at 6.2 ps of hold, so the routed layout's buffers on each such path
# are swapped, or one added, until setup and hold meet the aims below in
# the layout's own timing, which read setup 2.7 ps better and hold at SS
# 2.5 ps better than sign-off on these paths (make_signoff_4's layout).
# With the spare cells in, an aim of 14 ps at SS left in_ctrl[9] at
# 14.92 ps in sign-off and 12.3 ps at TT, under release 1.0's 14.92 and
# 13.2 ps (spares_1), so the aim at SS is 16 ps.
export LEVEL_BALANCE_ENDS = r1_*/D
export LEVEL_BALANCE_SETUP = 20
export LEVEL_BALANCE_HOLD_SLOW = 16
export LEVEL_BALANCE_HOLD_FAST = 10
export LEVEL_BALANCE_CELLS = BUFx2_* BUFx3_* BUFx4_* BUFx4f_* BUFx5_* BUFx6f_*

# Cluster top layout settings

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)
export PROJECT_FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts
TILE_VIEWS ?= $(PROJECT_DIR)/build/vmul_tile/views

# Design
export DESIGN_NAME = vmul_top
export DESIGN_NICKNAME = vmul_top
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/vmul_top.sdc
export SDC_MODE = flow

# Libraries
# The tiles enter as hardened blocks by their abstract and slow view.
# The same cells are barred as in the tile.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export LEVEL_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* ICG*
export ADDITIONAL_LEFS = $(TILE_VIEWS)/vmul_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/vmul_tile_SS.lib

# Floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_FLOW_SCRIPTS)/dont_use.tcl
# 432 x 164.16 um (608 rows): four tile columns a whole number of M7
# same-rail pitches apart, 103.68 um for the 97.2 um tile, and a spine of
# 88 rows between the two rows of tiles. Rows outside the spine are
# removed, and four rows next to each row of tiles stay empty.
export DIE_AREA = 0 0 432 164.16
export CORE_AREA = 2.16 0 429.84 164.16
export FOOTPRINT_TCL = $(TOP_DIR)/floorplan.tcl
export TOP_CHANNEL_MIN = 4.8
export TOP_SPINE_ROWS = 88
export TOP_KEEPOUT_ROWS = 4
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0

# Power grid
# M7 straps cross the tiles at VDD 1.944 + 5.184 n um and VSS 2.592 um
# further, in tile coordinates, and feed the tiles' M6 straps there.
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export TOP_M7_PITCH = 5.184
export TOP_M7_FIRST_VDD = 1.944

# Scan
# Four chains on clk and one on pclk; each tile chain passes to its own
# port pair after the top's chains are stitched.
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/scan.tcl
export SCAN_CHAINS = clk:scan_in[0]:scan_out[0] clk:scan_in[1]:scan_out[1] clk:scan_in[2]:scan_out[2] clk:scan_in[3]:scan_out[3] pclk:scan_in[4]:scan_out[4]
export SCAN_ENABLE = scan_en
export SCAN_NOT_LAST = *stage1*

# Placement
# The scoreboard and the reduction's sum are fenced mid spine after the
# scan swap, which makes the flops anew.
export PRE_GLOBAL_PLACE_TCL = $(TOP_DIR)/middle.tcl
export PLACE_DENSITY = 0.55
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Cluster top layout settings

# Design
export DESIGN_NAME = vmul_top
export DESIGN_NICKNAME = vmul_top
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# Inputs
TOP_BUILD ?= build/vmul_top
TILE_VIEWS ?= build/vmul_tile/views
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/vmul_top.v
export SDC_FILE = constraints/vmul_top.sdc
export SDC_MODE = flow
export ADDITIONAL_LEFS = $(TILE_VIEWS)/vmul_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/vmul_tile_SS.lib

# Floorplan
# 432 x 164.16 um (608 rows): four tile columns 105.408 um apart, which
# is 244 steps of 0.432 um and eighteen M7 same-rail pitches, and a spine
# of 88 rows between the two rows of tiles. Rows outside the spine are
# removed, and two rows on each side of it stay empty.
export DIE_AREA = 0 0 432 164.16
export CORE_AREA = 2.16 0 429.84 164.16
export FOOTPRINT_TCL = flow/top/floorplan.tcl
export TOP_COLUMN_PITCH = 105.408
export TOP_SPINE_ROWS = 88
export TOP_KEEPOUT_ROWS = 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid
# M7 straps cross the tiles at VDD 1.752 + 5.856 n um and VSS 2.928 um
# further, in tile coordinates; they feed the tiles' M6 straps there.
export PDN_TCL = flow/top/pdn.tcl
export TOP_M7_PITCH = 5.856
export TOP_M7_FIRST_VDD = 1.752

# Placement
export PLACE_DENSITY = 0.55
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

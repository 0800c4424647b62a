# Cluster top layout settings

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)
export PROJECT_FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts
TILE_VIEWS ?= $(PROJECT_DIR)/build/vmul_top/tile_views

# Design
export DESIGN_NAME = vmul_top
export DESIGN_NICKNAME = vmul_top
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/vmul_top.sdc
export SDC_MODE = flow

# Libraries
# The tiles enter as hardened blocks by their abstract and timing views.
# Both corners are loaded, so that repair sees setup at SS and hold at
# SS and FF. The same cells are barred as in the tile, but for DLLx1,
# which the chains take as their lock-up latch.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export LEVEL_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLLx2* DLLx3* ICG*
export ADDITIONAL_LEFS = $(TILE_VIEWS)/vmul_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/vmul_tile_SS.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/vmul_tile_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/vmul_tile_FF.lib

# Floorplan
# Four tile columns a whole number of M7 same-rail pitches apart with at
# least the least channel, 2.16 um beyond the outer tiles, and two tile
# rows about the spine with 5.4 um beyond each row, so the outline
# follows the tile's abstract. Rows outside the spine are removed, and
# four rows next to each row of tiles stay empty.
export PRE_FLOORPLAN_TCL = $(PROJECT_FLOW_SCRIPTS)/dont_use.tcl
export TOP_M7_PITCH = 5.184
export TOP_CHANNEL_MIN = 4.8
export TOP_SPINE_ROWS = 88
export TOP_KEEPOUT_ROWS = 4
TILE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(TILE_VIEWS)/vmul_tile.lef 2>/dev/null)
TOP_SIZE := $(shell awk -v width=$(word 1,$(TILE_SIZE)) -v height=$(word 2,$(TILE_SIZE)) \
  -v pitch=$(TOP_M7_PITCH) -v channel=$(TOP_CHANNEL_MIN) -v rows=$(TOP_SPINE_ROWS) 'BEGIN { \
  steps = (width + channel) / pitch; column = pitch * (int(steps) + (steps > int(steps))); \
  printf "%.3f %.3f", 3 * column + width + 4.32, 2 * height + rows * 0.27 + 10.8 }')
export DIE_AREA = 0 0 $(TOP_SIZE)
export CORE_AREA = 2.16 0 $(shell awk -v width=$(word 1,$(TOP_SIZE)) 'BEGIN { printf "%.3f", width - 2.16 }') $(word 2,$(TOP_SIZE))
export FOOTPRINT_TCL = $(TOP_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0

# Power grid
# M7 straps cross the tiles at VDD 1.944 + 5.184 n um and VSS 2.592 um
# further, in tile coordinates, and feed the tiles' M6 straps there.
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export TOP_M7_FIRST_VDD = 1.944

# Reserved M6
# Nothing of the top's own goes on M6 over the tiles, nor across the rows
# at the heights of the tiles' reserved bands.
export POST_PDN_TCL = $(TOP_DIR)/m6_keepout.tcl

# Scan
# Four chains on clk and one on pclk; each tile chain passes to its own
# port pair after the top's chains are stitched.
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/global_place.tcl
export SCAN_CHAINS = clk:scan_in[0]:scan_out[0] clk:scan_in[1]:scan_out[1] clk:scan_in[2]:scan_out[2] clk:scan_in[3]:scan_out[3] pclk:scan_in[4]:scan_out[4]
export SCAN_ENABLE = scan_en
export SCAN_NOT_LAST = *stage1*

# Spare cells
# Clusters lie on a lattice of 48 um, where a wire to and from the nearest
# cluster still fits the top's setup margin at SS, and on one of half that
# pitch over the control registers and their fan-in, out of the bins that
# the reduction's cells fill to a fifth or more. A cluster in the fence
# joins its group, and the fence grows by their area at its own fill.
include $(PROJECT_DIR)/flow/spares.mk
export SPARE_PITCH = 48
export SPARE_CONTROL = u_scoreboard.* u_apb_regs.* u_stage.stage_word* u_stage.lane_valid* \
  u_stage.stage_valid* u_stage.stage_illegal* u_writeback.wb_tag* u_writeback.wb_valid* u_writeback.wb_err*
export SPARE_TREES = u_reduce.reduce_lanes*
export SPARE_TREE_SHARE = 0.2
export SPARE_CONTROL_CELLS = 8
export SPARE_FENCE = middle
export SPARE_FENCE_FILL = 0.4

# Placement
# The scoreboard and the reduction's sum are fenced mid spine after the
# scan swap, which makes the flops anew.
export PRE_GLOBAL_PLACE_TCL = $(TOP_DIR)/middle.tcl

# Spread the spine's logic
# The spine's rows are about a quarter filled, and the placer packs the
# staging, reduction and writeback logic mid spine, where the power-virus
# drop peaks. With the M7 straps at the tiles' pitch, 0.55 left shorts on
# M7 over a tile row that detailed routing did not clear, 0.45 routed with
# 52 ps of setup at SS, and 0.40 left 0.3 ps in the layout's own timing
# (ir_hotspots_2).
export PLACE_DENSITY = 0.45
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L

# Clock tree
# The tree builder balances the tiles' clock pins by the insertion delay
# in their timing views, so their registers line up with the top's. Its
# skew bound is set with the tools.
export SKIP_CTS_REPAIR_TIMING = 1

# Repair setup after the tree with a margin
# With the spare cells in, the issue port's paths into the scoreboard
# (iss_fwd_en, iss_op into source_select) read 23.9 ps of setup at SS on
# the routed layout, carrying the port buffers, a hold buffer that the
# repair put on a path shared with other ends, and the wire to the
# fence. A repair after the tree that keeps 45 ps in hand lifted every
# such end to 37.5 ps or more but one, at 27.7 ps (spares_2).
export TOP_CTS_SETUP_MARGIN = 45
export PRE_CTS_TCL = $(PROJECT_DIR)/tools/effort.tcl
export POST_CTS_TCL = $(TOP_DIR)/clock.tcl
export LEVEL_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 5

# Clock the staging registers ahead of the mean
# Their nine clock gates hang one buffer higher in the tree than the
# builder put them. Two buffers put the registers on port paths up to
# 66.5 ps from the mean at SS, over sign-off's bound of 5% of the period.
export TOP_STAGE_CLOCK_LEVELS = 1

# Leave the tiles' clock pins on the tree
# A buffer before each tile's clock pin (BUFx2_ASAP7_75t_R) moves the
# tiles' registers about 20 ps later at FF. Over the tile with deep pins
# it cost 16 ps of setup and 183 hold buffers more than none (top_route_5).
export TOP_TILE_CLOCK_BUFFER =

# Order the chains along the tree
# After the tree the top's chains are ordered leaf by leaf, with a lock-up
# latch where the next leaf is not at least the guard (ps) earlier at
# every corner.
export TOP_SCAN_ORDER_TCL = $(TOP_DIR)/scan_order.tcl
export TOP_SCAN_LOCKUP_GUARD = 10
export LEVEL_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Routing
# The repairs of both routing stages run at the tools' higher effort,
# which the issue port's paths into the scoreboard need.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/tools/effort.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/effort.tcl

# Repair once more on extracted wires
# Flat timing on the extracted routes read the operand ports' hold into
# the staging registers at -15.0 ps at FF, where the repair at global
# routing had left it met.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/routed_repair.tcl

# Keep the top's M1 to M3 off the tiles
# An M2 jog of the top's router inside a tile's pin row broke M2.S.6
# against the tile's own M2 (make_signoff_5). Closing M1 to M3 over the
# tiles in their abstract cost 4.1 ps of setup in a trial, so the nets
# with such wires (170 on the layout of 02c77c9) are routed again after
# detailed routing, with the tiles closed on those layers.
export LEVEL_ROUTE_EDIT = $(TOP_DIR)/tile_clear.tcl

# Balance setup and hold on the operand ports' paths into the staging registers
# With the 0 ps least input delay, the operand ports' hold into the staging
# registers read 3.9 ps at FF and 10.6 ps at SS in sign-off while their
# setup kept 52 ps or more (make_signoff_4). The routed layout's buffers on
# each such path are swapped, or one added, until the aims below are met
# in the layout's own timing, which read these paths' hold at FF 2 to
# 3 ps better than sign-off, their hold at SS up to 5 ps worse and their
# setup 7.5 ps better. The hold aims keep flat timing's hold over these
# paths at or above that of make_signoff_2 (7.3 ps at FF, 21.1 ps at SS).
# The APB registers' data and scan inputs are held to the same aims: with
# the staging paths balanced, the APB ports' hold into them (scan_in[4],
# apb_pwdata) was the least at FF, 6.6 ps in sign-off.
# With the spare cells in, the tree put an SLVT staging flop beside its
# chain successor on one leaf, and that shift path held 8.1 ps at FF,
# the top's least (spares_1), so every scan input is held to the aims too.
# The scoreboard's data inputs are held to them as well, and where setup
# is what an end misses, the buffers of its late path are tried too: the
# last end at 27.7 ps lost its setup through a hold buffer on the issue
# port's path that its early path never passes, and a faster buffer there
# gave it 47.4 ps with its hold at FF still 42.5 ps (spares_2).
export LEVEL_BALANCE_ENDS = u_stage.stage_*/D u_apb_regs.*/D */SI u_scoreboard.*/D
export LEVEL_BALANCE_SETUP_PATHS = 1

# Take out the padding that the routed staging paths do not need
# The repair at global routing put 3,411 hold buffers on the staging paths,
# and once routed many of those paths kept 60 ps of hold at FF. On ends
# that meet every aim above by 8 ps, each hold buffer is taken out where
# the end keeps 2 ps over every aim. A trial on the layout of 8660e2b took
# out 1,688 with none of the ends short of an aim after routing; on the
# layout of the scan order that keeps synchronizers' first stages off every
# leaf's end, the round took out 1,673 but left the top's least hold at FF
# at 9.5 ps against 10.5 ps, and its guard took it back whole.
export LEVEL_BALANCE_SPARE = 8
export LEVEL_BALANCE_KEEP = 2
# Taking out the 1,328 hold buffers that keep 8 ps to spare cost the top's
# worst setup 0.14 ps in the layout (42.75 to 42.61 ps), so at the round's
# bound of 0.1 ps they stayed in (make_signoff_8). At 0.5 ps they come
# out: the top's own power at the power virus fell from 21.07 to 20.20 mW,
# and sign-off read setup 39.0 ps and hold 29.1 / 19.7 / 10.9 ps at SS /
# TT / FF (spares_3).
export LEVEL_BALANCE_SPARE_LOSS = 0.5
# At 22 ps at SS the mended operand paths read 24.3 ps in sign-off, under
# release 1.0's least of 28.4 ps (spares_1). At 28.5 ps, the layout's
# 28.53 ps read 28.4 ps in sign-off, so the aim at SS is 29 ps. Sign-off
# reads the operand paths' setup about 4.5 ps under the layout's own
# timing: at an aim of 40 ps the layout's least of 39.6 ps read 35.5 ps,
# under release 1.0's 36.8 ps, and at 43 ps its 42.6 ps read 39.4 ps. At
# 10.5 ps at FF the APB write data into pending_clear[0] held 10.8 ps at
# FF and 16.6 ps at TT, under release 1.0's least at TT of 17.5 ps, and
# at 11.5 ps the least at TT read 19.7 ps (spares_2).
export LEVEL_BALANCE_SETUP = 43
export LEVEL_BALANCE_HOLD_SLOW = 29
export LEVEL_BALANCE_HOLD_FAST = 11.5
export LEVEL_BALANCE_CELLS = BUFx2_* BUFx3_* BUFx4_* BUFx4f_* BUFx5_* BUFx6f_*

# Finish
# The tiles' layout is merged into the GDS. The stock drop analysis is
# left out, because the platform gives M8 and M9 no resistance.
export ADDITIONAL_GDS = $(TILE_VIEWS)/vmul_tile.gds
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

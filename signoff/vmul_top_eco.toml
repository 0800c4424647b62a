# Release 1.2 of the top: STATUS RESET_SEEN and ID revision 0x02, made in
# metal only on release 1.1's layout with the spare cells
# The design is the patched RTL's copy, which make writes under build/eco,
# and the synthesized netlist is that copy's. Every other entry follows the
# released top's configuration.
include = ["signoff/vmul_top.limits.toml", "signoff/vmul_top.bumps.toml"]
name = "vmul_top"
design = "eco/design.json"

# Allow each tool twice its time
patience = 2

# The changed layout, with the tiles merged, as the change stage leaves it
[vars]
layout = "build/vmul_top/pnr/results/asap7/vmul_top/eco"

[files]
synth = "build/vmul_top_eco/synth/vmul_top.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Base layers, placement and every connection of release 1.1 kept
# Only the cells that the change rewires may differ: the spare cells it
# takes, the registers whose data logic changes and the chain neighbour
# whose scan input moves. logic is left out, because the function changes.
[frozen]
start = "build/vmul_top/pnr/results/asap7/vmul_top/base/6_final.def"
keep = ["netlist", "base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = [
  "spare_0_sdfhx1_0",
  "spare_0_aoi22x1_0",
  "spare_0_nor2x1_0",
  "spare_0_nor2x1_1",
  "spare_0_nand2x1_0",
  "spare_0_nand2x1_1",
  "spare_0_invx1_0",
  "spare_0_invx1_1",
  "spare_0_oai22x1_0",
  "spare_0_xnor2x1_0",
  "spare_0_xor2x1_0",
  "_10911_",
  "u_apb_regs.apb_prdata[8]$_SDFFE_PP0P_",
  "u_apb_regs.apb_prdata[9]$_SDFFE_PP0P_",
  "u_status_sync.return_data[16]$_DFFE_PP_",
]
reason = "release 1.2 joins eleven spare cells of cluster 0 to the STATUS and ID read logic and to scan chain 0, which rewires the STATUS read value into return_data[3] (_10911_), the next state of APB read data bits 8 and 9, and the scan input of return_data[16]"

# Functional mode and scan shift, from one constraints file
[[mode]]
name = "func"
sdc = ["constraints/vmul_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/vmul_top.sdc"]
vars = { SDC_MODE = "shift" }

# Port budgets that the specification leaves to the constraints
# Every port is driven as by a BUFx2 and loaded with 4 fF. The resets get
# half of their clock's period. The scan ports take a tenth of the period
# outside shift mode and half of it in shift mode, and the shift mode
# keeps the functional budgets of every other port.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
input_pct = [0, 50]

[[timing.port]]
name = "presetn"
input_pct = [0, 50]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "opnd_*"
modes = ["shift"]
input_ns = [0.0, 0.515]

[[timing.port]]
name = "iss_*"
modes = ["shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "wb_*"
modes = ["shift"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Lane tile, hardened once and placed eight times
# The abstract is the top's own, written from the tile's final database
# with the pins' own detail; the timing views and GDS are the tile's.
[[macro]]
name = "vmul_tile"
lef = "build/vmul_top/tile_views/vmul_tile.lef"
gds = "build/vmul_tile/views/vmul_tile.gds"
lib = { slow = "build/vmul_tile/views/vmul_tile_SS.lib", typical = "build/vmul_tile/views/vmul_tile_TT.lib", fast = "build/vmul_tile/views/vmul_tile_FF.lib" }

# Scan flops are swapped in after the floorplan and stitched after global
# placement; the RTL ties scan_out low, and the tiles' chains are passed
# to their own port pairs by the layout.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the top's and the tiles' chains are stitched to their ports after global placement"

# Unread APB inputs
[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]",
  "apb_paddr[1]",
  "apb_pwdata[3]",
  "apb_pwdata[4]",
  "apb_pwdata[5]",
  "apb_pwdata[6]",
  "apb_pwdata[7]",
  "apb_pwdata[8]",
  "apb_pwdata[9]",
  "apb_pwdata[10]",
  "apb_pwdata[11]",
  "apb_pwdata[12]",
  "apb_pwdata[13]",
  "apb_pwdata[14]",
  "apb_pwdata[15]",
  "apb_pwdata[16]",
  "apb_pwdata[17]",
  "apb_pwdata[18]",
  "apb_pwdata[19]",
  "apb_pwdata[20]",
  "apb_pwdata[21]",
  "apb_pwdata[22]",
  "apb_pwdata[23]",
  "apb_pwdata[24]",
  "apb_pwdata[25]",
  "apb_pwdata[26]",
  "apb_pwdata[27]",
  "apb_pwdata[28]",
  "apb_pwdata[29]",
  "apb_pwdata[30]",
  "apb_pwdata[31]",
]
reason = "the APB byte address's bits 1:0 are ignored, and no register takes write data above bit 2 (CTRL bit 0, STATUS bits 2:0)"

# Lock-up latches of the top's chains
# The chains are ordered along the clock tree after it is built, and a
# DLLx1 joins two leaves where the next is not clearly earlier, so that no
# shift path needs hold padding. Each latch feeds only a scan input.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches between leaves of the clock tree on the top's scan chains, transparent while their leaf's clock is low; each drives only the next flop's scan input"

# APB to core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.ctrl_cg_force"]
reason = "the request of the four-phase handshake and the CTRL clock-gate override, each into a two-flop synchronizer in the clk domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_access", "u_apb_regs.request_write", "u_apb_regs.request_word", "u_apb_regs.request_clear"]
reason = "held by the APB side from before it raises the request until the acknowledge falls, and read in the clk domain only on the synchronized request"

# Core to APB
[[crossing]]
scheme = "synchroniser"
from = ["u_status_sync.ack"]
reason = "the acknowledge of the handshake, into a two-flop synchronizer in the pclk domain"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_reset_n"]
reason = "the core-in-reset indication, the registered core reset, into a two-flop synchronizer in the pclk domain"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.return_data", "u_status_sync.return_flag"]
reason = "captured in the clk domain before the acknowledge rises and held until the next request, and read in the pclk domain only on the synchronized acknowledge"

# Mutants of the top's own logic
# The lane tile is a hardened block whose own sign-off draws and catches its
# mutants with the tile's testbench. Mutating it again here made the RTL
# reader time out on eight flattened copies.
[[mutants.keep]]
module = "vmul_tile"
reason = "hardened lane tile, whose mutants are drawn and caught by its own sign-off (signoff/vmul_tile.toml)"

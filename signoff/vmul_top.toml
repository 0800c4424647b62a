include = ["signoff/vmul_top.limits.toml", "signoff/vmul_top.bumps.toml"]
design = "design.json"

[files]
synth = "build/vmul_top/synth/vmul_top.v"
def = "build/vmul_top/final/vmul_top.def"
gds = "build/vmul_top/final/vmul_top.gds"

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
[[macro]]
name = "vmul_tile"
lef = "build/vmul_tile/views/vmul_tile.lef"
gds = "build/vmul_tile/final/vmul_tile.gds"
lib = { slow = "build/vmul_tile/views/vmul_tile_SS.lib", typical = "build/vmul_tile/views/vmul_tile_TT.lib", fast = "build/vmul_tile/views/vmul_tile_FF.lib" }

# Scan flops are swapped in after the floorplan and stitched after global
# placement; the RTL ties scan_out low, and the tiles' chains are passed
# to their own port pairs by the layout.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the top's and the tiles' chains are stitched to their ports after global placement"

# APB to core
[[crossing]]
scheme = "synchroniser"
from = ["request", "ctrl_cg_force"]
reason = "the request of the four-phase handshake and the CTRL clock-gate override, each into a two-flop synchronizer in the clk domain"

[[crossing]]
scheme = "qualified"
from = ["request_access", "request_write", "request_word", "request_clear"]
reason = "held by the APB side from before it raises the request until the acknowledge falls, and read in the clk domain only on the synchronized request"

# Core to APB
[[crossing]]
scheme = "synchroniser"
from = ["ack", "core_reset_n"]
reason = "the acknowledge of the handshake and the core-in-reset indication, each into a two-flop synchronizer in the pclk domain"

[[crossing]]
scheme = "qualified"
from = ["return_data", "return_flag"]
reason = "captured in the clk domain before the acknowledge rises and held until the next request, and read in the pclk domain only on the synchronized acknowledge"

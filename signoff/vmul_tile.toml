include = "signoff/vmul_tile.limits.toml"
design = "designs/vmul_tile.json"

# Allow each tool twice its time
# make signoff runs both levels side by side, and the tile's RTL reader
# then ran past its 15 minutes while the top's checks shared the cores.
patience = 2

# Folder of the final layout
# The sign-off of a metal-only change names its own with -D layout=.
[vars]
layout = "build/vmul_tile/final"

[files]
synth = "build/vmul_tile/synth/vmul_tile.v"
def = "$layout/vmul_tile.def"
gds = "$layout/vmul_tile.gds"

# Functional mode and scan shift, from one constraints file
[[mode]]
name = "func"
sdc = ["constraints/vmul_tile.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/vmul_tile.sdc"]
vars = { SDC_MODE = "shift" }

# Port budgets, derived in the tile's constraints from the top's first
# placement. Every port is driven as by the top's BUFx2 and loaded with
# 4 fF.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "in_a*"
input_ns = [0.01, 0.3]

[[timing.port]]
name = "in_b*"
input_ns = [0.01, 0.3]

[[timing.port]]
name = "in_c*"
input_ns = [0.01, 0.3]

[[timing.port]]
name = "in_valid"
input_ns = [0.01, 0.6]

[[timing.port]]
name = "in_ctrl*"
input_ns = [0.01, 0.75]

[[timing.port]]
name = "rst_n"
input_ns = [0.01, 0.45]

[[timing.port]]
name = "cg_force"
input_ns = [0.01, 0.6]

[[timing.port]]
name = "out_res*"
output_ns = [0.0, 0.6]

# In shift the top hands scan_in over about half way through the cycle.
# In the functional mode the scan ports carry nothing and get a tenth.
[[timing.port]]
name = "scan_en"
input_pct = [0, 10]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0, 60]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0, 40]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 10]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 10]

# Scan flops are swapped in after the floorplan and stitched after global
# placement. The RTL ties scan_out low and leaves scan_in unread.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Supply enters where the top's M7 straps cross the tile's M6 strap pins:
# VDD at x = 1.944 + 5.184 n um and VSS at x = 4.536 + 5.184 n um in tile
# coordinates, on every M6 strap of the net. The pairs that reach the
# tile's edges stand at VDD y = 1.437 + 5.4 k um and VSS y = 1.053 + 5.4 k um,
# and the pairs over the trees' rows, which stop short of the edges, at
# VDD y = 5.739 + 5.4 k um and VSS y = 5.355 + 5.4 k um (k = 0 to 9).
[power]
sources.VDD = [
  ["M6", 1.944, 1.437], ["M6", 7.128, 1.437], ["M6", 12.312, 1.437], ["M6", 17.496, 1.437], ["M6", 22.680, 1.437], ["M6", 27.864, 1.437], ["M6", 33.048, 1.437], ["M6", 38.232, 1.437], ["M6", 43.416, 1.437], ["M6", 48.600, 1.437], ["M6", 53.784, 1.437], ["M6", 58.968, 1.437], ["M6", 64.152, 1.437], ["M6", 69.336, 1.437], ["M6", 74.520, 1.437], ["M6", 79.704, 1.437], ["M6", 84.888, 1.437], ["M6", 90.072, 1.437], ["M6", 95.256, 1.437], ["M6", 100.440, 1.437],
  ["M6", 1.944, 6.837], ["M6", 7.128, 6.837], ["M6", 12.312, 6.837], ["M6", 17.496, 6.837], ["M6", 22.680, 6.837], ["M6", 27.864, 6.837], ["M6", 33.048, 6.837], ["M6", 38.232, 6.837], ["M6", 43.416, 6.837], ["M6", 48.600, 6.837], ["M6", 53.784, 6.837], ["M6", 58.968, 6.837], ["M6", 64.152, 6.837], ["M6", 69.336, 6.837], ["M6", 74.520, 6.837], ["M6", 79.704, 6.837], ["M6", 84.888, 6.837], ["M6", 90.072, 6.837], ["M6", 95.256, 6.837], ["M6", 100.440, 6.837],
  ["M6", 1.944, 12.237], ["M6", 7.128, 12.237], ["M6", 12.312, 12.237], ["M6", 17.496, 12.237], ["M6", 22.680, 12.237], ["M6", 27.864, 12.237], ["M6", 33.048, 12.237], ["M6", 38.232, 12.237], ["M6", 43.416, 12.237], ["M6", 48.600, 12.237], ["M6", 53.784, 12.237], ["M6", 58.968, 12.237], ["M6", 64.152, 12.237], ["M6", 69.336, 12.237], ["M6", 74.520, 12.237], ["M6", 79.704, 12.237], ["M6", 84.888, 12.237], ["M6", 90.072, 12.237], ["M6", 95.256, 12.237], ["M6", 100.440, 12.237],
  ["M6", 1.944, 17.637], ["M6", 7.128, 17.637], ["M6", 12.312, 17.637], ["M6", 17.496, 17.637], ["M6", 22.680, 17.637], ["M6", 27.864, 17.637], ["M6", 33.048, 17.637], ["M6", 38.232, 17.637], ["M6", 43.416, 17.637], ["M6", 48.600, 17.637], ["M6", 53.784, 17.637], ["M6", 58.968, 17.637], ["M6", 64.152, 17.637], ["M6", 69.336, 17.637], ["M6", 74.520, 17.637], ["M6", 79.704, 17.637], ["M6", 84.888, 17.637], ["M6", 90.072, 17.637], ["M6", 95.256, 17.637], ["M6", 100.440, 17.637],
  ["M6", 1.944, 23.037], ["M6", 7.128, 23.037], ["M6", 12.312, 23.037], ["M6", 17.496, 23.037], ["M6", 22.680, 23.037], ["M6", 27.864, 23.037], ["M6", 33.048, 23.037], ["M6", 38.232, 23.037], ["M6", 43.416, 23.037], ["M6", 48.600, 23.037], ["M6", 53.784, 23.037], ["M6", 58.968, 23.037], ["M6", 64.152, 23.037], ["M6", 69.336, 23.037], ["M6", 74.520, 23.037], ["M6", 79.704, 23.037], ["M6", 84.888, 23.037], ["M6", 90.072, 23.037], ["M6", 95.256, 23.037], ["M6", 100.440, 23.037],
  ["M6", 1.944, 28.437], ["M6", 7.128, 28.437], ["M6", 12.312, 28.437], ["M6", 17.496, 28.437], ["M6", 22.680, 28.437], ["M6", 27.864, 28.437], ["M6", 33.048, 28.437], ["M6", 38.232, 28.437], ["M6", 43.416, 28.437], ["M6", 48.600, 28.437], ["M6", 53.784, 28.437], ["M6", 58.968, 28.437], ["M6", 64.152, 28.437], ["M6", 69.336, 28.437], ["M6", 74.520, 28.437], ["M6", 79.704, 28.437], ["M6", 84.888, 28.437], ["M6", 90.072, 28.437], ["M6", 95.256, 28.437], ["M6", 100.440, 28.437],
  ["M6", 1.944, 33.837], ["M6", 7.128, 33.837], ["M6", 12.312, 33.837], ["M6", 17.496, 33.837], ["M6", 22.680, 33.837], ["M6", 27.864, 33.837], ["M6", 33.048, 33.837], ["M6", 38.232, 33.837], ["M6", 43.416, 33.837], ["M6", 48.600, 33.837], ["M6", 53.784, 33.837], ["M6", 58.968, 33.837], ["M6", 64.152, 33.837], ["M6", 69.336, 33.837], ["M6", 74.520, 33.837], ["M6", 79.704, 33.837], ["M6", 84.888, 33.837], ["M6", 90.072, 33.837], ["M6", 95.256, 33.837], ["M6", 100.440, 33.837],
  ["M6", 1.944, 39.237], ["M6", 7.128, 39.237], ["M6", 12.312, 39.237], ["M6", 17.496, 39.237], ["M6", 22.680, 39.237], ["M6", 27.864, 39.237], ["M6", 33.048, 39.237], ["M6", 38.232, 39.237], ["M6", 43.416, 39.237], ["M6", 48.600, 39.237], ["M6", 53.784, 39.237], ["M6", 58.968, 39.237], ["M6", 64.152, 39.237], ["M6", 69.336, 39.237], ["M6", 74.520, 39.237], ["M6", 79.704, 39.237], ["M6", 84.888, 39.237], ["M6", 90.072, 39.237], ["M6", 95.256, 39.237], ["M6", 100.440, 39.237],
  ["M6", 1.944, 44.637], ["M6", 7.128, 44.637], ["M6", 12.312, 44.637], ["M6", 17.496, 44.637], ["M6", 22.680, 44.637], ["M6", 27.864, 44.637], ["M6", 33.048, 44.637], ["M6", 38.232, 44.637], ["M6", 43.416, 44.637], ["M6", 48.600, 44.637], ["M6", 53.784, 44.637], ["M6", 58.968, 44.637], ["M6", 64.152, 44.637], ["M6", 69.336, 44.637], ["M6", 74.520, 44.637], ["M6", 79.704, 44.637], ["M6", 84.888, 44.637], ["M6", 90.072, 44.637], ["M6", 95.256, 44.637], ["M6", 100.440, 44.637],
  ["M6", 1.944, 50.037], ["M6", 7.128, 50.037], ["M6", 12.312, 50.037], ["M6", 17.496, 50.037], ["M6", 22.680, 50.037], ["M6", 27.864, 50.037], ["M6", 33.048, 50.037], ["M6", 38.232, 50.037], ["M6", 43.416, 50.037], ["M6", 48.600, 50.037], ["M6", 53.784, 50.037], ["M6", 58.968, 50.037], ["M6", 64.152, 50.037], ["M6", 69.336, 50.037], ["M6", 74.520, 50.037], ["M6", 79.704, 50.037], ["M6", 84.888, 50.037], ["M6", 90.072, 50.037], ["M6", 95.256, 50.037], ["M6", 100.440, 50.037],
  ["M6", 1.944, 55.437], ["M6", 7.128, 55.437], ["M6", 12.312, 55.437], ["M6", 17.496, 55.437], ["M6", 22.680, 55.437], ["M6", 27.864, 55.437], ["M6", 33.048, 55.437], ["M6", 38.232, 55.437], ["M6", 43.416, 55.437], ["M6", 48.600, 55.437], ["M6", 53.784, 55.437], ["M6", 58.968, 55.437], ["M6", 64.152, 55.437], ["M6", 69.336, 55.437], ["M6", 74.520, 55.437], ["M6", 79.704, 55.437], ["M6", 84.888, 55.437], ["M6", 90.072, 55.437], ["M6", 95.256, 55.437], ["M6", 100.440, 55.437],
  ["M6", 1.944, 60.837], ["M6", 7.128, 60.837], ["M6", 12.312, 60.837], ["M6", 17.496, 60.837], ["M6", 22.680, 60.837], ["M6", 27.864, 60.837], ["M6", 33.048, 60.837], ["M6", 38.232, 60.837], ["M6", 43.416, 60.837], ["M6", 48.600, 60.837], ["M6", 53.784, 60.837], ["M6", 58.968, 60.837], ["M6", 64.152, 60.837], ["M6", 69.336, 60.837], ["M6", 74.520, 60.837], ["M6", 79.704, 60.837], ["M6", 84.888, 60.837], ["M6", 90.072, 60.837], ["M6", 95.256, 60.837], ["M6", 100.440, 60.837],
  ["M6", 1.944, 66.237], ["M6", 7.128, 66.237], ["M6", 12.312, 66.237], ["M6", 17.496, 66.237], ["M6", 22.680, 66.237], ["M6", 27.864, 66.237], ["M6", 33.048, 66.237], ["M6", 38.232, 66.237], ["M6", 43.416, 66.237], ["M6", 48.600, 66.237], ["M6", 53.784, 66.237], ["M6", 58.968, 66.237], ["M6", 64.152, 66.237], ["M6", 69.336, 66.237], ["M6", 74.520, 66.237], ["M6", 79.704, 66.237], ["M6", 84.888, 66.237], ["M6", 90.072, 66.237], ["M6", 95.256, 66.237], ["M6", 100.440, 66.237],
  ["M6", 1.944, 5.739], ["M6", 7.128, 5.739], ["M6", 12.312, 5.739], ["M6", 17.496, 5.739], ["M6", 22.680, 5.739], ["M6", 27.864, 5.739], ["M6", 33.048, 5.739], ["M6", 38.232, 5.739], ["M6", 43.416, 5.739], ["M6", 48.600, 5.739], ["M6", 53.784, 5.739], ["M6", 58.968, 5.739], ["M6", 64.152, 5.739], ["M6", 69.336, 5.739], ["M6", 74.520, 5.739], ["M6", 79.704, 5.739], ["M6", 84.888, 5.739], ["M6", 90.072, 5.739], ["M6", 95.256, 5.739], ["M6", 100.440, 5.739],
  ["M6", 1.944, 11.139], ["M6", 7.128, 11.139], ["M6", 12.312, 11.139], ["M6", 17.496, 11.139], ["M6", 22.680, 11.139], ["M6", 27.864, 11.139], ["M6", 33.048, 11.139], ["M6", 38.232, 11.139], ["M6", 43.416, 11.139], ["M6", 48.600, 11.139], ["M6", 53.784, 11.139], ["M6", 58.968, 11.139], ["M6", 64.152, 11.139], ["M6", 69.336, 11.139], ["M6", 74.520, 11.139], ["M6", 79.704, 11.139], ["M6", 84.888, 11.139], ["M6", 90.072, 11.139], ["M6", 95.256, 11.139], ["M6", 100.440, 11.139],
  ["M6", 1.944, 16.539], ["M6", 7.128, 16.539], ["M6", 12.312, 16.539], ["M6", 17.496, 16.539], ["M6", 22.680, 16.539], ["M6", 27.864, 16.539], ["M6", 33.048, 16.539], ["M6", 38.232, 16.539], ["M6", 43.416, 16.539], ["M6", 48.600, 16.539], ["M6", 53.784, 16.539], ["M6", 58.968, 16.539], ["M6", 64.152, 16.539], ["M6", 69.336, 16.539], ["M6", 74.520, 16.539], ["M6", 79.704, 16.539], ["M6", 84.888, 16.539], ["M6", 90.072, 16.539], ["M6", 95.256, 16.539], ["M6", 100.440, 16.539],
  ["M6", 1.944, 21.939], ["M6", 7.128, 21.939], ["M6", 12.312, 21.939], ["M6", 17.496, 21.939], ["M6", 22.680, 21.939], ["M6", 27.864, 21.939], ["M6", 33.048, 21.939], ["M6", 38.232, 21.939], ["M6", 43.416, 21.939], ["M6", 48.600, 21.939], ["M6", 53.784, 21.939], ["M6", 58.968, 21.939], ["M6", 64.152, 21.939], ["M6", 69.336, 21.939], ["M6", 74.520, 21.939], ["M6", 79.704, 21.939], ["M6", 84.888, 21.939], ["M6", 90.072, 21.939], ["M6", 95.256, 21.939], ["M6", 100.440, 21.939],
  ["M6", 1.944, 27.339], ["M6", 7.128, 27.339], ["M6", 12.312, 27.339], ["M6", 17.496, 27.339], ["M6", 22.680, 27.339], ["M6", 27.864, 27.339], ["M6", 33.048, 27.339], ["M6", 38.232, 27.339], ["M6", 43.416, 27.339], ["M6", 48.600, 27.339], ["M6", 53.784, 27.339], ["M6", 58.968, 27.339], ["M6", 64.152, 27.339], ["M6", 69.336, 27.339], ["M6", 74.520, 27.339], ["M6", 79.704, 27.339], ["M6", 84.888, 27.339], ["M6", 90.072, 27.339], ["M6", 95.256, 27.339], ["M6", 100.440, 27.339],
  ["M6", 1.944, 32.739], ["M6", 7.128, 32.739], ["M6", 12.312, 32.739], ["M6", 17.496, 32.739], ["M6", 22.680, 32.739], ["M6", 27.864, 32.739], ["M6", 33.048, 32.739], ["M6", 38.232, 32.739], ["M6", 43.416, 32.739], ["M6", 48.600, 32.739], ["M6", 53.784, 32.739], ["M6", 58.968, 32.739], ["M6", 64.152, 32.739], ["M6", 69.336, 32.739], ["M6", 74.520, 32.739], ["M6", 79.704, 32.739], ["M6", 84.888, 32.739], ["M6", 90.072, 32.739], ["M6", 95.256, 32.739], ["M6", 100.440, 32.739],
  ["M6", 1.944, 38.139], ["M6", 7.128, 38.139], ["M6", 12.312, 38.139], ["M6", 17.496, 38.139], ["M6", 22.680, 38.139], ["M6", 27.864, 38.139], ["M6", 33.048, 38.139], ["M6", 38.232, 38.139], ["M6", 43.416, 38.139], ["M6", 48.600, 38.139], ["M6", 53.784, 38.139], ["M6", 58.968, 38.139], ["M6", 64.152, 38.139], ["M6", 69.336, 38.139], ["M6", 74.520, 38.139], ["M6", 79.704, 38.139], ["M6", 84.888, 38.139], ["M6", 90.072, 38.139], ["M6", 95.256, 38.139], ["M6", 100.440, 38.139],
  ["M6", 1.944, 43.539], ["M6", 7.128, 43.539], ["M6", 12.312, 43.539], ["M6", 17.496, 43.539], ["M6", 22.680, 43.539], ["M6", 27.864, 43.539], ["M6", 33.048, 43.539], ["M6", 38.232, 43.539], ["M6", 43.416, 43.539], ["M6", 48.600, 43.539], ["M6", 53.784, 43.539], ["M6", 58.968, 43.539], ["M6", 64.152, 43.539], ["M6", 69.336, 43.539], ["M6", 74.520, 43.539], ["M6", 79.704, 43.539], ["M6", 84.888, 43.539], ["M6", 90.072, 43.539], ["M6", 95.256, 43.539], ["M6", 100.440, 43.539],
  ["M6", 1.944, 48.939], ["M6", 7.128, 48.939], ["M6", 12.312, 48.939], ["M6", 17.496, 48.939], ["M6", 22.680, 48.939], ["M6", 27.864, 48.939], ["M6", 33.048, 48.939], ["M6", 38.232, 48.939], ["M6", 43.416, 48.939], ["M6", 48.600, 48.939], ["M6", 53.784, 48.939], ["M6", 58.968, 48.939], ["M6", 64.152, 48.939], ["M6", 69.336, 48.939], ["M6", 74.520, 48.939], ["M6", 79.704, 48.939], ["M6", 84.888, 48.939], ["M6", 90.072, 48.939], ["M6", 95.256, 48.939], ["M6", 100.440, 48.939],
  ["M6", 1.944, 54.339], ["M6", 7.128, 54.339], ["M6", 12.312, 54.339], ["M6", 17.496, 54.339], ["M6", 22.680, 54.339], ["M6", 27.864, 54.339], ["M6", 33.048, 54.339], ["M6", 38.232, 54.339], ["M6", 43.416, 54.339], ["M6", 48.600, 54.339], ["M6", 53.784, 54.339], ["M6", 58.968, 54.339], ["M6", 64.152, 54.339], ["M6", 69.336, 54.339], ["M6", 74.520, 54.339], ["M6", 79.704, 54.339], ["M6", 84.888, 54.339], ["M6", 90.072, 54.339], ["M6", 95.256, 54.339], ["M6", 100.440, 54.339],
]
sources.VSS = [
  ["M6", 4.536, 1.053], ["M6", 9.720, 1.053], ["M6", 14.904, 1.053], ["M6", 20.088, 1.053], ["M6", 25.272, 1.053], ["M6", 30.456, 1.053], ["M6", 35.640, 1.053], ["M6", 40.824, 1.053], ["M6", 46.008, 1.053], ["M6", 51.192, 1.053], ["M6", 56.376, 1.053], ["M6", 61.560, 1.053], ["M6", 66.744, 1.053], ["M6", 71.928, 1.053], ["M6", 77.112, 1.053], ["M6", 82.296, 1.053], ["M6", 87.480, 1.053], ["M6", 92.664, 1.053], ["M6", 97.848, 1.053], ["M6", 103.032, 1.053],
  ["M6", 4.536, 6.453], ["M6", 9.720, 6.453], ["M6", 14.904, 6.453], ["M6", 20.088, 6.453], ["M6", 25.272, 6.453], ["M6", 30.456, 6.453], ["M6", 35.640, 6.453], ["M6", 40.824, 6.453], ["M6", 46.008, 6.453], ["M6", 51.192, 6.453], ["M6", 56.376, 6.453], ["M6", 61.560, 6.453], ["M6", 66.744, 6.453], ["M6", 71.928, 6.453], ["M6", 77.112, 6.453], ["M6", 82.296, 6.453], ["M6", 87.480, 6.453], ["M6", 92.664, 6.453], ["M6", 97.848, 6.453], ["M6", 103.032, 6.453],
  ["M6", 4.536, 11.853], ["M6", 9.720, 11.853], ["M6", 14.904, 11.853], ["M6", 20.088, 11.853], ["M6", 25.272, 11.853], ["M6", 30.456, 11.853], ["M6", 35.640, 11.853], ["M6", 40.824, 11.853], ["M6", 46.008, 11.853], ["M6", 51.192, 11.853], ["M6", 56.376, 11.853], ["M6", 61.560, 11.853], ["M6", 66.744, 11.853], ["M6", 71.928, 11.853], ["M6", 77.112, 11.853], ["M6", 82.296, 11.853], ["M6", 87.480, 11.853], ["M6", 92.664, 11.853], ["M6", 97.848, 11.853], ["M6", 103.032, 11.853],
  ["M6", 4.536, 17.253], ["M6", 9.720, 17.253], ["M6", 14.904, 17.253], ["M6", 20.088, 17.253], ["M6", 25.272, 17.253], ["M6", 30.456, 17.253], ["M6", 35.640, 17.253], ["M6", 40.824, 17.253], ["M6", 46.008, 17.253], ["M6", 51.192, 17.253], ["M6", 56.376, 17.253], ["M6", 61.560, 17.253], ["M6", 66.744, 17.253], ["M6", 71.928, 17.253], ["M6", 77.112, 17.253], ["M6", 82.296, 17.253], ["M6", 87.480, 17.253], ["M6", 92.664, 17.253], ["M6", 97.848, 17.253], ["M6", 103.032, 17.253],
  ["M6", 4.536, 22.653], ["M6", 9.720, 22.653], ["M6", 14.904, 22.653], ["M6", 20.088, 22.653], ["M6", 25.272, 22.653], ["M6", 30.456, 22.653], ["M6", 35.640, 22.653], ["M6", 40.824, 22.653], ["M6", 46.008, 22.653], ["M6", 51.192, 22.653], ["M6", 56.376, 22.653], ["M6", 61.560, 22.653], ["M6", 66.744, 22.653], ["M6", 71.928, 22.653], ["M6", 77.112, 22.653], ["M6", 82.296, 22.653], ["M6", 87.480, 22.653], ["M6", 92.664, 22.653], ["M6", 97.848, 22.653], ["M6", 103.032, 22.653],
  ["M6", 4.536, 28.053], ["M6", 9.720, 28.053], ["M6", 14.904, 28.053], ["M6", 20.088, 28.053], ["M6", 25.272, 28.053], ["M6", 30.456, 28.053], ["M6", 35.640, 28.053], ["M6", 40.824, 28.053], ["M6", 46.008, 28.053], ["M6", 51.192, 28.053], ["M6", 56.376, 28.053], ["M6", 61.560, 28.053], ["M6", 66.744, 28.053], ["M6", 71.928, 28.053], ["M6", 77.112, 28.053], ["M6", 82.296, 28.053], ["M6", 87.480, 28.053], ["M6", 92.664, 28.053], ["M6", 97.848, 28.053], ["M6", 103.032, 28.053],
  ["M6", 4.536, 33.453], ["M6", 9.720, 33.453], ["M6", 14.904, 33.453], ["M6", 20.088, 33.453], ["M6", 25.272, 33.453], ["M6", 30.456, 33.453], ["M6", 35.640, 33.453], ["M6", 40.824, 33.453], ["M6", 46.008, 33.453], ["M6", 51.192, 33.453], ["M6", 56.376, 33.453], ["M6", 61.560, 33.453], ["M6", 66.744, 33.453], ["M6", 71.928, 33.453], ["M6", 77.112, 33.453], ["M6", 82.296, 33.453], ["M6", 87.480, 33.453], ["M6", 92.664, 33.453], ["M6", 97.848, 33.453], ["M6", 103.032, 33.453],
  ["M6", 4.536, 38.853], ["M6", 9.720, 38.853], ["M6", 14.904, 38.853], ["M6", 20.088, 38.853], ["M6", 25.272, 38.853], ["M6", 30.456, 38.853], ["M6", 35.640, 38.853], ["M6", 40.824, 38.853], ["M6", 46.008, 38.853], ["M6", 51.192, 38.853], ["M6", 56.376, 38.853], ["M6", 61.560, 38.853], ["M6", 66.744, 38.853], ["M6", 71.928, 38.853], ["M6", 77.112, 38.853], ["M6", 82.296, 38.853], ["M6", 87.480, 38.853], ["M6", 92.664, 38.853], ["M6", 97.848, 38.853], ["M6", 103.032, 38.853],
  ["M6", 4.536, 44.253], ["M6", 9.720, 44.253], ["M6", 14.904, 44.253], ["M6", 20.088, 44.253], ["M6", 25.272, 44.253], ["M6", 30.456, 44.253], ["M6", 35.640, 44.253], ["M6", 40.824, 44.253], ["M6", 46.008, 44.253], ["M6", 51.192, 44.253], ["M6", 56.376, 44.253], ["M6", 61.560, 44.253], ["M6", 66.744, 44.253], ["M6", 71.928, 44.253], ["M6", 77.112, 44.253], ["M6", 82.296, 44.253], ["M6", 87.480, 44.253], ["M6", 92.664, 44.253], ["M6", 97.848, 44.253], ["M6", 103.032, 44.253],
  ["M6", 4.536, 49.653], ["M6", 9.720, 49.653], ["M6", 14.904, 49.653], ["M6", 20.088, 49.653], ["M6", 25.272, 49.653], ["M6", 30.456, 49.653], ["M6", 35.640, 49.653], ["M6", 40.824, 49.653], ["M6", 46.008, 49.653], ["M6", 51.192, 49.653], ["M6", 56.376, 49.653], ["M6", 61.560, 49.653], ["M6", 66.744, 49.653], ["M6", 71.928, 49.653], ["M6", 77.112, 49.653], ["M6", 82.296, 49.653], ["M6", 87.480, 49.653], ["M6", 92.664, 49.653], ["M6", 97.848, 49.653], ["M6", 103.032, 49.653],
  ["M6", 4.536, 55.053], ["M6", 9.720, 55.053], ["M6", 14.904, 55.053], ["M6", 20.088, 55.053], ["M6", 25.272, 55.053], ["M6", 30.456, 55.053], ["M6", 35.640, 55.053], ["M6", 40.824, 55.053], ["M6", 46.008, 55.053], ["M6", 51.192, 55.053], ["M6", 56.376, 55.053], ["M6", 61.560, 55.053], ["M6", 66.744, 55.053], ["M6", 71.928, 55.053], ["M6", 77.112, 55.053], ["M6", 82.296, 55.053], ["M6", 87.480, 55.053], ["M6", 92.664, 55.053], ["M6", 97.848, 55.053], ["M6", 103.032, 55.053],
  ["M6", 4.536, 60.453], ["M6", 9.720, 60.453], ["M6", 14.904, 60.453], ["M6", 20.088, 60.453], ["M6", 25.272, 60.453], ["M6", 30.456, 60.453], ["M6", 35.640, 60.453], ["M6", 40.824, 60.453], ["M6", 46.008, 60.453], ["M6", 51.192, 60.453], ["M6", 56.376, 60.453], ["M6", 61.560, 60.453], ["M6", 66.744, 60.453], ["M6", 71.928, 60.453], ["M6", 77.112, 60.453], ["M6", 82.296, 60.453], ["M6", 87.480, 60.453], ["M6", 92.664, 60.453], ["M6", 97.848, 60.453], ["M6", 103.032, 60.453],
  ["M6", 4.536, 65.853], ["M6", 9.720, 65.853], ["M6", 14.904, 65.853], ["M6", 20.088, 65.853], ["M6", 25.272, 65.853], ["M6", 30.456, 65.853], ["M6", 35.640, 65.853], ["M6", 40.824, 65.853], ["M6", 46.008, 65.853], ["M6", 51.192, 65.853], ["M6", 56.376, 65.853], ["M6", 61.560, 65.853], ["M6", 66.744, 65.853], ["M6", 71.928, 65.853], ["M6", 77.112, 65.853], ["M6", 82.296, 65.853], ["M6", 87.480, 65.853], ["M6", 92.664, 65.853], ["M6", 97.848, 65.853], ["M6", 103.032, 65.853],
  ["M6", 4.536, 5.355], ["M6", 9.720, 5.355], ["M6", 14.904, 5.355], ["M6", 20.088, 5.355], ["M6", 25.272, 5.355], ["M6", 30.456, 5.355], ["M6", 35.640, 5.355], ["M6", 40.824, 5.355], ["M6", 46.008, 5.355], ["M6", 51.192, 5.355], ["M6", 56.376, 5.355], ["M6", 61.560, 5.355], ["M6", 66.744, 5.355], ["M6", 71.928, 5.355], ["M6", 77.112, 5.355], ["M6", 82.296, 5.355], ["M6", 87.480, 5.355], ["M6", 92.664, 5.355], ["M6", 97.848, 5.355], ["M6", 103.032, 5.355],
  ["M6", 4.536, 10.755], ["M6", 9.720, 10.755], ["M6", 14.904, 10.755], ["M6", 20.088, 10.755], ["M6", 25.272, 10.755], ["M6", 30.456, 10.755], ["M6", 35.640, 10.755], ["M6", 40.824, 10.755], ["M6", 46.008, 10.755], ["M6", 51.192, 10.755], ["M6", 56.376, 10.755], ["M6", 61.560, 10.755], ["M6", 66.744, 10.755], ["M6", 71.928, 10.755], ["M6", 77.112, 10.755], ["M6", 82.296, 10.755], ["M6", 87.480, 10.755], ["M6", 92.664, 10.755], ["M6", 97.848, 10.755], ["M6", 103.032, 10.755],
  ["M6", 4.536, 16.155], ["M6", 9.720, 16.155], ["M6", 14.904, 16.155], ["M6", 20.088, 16.155], ["M6", 25.272, 16.155], ["M6", 30.456, 16.155], ["M6", 35.640, 16.155], ["M6", 40.824, 16.155], ["M6", 46.008, 16.155], ["M6", 51.192, 16.155], ["M6", 56.376, 16.155], ["M6", 61.560, 16.155], ["M6", 66.744, 16.155], ["M6", 71.928, 16.155], ["M6", 77.112, 16.155], ["M6", 82.296, 16.155], ["M6", 87.480, 16.155], ["M6", 92.664, 16.155], ["M6", 97.848, 16.155], ["M6", 103.032, 16.155],
  ["M6", 4.536, 21.555], ["M6", 9.720, 21.555], ["M6", 14.904, 21.555], ["M6", 20.088, 21.555], ["M6", 25.272, 21.555], ["M6", 30.456, 21.555], ["M6", 35.640, 21.555], ["M6", 40.824, 21.555], ["M6", 46.008, 21.555], ["M6", 51.192, 21.555], ["M6", 56.376, 21.555], ["M6", 61.560, 21.555], ["M6", 66.744, 21.555], ["M6", 71.928, 21.555], ["M6", 77.112, 21.555], ["M6", 82.296, 21.555], ["M6", 87.480, 21.555], ["M6", 92.664, 21.555], ["M6", 97.848, 21.555], ["M6", 103.032, 21.555],
  ["M6", 4.536, 26.955], ["M6", 9.720, 26.955], ["M6", 14.904, 26.955], ["M6", 20.088, 26.955], ["M6", 25.272, 26.955], ["M6", 30.456, 26.955], ["M6", 35.640, 26.955], ["M6", 40.824, 26.955], ["M6", 46.008, 26.955], ["M6", 51.192, 26.955], ["M6", 56.376, 26.955], ["M6", 61.560, 26.955], ["M6", 66.744, 26.955], ["M6", 71.928, 26.955], ["M6", 77.112, 26.955], ["M6", 82.296, 26.955], ["M6", 87.480, 26.955], ["M6", 92.664, 26.955], ["M6", 97.848, 26.955], ["M6", 103.032, 26.955],
  ["M6", 4.536, 32.355], ["M6", 9.720, 32.355], ["M6", 14.904, 32.355], ["M6", 20.088, 32.355], ["M6", 25.272, 32.355], ["M6", 30.456, 32.355], ["M6", 35.640, 32.355], ["M6", 40.824, 32.355], ["M6", 46.008, 32.355], ["M6", 51.192, 32.355], ["M6", 56.376, 32.355], ["M6", 61.560, 32.355], ["M6", 66.744, 32.355], ["M6", 71.928, 32.355], ["M6", 77.112, 32.355], ["M6", 82.296, 32.355], ["M6", 87.480, 32.355], ["M6", 92.664, 32.355], ["M6", 97.848, 32.355], ["M6", 103.032, 32.355],
  ["M6", 4.536, 37.755], ["M6", 9.720, 37.755], ["M6", 14.904, 37.755], ["M6", 20.088, 37.755], ["M6", 25.272, 37.755], ["M6", 30.456, 37.755], ["M6", 35.640, 37.755], ["M6", 40.824, 37.755], ["M6", 46.008, 37.755], ["M6", 51.192, 37.755], ["M6", 56.376, 37.755], ["M6", 61.560, 37.755], ["M6", 66.744, 37.755], ["M6", 71.928, 37.755], ["M6", 77.112, 37.755], ["M6", 82.296, 37.755], ["M6", 87.480, 37.755], ["M6", 92.664, 37.755], ["M6", 97.848, 37.755], ["M6", 103.032, 37.755],
  ["M6", 4.536, 43.155], ["M6", 9.720, 43.155], ["M6", 14.904, 43.155], ["M6", 20.088, 43.155], ["M6", 25.272, 43.155], ["M6", 30.456, 43.155], ["M6", 35.640, 43.155], ["M6", 40.824, 43.155], ["M6", 46.008, 43.155], ["M6", 51.192, 43.155], ["M6", 56.376, 43.155], ["M6", 61.560, 43.155], ["M6", 66.744, 43.155], ["M6", 71.928, 43.155], ["M6", 77.112, 43.155], ["M6", 82.296, 43.155], ["M6", 87.480, 43.155], ["M6", 92.664, 43.155], ["M6", 97.848, 43.155], ["M6", 103.032, 43.155],
  ["M6", 4.536, 48.555], ["M6", 9.720, 48.555], ["M6", 14.904, 48.555], ["M6", 20.088, 48.555], ["M6", 25.272, 48.555], ["M6", 30.456, 48.555], ["M6", 35.640, 48.555], ["M6", 40.824, 48.555], ["M6", 46.008, 48.555], ["M6", 51.192, 48.555], ["M6", 56.376, 48.555], ["M6", 61.560, 48.555], ["M6", 66.744, 48.555], ["M6", 71.928, 48.555], ["M6", 77.112, 48.555], ["M6", 82.296, 48.555], ["M6", 87.480, 48.555], ["M6", 92.664, 48.555], ["M6", 97.848, 48.555], ["M6", 103.032, 48.555],
  ["M6", 4.536, 53.955], ["M6", 9.720, 53.955], ["M6", 14.904, 53.955], ["M6", 20.088, 53.955], ["M6", 25.272, 53.955], ["M6", 30.456, 53.955], ["M6", 35.640, 53.955], ["M6", 40.824, 53.955], ["M6", 46.008, 53.955], ["M6", 51.192, 53.955], ["M6", 56.376, 53.955], ["M6", 61.560, 53.955], ["M6", 66.744, 53.955], ["M6", 71.928, 53.955], ["M6", 77.112, 53.955], ["M6", 82.296, 53.955], ["M6", 87.480, 53.955], ["M6", 92.664, 53.955], ["M6", 97.848, 53.955], ["M6", 103.032, 53.955],
]

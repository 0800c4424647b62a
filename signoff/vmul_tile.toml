include = "signoff/vmul_tile.limits.toml"
design = "designs/vmul_tile.json"

# Allow each tool twice its time
# make signoff runs both levels side by side, and the tile's RTL reader
# then ran past its 15 minutes while the top's checks shared the cores.
patience = 2

[files]
synth = "build/vmul_tile/synth/vmul_tile.v"
def = "build/vmul_tile/final/vmul_tile.def"
gds = "build/vmul_tile/final/vmul_tile.gds"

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
# coordinates, on every M6 strap of the net (VDD at y = 1.437 + 5.4 k um,
# VSS at y = 1.053 + 5.4 k um).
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
]

include = "signoff/vmul_tile.limits.toml"
design = "designs/vmul_tile.json"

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

# Port budgets, derived in the tile's constraints from the top's data flow
# and to be narrowed once the top is placed. Every port is driven as by the
# top's BUFx2 and loaded with 4 fF.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "in_a*"
input_ns = [0.01, 0.15]

[[timing.port]]
name = "in_b*"
input_ns = [0.01, 0.15]

[[timing.port]]
name = "in_c*"
input_ns = [0.01, 0.15]

[[timing.port]]
name = "in_valid"
input_ns = [0.01, 0.35]

[[timing.port]]
name = "in_ctrl*"
input_ns = [0.01, 0.35]

[[timing.port]]
name = "rst_n"
input_ns = [0.01, 0.15]

[[timing.port]]
name = "cg_force"
input_ns = [0.01, 0.15]

[[timing.port]]
name = "out_res*"
output_ns = [0.0, 0.35]

# Scan ports take two fifths of the period each way in both modes.
[[timing.port]]
name = "scan_en"
input_pct = [0, 40]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]

# Scan flops are swapped in after the floorplan and stitched after global
# placement; the RTL ties scan_out low and leaves scan_in unread.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Supply enters where the top's M7 straps cross the tile's M6 strap pins:
# VDD at x = 1.752 + 5.856 n um and VSS at x = 4.680 + 5.856 n um in tile
# coordinates, on every M6 strap of the net (VDD at y = 1.437 + 5.4 k um,
# VSS at y = 1.053 + 5.4 k um).
[power]
sources.VDD = [
  ["M6", 1.752, 1.437], ["M6", 7.608, 1.437], ["M6", 13.464, 1.437], ["M6", 19.320, 1.437], ["M6", 25.176, 1.437], ["M6", 31.032, 1.437], ["M6", 36.888, 1.437], ["M6", 42.744, 1.437], ["M6", 48.600, 1.437], ["M6", 54.456, 1.437], ["M6", 60.312, 1.437], ["M6", 66.168, 1.437], ["M6", 72.024, 1.437], ["M6", 77.880, 1.437], ["M6", 83.736, 1.437], ["M6", 89.592, 1.437], ["M6", 95.448, 1.437],
  ["M6", 1.752, 6.837], ["M6", 7.608, 6.837], ["M6", 13.464, 6.837], ["M6", 19.320, 6.837], ["M6", 25.176, 6.837], ["M6", 31.032, 6.837], ["M6", 36.888, 6.837], ["M6", 42.744, 6.837], ["M6", 48.600, 6.837], ["M6", 54.456, 6.837], ["M6", 60.312, 6.837], ["M6", 66.168, 6.837], ["M6", 72.024, 6.837], ["M6", 77.880, 6.837], ["M6", 83.736, 6.837], ["M6", 89.592, 6.837], ["M6", 95.448, 6.837],
  ["M6", 1.752, 12.237], ["M6", 7.608, 12.237], ["M6", 13.464, 12.237], ["M6", 19.320, 12.237], ["M6", 25.176, 12.237], ["M6", 31.032, 12.237], ["M6", 36.888, 12.237], ["M6", 42.744, 12.237], ["M6", 48.600, 12.237], ["M6", 54.456, 12.237], ["M6", 60.312, 12.237], ["M6", 66.168, 12.237], ["M6", 72.024, 12.237], ["M6", 77.880, 12.237], ["M6", 83.736, 12.237], ["M6", 89.592, 12.237], ["M6", 95.448, 12.237],
  ["M6", 1.752, 17.637], ["M6", 7.608, 17.637], ["M6", 13.464, 17.637], ["M6", 19.320, 17.637], ["M6", 25.176, 17.637], ["M6", 31.032, 17.637], ["M6", 36.888, 17.637], ["M6", 42.744, 17.637], ["M6", 48.600, 17.637], ["M6", 54.456, 17.637], ["M6", 60.312, 17.637], ["M6", 66.168, 17.637], ["M6", 72.024, 17.637], ["M6", 77.880, 17.637], ["M6", 83.736, 17.637], ["M6", 89.592, 17.637], ["M6", 95.448, 17.637],
  ["M6", 1.752, 23.037], ["M6", 7.608, 23.037], ["M6", 13.464, 23.037], ["M6", 19.320, 23.037], ["M6", 25.176, 23.037], ["M6", 31.032, 23.037], ["M6", 36.888, 23.037], ["M6", 42.744, 23.037], ["M6", 48.600, 23.037], ["M6", 54.456, 23.037], ["M6", 60.312, 23.037], ["M6", 66.168, 23.037], ["M6", 72.024, 23.037], ["M6", 77.880, 23.037], ["M6", 83.736, 23.037], ["M6", 89.592, 23.037], ["M6", 95.448, 23.037],
  ["M6", 1.752, 28.437], ["M6", 7.608, 28.437], ["M6", 13.464, 28.437], ["M6", 19.320, 28.437], ["M6", 25.176, 28.437], ["M6", 31.032, 28.437], ["M6", 36.888, 28.437], ["M6", 42.744, 28.437], ["M6", 48.600, 28.437], ["M6", 54.456, 28.437], ["M6", 60.312, 28.437], ["M6", 66.168, 28.437], ["M6", 72.024, 28.437], ["M6", 77.880, 28.437], ["M6", 83.736, 28.437], ["M6", 89.592, 28.437], ["M6", 95.448, 28.437],
  ["M6", 1.752, 33.837], ["M6", 7.608, 33.837], ["M6", 13.464, 33.837], ["M6", 19.320, 33.837], ["M6", 25.176, 33.837], ["M6", 31.032, 33.837], ["M6", 36.888, 33.837], ["M6", 42.744, 33.837], ["M6", 48.600, 33.837], ["M6", 54.456, 33.837], ["M6", 60.312, 33.837], ["M6", 66.168, 33.837], ["M6", 72.024, 33.837], ["M6", 77.880, 33.837], ["M6", 83.736, 33.837], ["M6", 89.592, 33.837], ["M6", 95.448, 33.837],
  ["M6", 1.752, 39.237], ["M6", 7.608, 39.237], ["M6", 13.464, 39.237], ["M6", 19.320, 39.237], ["M6", 25.176, 39.237], ["M6", 31.032, 39.237], ["M6", 36.888, 39.237], ["M6", 42.744, 39.237], ["M6", 48.600, 39.237], ["M6", 54.456, 39.237], ["M6", 60.312, 39.237], ["M6", 66.168, 39.237], ["M6", 72.024, 39.237], ["M6", 77.880, 39.237], ["M6", 83.736, 39.237], ["M6", 89.592, 39.237], ["M6", 95.448, 39.237],
  ["M6", 1.752, 44.637], ["M6", 7.608, 44.637], ["M6", 13.464, 44.637], ["M6", 19.320, 44.637], ["M6", 25.176, 44.637], ["M6", 31.032, 44.637], ["M6", 36.888, 44.637], ["M6", 42.744, 44.637], ["M6", 48.600, 44.637], ["M6", 54.456, 44.637], ["M6", 60.312, 44.637], ["M6", 66.168, 44.637], ["M6", 72.024, 44.637], ["M6", 77.880, 44.637], ["M6", 83.736, 44.637], ["M6", 89.592, 44.637], ["M6", 95.448, 44.637],
  ["M6", 1.752, 50.037], ["M6", 7.608, 50.037], ["M6", 13.464, 50.037], ["M6", 19.320, 50.037], ["M6", 25.176, 50.037], ["M6", 31.032, 50.037], ["M6", 36.888, 50.037], ["M6", 42.744, 50.037], ["M6", 48.600, 50.037], ["M6", 54.456, 50.037], ["M6", 60.312, 50.037], ["M6", 66.168, 50.037], ["M6", 72.024, 50.037], ["M6", 77.880, 50.037], ["M6", 83.736, 50.037], ["M6", 89.592, 50.037], ["M6", 95.448, 50.037],
  ["M6", 1.752, 55.437], ["M6", 7.608, 55.437], ["M6", 13.464, 55.437], ["M6", 19.320, 55.437], ["M6", 25.176, 55.437], ["M6", 31.032, 55.437], ["M6", 36.888, 55.437], ["M6", 42.744, 55.437], ["M6", 48.600, 55.437], ["M6", 54.456, 55.437], ["M6", 60.312, 55.437], ["M6", 66.168, 55.437], ["M6", 72.024, 55.437], ["M6", 77.880, 55.437], ["M6", 83.736, 55.437], ["M6", 89.592, 55.437], ["M6", 95.448, 55.437],
  ["M6", 1.752, 60.837], ["M6", 7.608, 60.837], ["M6", 13.464, 60.837], ["M6", 19.320, 60.837], ["M6", 25.176, 60.837], ["M6", 31.032, 60.837], ["M6", 36.888, 60.837], ["M6", 42.744, 60.837], ["M6", 48.600, 60.837], ["M6", 54.456, 60.837], ["M6", 60.312, 60.837], ["M6", 66.168, 60.837], ["M6", 72.024, 60.837], ["M6", 77.880, 60.837], ["M6", 83.736, 60.837], ["M6", 89.592, 60.837], ["M6", 95.448, 60.837],
]
sources.VSS = [
  ["M6", 4.680, 1.053], ["M6", 10.536, 1.053], ["M6", 16.392, 1.053], ["M6", 22.248, 1.053], ["M6", 28.104, 1.053], ["M6", 33.960, 1.053], ["M6", 39.816, 1.053], ["M6", 45.672, 1.053], ["M6", 51.528, 1.053], ["M6", 57.384, 1.053], ["M6", 63.240, 1.053], ["M6", 69.096, 1.053], ["M6", 74.952, 1.053], ["M6", 80.808, 1.053], ["M6", 86.664, 1.053], ["M6", 92.520, 1.053],
  ["M6", 4.680, 6.453], ["M6", 10.536, 6.453], ["M6", 16.392, 6.453], ["M6", 22.248, 6.453], ["M6", 28.104, 6.453], ["M6", 33.960, 6.453], ["M6", 39.816, 6.453], ["M6", 45.672, 6.453], ["M6", 51.528, 6.453], ["M6", 57.384, 6.453], ["M6", 63.240, 6.453], ["M6", 69.096, 6.453], ["M6", 74.952, 6.453], ["M6", 80.808, 6.453], ["M6", 86.664, 6.453], ["M6", 92.520, 6.453],
  ["M6", 4.680, 11.853], ["M6", 10.536, 11.853], ["M6", 16.392, 11.853], ["M6", 22.248, 11.853], ["M6", 28.104, 11.853], ["M6", 33.960, 11.853], ["M6", 39.816, 11.853], ["M6", 45.672, 11.853], ["M6", 51.528, 11.853], ["M6", 57.384, 11.853], ["M6", 63.240, 11.853], ["M6", 69.096, 11.853], ["M6", 74.952, 11.853], ["M6", 80.808, 11.853], ["M6", 86.664, 11.853], ["M6", 92.520, 11.853],
  ["M6", 4.680, 17.253], ["M6", 10.536, 17.253], ["M6", 16.392, 17.253], ["M6", 22.248, 17.253], ["M6", 28.104, 17.253], ["M6", 33.960, 17.253], ["M6", 39.816, 17.253], ["M6", 45.672, 17.253], ["M6", 51.528, 17.253], ["M6", 57.384, 17.253], ["M6", 63.240, 17.253], ["M6", 69.096, 17.253], ["M6", 74.952, 17.253], ["M6", 80.808, 17.253], ["M6", 86.664, 17.253], ["M6", 92.520, 17.253],
  ["M6", 4.680, 22.653], ["M6", 10.536, 22.653], ["M6", 16.392, 22.653], ["M6", 22.248, 22.653], ["M6", 28.104, 22.653], ["M6", 33.960, 22.653], ["M6", 39.816, 22.653], ["M6", 45.672, 22.653], ["M6", 51.528, 22.653], ["M6", 57.384, 22.653], ["M6", 63.240, 22.653], ["M6", 69.096, 22.653], ["M6", 74.952, 22.653], ["M6", 80.808, 22.653], ["M6", 86.664, 22.653], ["M6", 92.520, 22.653],
  ["M6", 4.680, 28.053], ["M6", 10.536, 28.053], ["M6", 16.392, 28.053], ["M6", 22.248, 28.053], ["M6", 28.104, 28.053], ["M6", 33.960, 28.053], ["M6", 39.816, 28.053], ["M6", 45.672, 28.053], ["M6", 51.528, 28.053], ["M6", 57.384, 28.053], ["M6", 63.240, 28.053], ["M6", 69.096, 28.053], ["M6", 74.952, 28.053], ["M6", 80.808, 28.053], ["M6", 86.664, 28.053], ["M6", 92.520, 28.053],
  ["M6", 4.680, 33.453], ["M6", 10.536, 33.453], ["M6", 16.392, 33.453], ["M6", 22.248, 33.453], ["M6", 28.104, 33.453], ["M6", 33.960, 33.453], ["M6", 39.816, 33.453], ["M6", 45.672, 33.453], ["M6", 51.528, 33.453], ["M6", 57.384, 33.453], ["M6", 63.240, 33.453], ["M6", 69.096, 33.453], ["M6", 74.952, 33.453], ["M6", 80.808, 33.453], ["M6", 86.664, 33.453], ["M6", 92.520, 33.453],
  ["M6", 4.680, 38.853], ["M6", 10.536, 38.853], ["M6", 16.392, 38.853], ["M6", 22.248, 38.853], ["M6", 28.104, 38.853], ["M6", 33.960, 38.853], ["M6", 39.816, 38.853], ["M6", 45.672, 38.853], ["M6", 51.528, 38.853], ["M6", 57.384, 38.853], ["M6", 63.240, 38.853], ["M6", 69.096, 38.853], ["M6", 74.952, 38.853], ["M6", 80.808, 38.853], ["M6", 86.664, 38.853], ["M6", 92.520, 38.853],
  ["M6", 4.680, 44.253], ["M6", 10.536, 44.253], ["M6", 16.392, 44.253], ["M6", 22.248, 44.253], ["M6", 28.104, 44.253], ["M6", 33.960, 44.253], ["M6", 39.816, 44.253], ["M6", 45.672, 44.253], ["M6", 51.528, 44.253], ["M6", 57.384, 44.253], ["M6", 63.240, 44.253], ["M6", 69.096, 44.253], ["M6", 74.952, 44.253], ["M6", 80.808, 44.253], ["M6", 86.664, 44.253], ["M6", 92.520, 44.253],
  ["M6", 4.680, 49.653], ["M6", 10.536, 49.653], ["M6", 16.392, 49.653], ["M6", 22.248, 49.653], ["M6", 28.104, 49.653], ["M6", 33.960, 49.653], ["M6", 39.816, 49.653], ["M6", 45.672, 49.653], ["M6", 51.528, 49.653], ["M6", 57.384, 49.653], ["M6", 63.240, 49.653], ["M6", 69.096, 49.653], ["M6", 74.952, 49.653], ["M6", 80.808, 49.653], ["M6", 86.664, 49.653], ["M6", 92.520, 49.653],
  ["M6", 4.680, 55.053], ["M6", 10.536, 55.053], ["M6", 16.392, 55.053], ["M6", 22.248, 55.053], ["M6", 28.104, 55.053], ["M6", 33.960, 55.053], ["M6", 39.816, 55.053], ["M6", 45.672, 55.053], ["M6", 51.528, 55.053], ["M6", 57.384, 55.053], ["M6", 63.240, 55.053], ["M6", 69.096, 55.053], ["M6", 74.952, 55.053], ["M6", 80.808, 55.053], ["M6", 86.664, 55.053], ["M6", 92.520, 55.053],
  ["M6", 4.680, 60.453], ["M6", 10.536, 60.453], ["M6", 16.392, 60.453], ["M6", 22.248, 60.453], ["M6", 28.104, 60.453], ["M6", 33.960, 60.453], ["M6", 39.816, 60.453], ["M6", 45.672, 60.453], ["M6", 51.528, 60.453], ["M6", 57.384, 60.453], ["M6", 63.240, 60.453], ["M6", 69.096, 60.453], ["M6", 74.952, 60.453], ["M6", 80.808, 60.453], ["M6", 86.664, 60.453], ["M6", 92.520, 60.453],
]

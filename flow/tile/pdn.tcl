# Tile power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the grid with M6 straps as the supply pins
define_pdn_grid -name tile -voltage_domains CORE -pins M6

# Lay the rails under the rows
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Lay the M5 straps between the pin tracks
add_pdn_stripe -grid tile -layer M5 \
  -width $::env(TILE_M5_STRAP_WIDTH) -spacing $::env(TILE_M5_STRAP_SPACING) \
  -pitch $::env(TILE_M5_STRAP_PITCH) -offset $::env(TILE_M5_STRAP_OFFSET)

# Lay the M6 straps at the stock pitch
# These are the tile's supply pins, so they reach the die edge. The top's
# M7 straps cross them at VDD 1.944 + 5.184 n um and VSS 2.592 um further,
# in tile coordinates, and feed them only there.
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 \
  -extend_to_boundary

# Join the layers
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

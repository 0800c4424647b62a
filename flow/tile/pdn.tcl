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

# Lay more M5 straps over the trees
# Each set stands between the straps above. The sets run the whole height
# here and are cut back to the trees' rows once the grid is built
# (m6_bands.tcl), so the pin row and the rows above the trees keep their
# M5 tracks.
set m5_pitch $::env(TILE_M5_STRAP_PITCH)
set m5_sets [expr {$::env(TILE_TREE_M5_STRAPS) + 1}]
for {set index 1} {$index < $m5_sets} {incr index} {
  add_pdn_stripe -grid tile -layer M5 \
    -width $::env(TILE_M5_STRAP_WIDTH) -spacing $::env(TILE_M5_STRAP_SPACING) \
    -pitch $m5_pitch -offset [expr {$::env(TILE_M5_STRAP_OFFSET) + $index * $m5_pitch / $m5_sets}]
}

# Lay the M6 straps at the stock pitch
# These are the tile's supply pins, so they reach the die edge. The top's
# M7 straps cross them at VDD 1.944 + 5.184 n um and VSS 2.592 um further,
# in tile coordinates, and feed them only there.
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 \
  -extend_to_boundary

# Lay M6 straps over the trees in the free tracks
# One pair a period, between the reserved band and the next pin pair. They
# stop short of the die edge, so the bands are still placed from the pin
# pairs alone. They are supply pins too, and the top's M7 straps feed them
# where they cross, but the tile's own sign-off feeds only the pin pairs
# that reach the edge.
set m6_first [expr {$::env(TILE_TREE_M6_FIRST) - [lindex $::env(CORE_AREA) 1]}]
if {$::env(TILE_TREE_M6_STRAPS) > 0} {
  add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_first \
    -number_of_straps $::env(TILE_TREE_M6_STRAPS)
}

# Join the layers
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

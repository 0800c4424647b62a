# Abstract of the routed tile for the top

# Read the tile's final database
foreach name {TILE_DB TILE_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "tile_abstract: set $name"
  }
}
read_db $::env(TILE_DB)

# Write the abstract with the pins' own detail
# Grown by the default factor, the tile's wires merge with its M5 pins
# along the pin edge, and some pins are left with no access point. Shapes
# are kept as drawn within 2 um of the edge, and the rest is closed.
write_abstract_lef -bloat_factor 1 -edge_detail 2 $::env(TILE_LEF)
puts "tile_abstract: wrote $::env(TILE_LEF) from $::env(TILE_DB)"

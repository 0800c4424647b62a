# Take the top's M1 to M3 wires off the tiles
#
# The tile's abstract keeps the shapes within 2 um of its edge as drawn, so
# the top's router may run M2 and M3 between them in the pin row, and one
# such M2 jog broke the deck's corner-to-corner spacing against the tile's
# own M2 (make_signoff_5). The top needs no layer under M4 over a tile.
# After detailed routing, every tile's outline is closed on M1 to M3, and
# the nets with a wire there are routed again. The closures stay through
# the routed repair, so that its new wires keep off too, and
# route_edit_end, which the repair calls at its end, takes them away.

namespace eval tile_clear {
  variable closures {}
}

proc tile_clear::over_tile {shape boxes} {
  set box [$shape getBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach tile $boxes {
    if {$x > [$tile xMin] && $x < [$tile xMax] && $y > [$tile yMin] && $y < [$tile yMax]} {
      return 1
    }
  }
  return 0
}

# Nets with a wire on the given layers whose middle lies over a tile
proc tile_clear::nets_over {block layers boxes} {
  set found {}
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [lsearch -exact $layers [$shape getTechLayer]] < 0} continue
      if {[over_tile $shape $boxes]} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

proc tile_clear::close {} {
  variable closures
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set layers [lmap name {M1 M2 M3} { $tech findLayer $name }]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  set nets [nets_over $block $layers $boxes]
  foreach tile $boxes {
    foreach layer $layers {
      lappend closures [odb::dbObstruction_create $block $layer \
        [$tile xMin] [$tile yMin] [$tile xMax] [$tile yMax]]
    }
  }
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -save_guide_updates -verbose 1
  set left [llength [nets_over $block $layers $boxes]]
  puts "tile_clear: [llength $boxes] tiles closed on M1 to M3, [llength $nets] nets routed again, $left left with a wire there"
  if {$left} {
    error "tile_clear: $left nets keep an M1 to M3 wire over a tile"
  }
}

proc tile_clear::open {} {
  variable closures
  foreach closure $closures {
    odb::dbObstruction_destroy $closure
  }
  puts "tile_clear: [llength $closures] closures taken away"
  set closures {}
}

proc ::route_edit_end {} {
  tile_clear::open
}

tile_clear::close

# M6 keep-out over the tile rows

# Find the tiles
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]
set tiles [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "vmul_tile" ? $inst : [continue]}}]
if {[llength $tiles] != 8} {
  error "m6_keepout: expected eight tiles, found [llength $tiles]"
}
set master [[lindex $tiles 0] getMaster]
set tile_width [$master getWidth]
set tile_height [$master getHeight]

# Find the heights that the tile's M6 obstructions close end to end
# A routed abstract merges the reserved bands with the tile's own wires,
# so the bands are found as the spans of height in which the union of
# the obstructions covers the whole width.
set rects {}
set edges {}
foreach obstruction [$master getObstructions] {
  if {[$obstruction getTechLayer] eq $m6} {
    lappend rects [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
    lappend edges [$obstruction yMin] [$obstruction yMax]
  }
}
set edges [lsort -integer -unique $edges]
set bands {}
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
  set spans [lsort -integer -index 0 [lmap rect $rects {
    lassign $rect x0 y0 x1 y1
    expr {$y0 <= $low && $y1 >= $high ? [list $x0 $x1] : [continue]}
  }]]
  set reach 0
  foreach span $spans {
    lassign $span x0 x1
    if {$x0 > $reach} {
      break
    }
    set reach [expr {max($reach, $x1)}]
  }
  if {$reach < $tile_width} {
    continue
  }
  if {[llength $bands] && [lindex $bands end 1] == $low} {
    lset bands end 1 $high
  } else {
    lappend bands [list $low $high]
  }
}
if {![llength $bands]} {
  error "m6_keepout: the tile's M6 obstructions close no height end to end"
}
puts "m6_keepout: the tile's M6 obstructions close [llength $bands] spans end to end"

# Block M6 over every tile
# The top routes over the tiles on M7 alone; the tiles' own M6 wiring is
# not all in their abstract.
foreach inst $tiles {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Continue the reserved bands across each row
# The register-file buses cross the whole cluster at the bands' heights,
# so the channels and the margins stay free at those heights too. An MX
# row mirrors the bands about its own middle.
set rows [lsort -unique [lmap inst $tiles {list [[$inst getBBox] yMin] [$inst getOrient]}]]
set made 0
foreach row $rows {
  lassign $row row_low orient
  foreach band $bands {
    lassign $band low high
    if {$orient eq "MX"} {
      lassign [list [expr {$tile_height - $high}] [expr {$tile_height - $low}]] low high
    }
    odb::dbObstruction_create $block $m6 [$die xMin] [expr {$row_low + $low}] [$die xMax] [expr {$row_low + $high}]
    incr made
  }
}
puts "m6_keepout: M6 closed over [llength $tiles] tiles and $made band corridors across [llength $rows] rows"

# Abstract of the routed tile for the top

# Read the tile's final database
foreach name {TILE_DB TILE_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "tile_abstract: set $name"
  }
}
read_db $::env(TILE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]

# Write the abstract with the pins' own detail
# Grown by the default factor, the tile's wires merge with its M5 pins
# along the pin edge, and some pins are left with no access point. Shapes
# are kept as drawn within 2 um of the edge, and the rest is closed.
set drawn $::env(TILE_LEF).drawn
write_abstract_lef -bloat_factor 1 -edge_detail 2 $drawn

# Find the pin row's band from its M5 obstructions
# The tile blocks M5 along its south edge but for a lane at each pin. The
# writer above merges that band into one rectangle over the pins, so the
# band is written again below.
set band_top 0
set band_rects {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m5 || [$box yMin] != [[$block getDieArea] yMin]} continue
  set band_top [expr {max($band_top, [$box yMax])}]
  lappend band_rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $band_rects]} {
  error "tile_abstract: no M5 obstructions along the pin row"
}

# Collect every net's M5 inside the band
# Only a pin's own net may have M5 there, within the pin's lane. Its
# shapes become pin geometry, so that the top sees them with their net.
proc m5_shapes {net layer band_top} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL" || [[$wire getBBox] yMin] >= $band_top} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} continue
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $layer} continue
        lappend shapes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } elseif {[$shape getTechLayer] eq $layer} {
      lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lmap rect $shapes { expr {[lindex $rect 1] < $band_top ? $rect : [continue]} }]
}

set pin_rects [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m5} {
        dict lappend pin_rects [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set added [dict create]
set strays {}
foreach net [$block getNets] {
  set shapes [m5_shapes $net $m5 $band_top]
  if {![llength $shapes]} continue
  set pins [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach rect $shapes {
    lassign $rect x0 y0 x1 y1
    set owner ""
    foreach pin $pins {
      if {![dict exists $pin_rects $pin]} continue
      foreach pin_rect [dict get $pin_rects $pin] {
        lassign $pin_rect px0 py0 px1 py1
        if {$x0 <= $px1 && $x1 >= $px0 && $y0 <= $py1 && $y1 >= $py0} {
          set owner $pin
          set owner_rect $pin_rect
        }
      }
    }
    if {$owner eq ""} {
      lappend strays "[$net getName] at [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]"
      continue
    }
    lassign $owner_rect px0 py0 px1 py1
    if {$x0 < $px0 || $y0 < $py0 || $x1 > $px1 || $y1 > $py1} {
      dict lappend added $owner $rect
    }
  }
}
if {[llength $strays]} {
  error "tile_abstract: [llength $strays] M5 shapes in the pin row belong to no pin: [lrange $strays 0 4]"
}

# Open a lane in the band at each pin for the top's wire
# The top's wire ends anywhere on the pin, and its end-of-line zone
# reaches 0.048 um ahead and 0.024 um beside. The pin's track stays open
# to 0.06 um past the pin's own M5, and the tracks beside it stay open.
# Every other track is an obstruction of a wire's width over the band,
# as the tile blocks it, so that a top wire needs only the least spacing.
set pitch [$m5 getPitch]
set reach [expr {round(0.06 * $dbu)}]
set lane_tops [dict create]
dict for {pin rects} $pin_rects {
  set all [concat $rects [expr {[dict exists $added $pin] ? [dict get $added $pin] : {}}]]
  set top [tcl::mathfunc::max {*}[lmap rect $all { lindex $rect 3 }]]
  set centre [expr {([lindex $rects 0 0] + [lindex $rects 0 2]) / 2}]
  dict set lane_tops $centre [expr {min($top + $reach, $band_top)}]
}
set die [$block getDieArea]
set half [expr {[$m5 getWidth] / 2}]
set band_obs {}
foreach x [[$block findTrackGrid $m5] getGridX] {
  if {$x - $half < [$die xMin] || $x + $half > [$die xMax]} continue
  if {[dict exists $lane_tops $x]} {
    if {[dict get $lane_tops $x] < $band_top} {
      lappend band_obs [list [expr {$x - $half}] [dict get $lane_tops $x] [expr {$x + $half}] $band_top]
    }
  } elseif {![dict exists $lane_tops [expr {$x - $pitch}]] && ![dict exists $lane_tops [expr {$x + $pitch}]]} {
    lappend band_obs [list [expr {$x - $half}] [$die yMin] [expr {$x + $half}] $band_top]
  }
}
set lanes [dict size $lane_tops]

# Collect the tile's V4 and V5 cuts in the pin row
# The writer above leaves cut layers out, and a top via beside a pin's own
# via then broke the cuts' spacing (V4.S.1-2-3) in the merged layout.
set cuts [dict create]
foreach name {V4 V5} {
  dict set cuts $name {}
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [[$wire getBBox] yMin] >= $band_top} continue
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {![$shape isVia]} continue
    set via [$shape getTechVia]
    if {$via eq "NULL"} continue
    lassign [$shape getViaXY] x y
    foreach box [$via getBoxes] {
      set cut [[$box getTechLayer] getName]
      if {![dict exists $cuts $cut] || $y + [$box yMin] >= $band_top} continue
      dict lappend cuts $cut [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
}

# Write the abstract again with the band, the pins' own M5 and the cuts
set channel [open $drawn]
set text [read $channel]
close $channel
file delete $drawn
proc lef_rect {rect dbu} {
  return "RECT  [join [lmap value $rect {format %.3f [expr {$value / double($dbu)}]}] { }] ;"
}
set out {}
set pin ""
set layer ""
set in_obs 0
set kept 0
set clipped 0
foreach line [split [string trimright $text "\n"] "\n"] {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
  } elseif {[regexp {^  END (\S+)$} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$line eq "  OBS"} {
    set in_obs 1
  } elseif {$line eq "  END" && $in_obs} {
    set in_obs 0
    dict for {cut rects} $cuts {
      if {![llength $rects]} continue
      lappend out "    LAYER $cut ;"
      foreach rect $rects {
        lappend out "     [lef_rect $rect $dbu]"
      }
    }
  }
  if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    lappend out $line
    if {$in_obs && $layer eq "M5"} {
      foreach rect $band_obs {
        lappend out "     [lef_rect $rect $dbu]"
      }
    } elseif {$pin ne "" && $layer eq "M5" && [dict exists $added $pin]} {
      foreach rect [dict get $added $pin] {
        lappend out "        [lef_rect $rect $dbu]"
      }
    }
    continue
  }
  if {$in_obs && $layer eq "M5" && [regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    set low [expr {$band_top / double($dbu)}]
    if {$y1 <= $low + 1e-6} {
      incr clipped
      continue
    }
    if {$y0 < $low} {
      set line "     RECT  $x0 [format %.3f $low] $x1 $y1 ;"
      incr clipped
    }
  }
  lappend out $line
}
set channel [open $::env(TILE_LEF) w]
puts $channel [join $out "\n"]
close $channel
puts [format "tile_abstract: pin row band %.3f um deep, %d lanes in %d M5 obstructions, %d merged ones clipped, %d pins given their own M5 beyond the pin, %d V4 and %d V5 cuts" \
  [expr {$band_top / double($dbu)}] $lanes [llength $band_obs] $clipped [dict size $added] \
  [llength [dict get $cuts V4]] [llength [dict get $cuts V5]]]
puts "tile_abstract: wrote $::env(TILE_LEF) from $::env(TILE_DB)"

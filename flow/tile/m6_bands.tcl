# Tree straps and reserved M6 bands

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m5 [[ord::get_db_tech] findLayer M5]
set m6 [[ord::get_db_tech] findLayer M6]

# Cut the extra M5 straps back to the trees' rows
# A strap off the phase of the leftmost one belongs to the extra sets of
# pdn.tcl. Its vias and their landing pads outside the rows go with it.
set tree_low [expr {round([lindex $::env(TILE_TREE_ROWS) 0] * $dbu)}]
set tree_high [expr {round([lindex $::env(TILE_TREE_ROWS) 1] * $dbu)}]
set m5_pitch [expr {round($::env(TILE_M5_STRAP_PITCH) * $dbu)}]
set margin [expr {round(0.1 * $dbu)}]
set cut 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set strap_boxes {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5} {
        lappend strap_boxes $box
      }
    }
    if {![llength $strap_boxes]} continue
    set first [tcl::mathfunc::min {*}[lmap box $strap_boxes { $box xMin }]]
    set extra {}
    foreach box $strap_boxes {
      if {([$box xMin] - $first) % $m5_pitch != 0} {
        lappend extra [list [$box xMin] [$box xMax]]
        odb::dbSBox_create $swire $m5 [$box xMin] $tree_low [$box xMax] $tree_high STRIPE
        odb::dbSBox_destroy $box
        incr cut
      }
    }
    foreach box [$swire getWires] {
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$centre_y >= $tree_low && $centre_y <= $tree_high} continue
      foreach span $extra {
        if {[$box xMin] >= [lindex $span 0] - $margin && [$box xMax] <= [lindex $span 1] + $margin} {
          odb::dbSBox_destroy $box
          break
        }
      }
    }
  }
}
puts "m6_bands: cut $cut extra M5 straps to y [lindex $::env(TILE_TREE_ROWS) 0] to [lindex $::env(TILE_TREE_ROWS) 1] um"

# Collect the M6 strap rows of both supplies
# Only the pin straps reach the die edge. The tree straps between them
# must keep clear of the bands.
set straps {}
set tree_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} continue
      if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
        lappend straps [list [$box yMin] [$box yMax]]
      } else {
        lappend tree_straps [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set straps [lsort -integer -index 0 [lsort -unique $straps]]
if {[llength $straps] < 2} {
  error "m6_bands: found [llength $straps] M6 straps"
}

# Merge each VDD and VSS pair into one occupied span
set spans {}
foreach strap $straps {
  lassign $strap low high
  if {[llength $spans] && $low - [lindex $spans end 1] < 0.2 * $dbu} {
    lset spans end 1 [expr {max($high, [lindex $spans end 1])}]
  } else {
    lappend spans [list $low $high]
  }
}

# Size the bands from the M6 tracks
# A third of the tile's M6 tracks is kept free for the register-file
# buses that the top routes across the tiles, in one band per gap above
# each strap pair.
set track_ys [[$block findTrackGrid $m6] getGridY]
set pitch [expr {[lindex $track_ys 1] - [lindex $track_ys 0]}]
set reserved_tracks [expr {int(round([llength $track_ys] * $::env(TILE_M6_RESERVED_SHARE)))}]
set band_count [llength $spans]
set band_tracks [expr {int(round(double($reserved_tracks) / $band_count))}]

# Centre a band in each gap, on whole tracks
set ends [lmap span $spans { lindex $span 1 }]
set starts [concat [lmap span [lrange $spans 1 end] { lindex $span 0 }] [$die yMax]]
set made 0
foreach gap_low $ends gap_high $starts {
  set centre [expr {($gap_low + $gap_high) / 2}]
  set inside {}
  foreach y $track_ys {
    if {$y > $gap_low + $pitch && $y < $gap_high - $pitch} {
      lappend inside $y
    }
  }
  if {[llength $inside] < $band_tracks} {
    error "m6_bands: a gap from [expr {$gap_low / double($dbu)}] um holds [llength $inside] tracks, fewer than $band_tracks"
  }
  set nearest 0
  for {set index 0} {$index < [llength $inside]} {incr index} {
    if {abs([lindex $inside $index] - $centre) < abs([lindex $inside $nearest] - $centre)} {
      set nearest $index
    }
  }
  set first [expr {max(0, min($nearest - $band_tracks / 2, [llength $inside] - $band_tracks))}]
  set low [expr {[lindex $inside $first] - $pitch / 2}]
  set high [expr {[lindex $inside [expr {$first + $band_tracks - 1}]] + $pitch / 2}]
  foreach strap $tree_straps {
    if {[lindex $strap 1] > $low - $pitch && [lindex $strap 0] < $high + $pitch} {
      error "m6_bands: a tree strap at [expr {[lindex $strap 0] / double($dbu)}] um meets the band from [expr {$low / double($dbu)}] um"
    }
  }
  odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] $high
  incr made
}
puts "m6_bands: $made bands of $band_tracks tracks, [expr {$made * $band_tracks}] of [llength $track_ys] M6 tracks, [llength $tree_straps] tree straps beside them"

# Reserved M6 bands

# Collect the M6 strap rows of both supplies
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} continue
      lappend straps [list [$box yMin] [$box yMax]]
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
set die [$block getDieArea]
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
  odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] $high
  incr made
}
puts "m6_bands: $made bands of $band_tracks tracks, [expr {$made * $band_tracks}] of [llength $track_ys] M6 tracks"

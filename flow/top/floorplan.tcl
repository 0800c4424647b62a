# Cluster floorplan: tiles, spine and pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Find the tiles by master
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vmul_tile"} {
    continue
  }
  if {![regexp {g_lane\W*(\d+)} [$inst getName] -> lane]} {
    error "floorplan: no lane number in [$inst getName]"
  }
  dict set tiles $lane $inst
}
if {[lsort -integer [dict keys $tiles]] ne {0 1 2 3 4 5 6 7}} {
  error "floorplan: expected the tiles of lanes 0 to 7, found lanes [dict keys $tiles]"
}
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
puts [format "floorplan: tiles of %.3f x %.3f um on a die of %.3f x %.3f um" \
  $tile_width $tile_height $die_width $die_height]

# Derive the columns and rows
# A column is a whole number of M7 same-rail pitches wide, so that the M7
# straps cross every tile at the same x. The same-rail pitch, twelve steps
# of 0.432 um, keeps every tile on the site (0.054) and M5 pin (0.048)
# grids. The least channel of 4.8 um holds every channel under 10 um.
set m7_pitch $::env(TOP_M7_PITCH)
set column_pitch [expr {$m7_pitch * ceil(($tile_width + $::env(TOP_CHANNEL_MIN)) / $m7_pitch)}]
set channel [expr {$column_pitch - $tile_width}]
if {$channel > 10.0} {
  error [format "floorplan: a %.3f um tile leaves %.3f um channels" $tile_width $channel]
}
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set spine_rows $::env(TOP_SPINE_ROWS)
set spine_height [expr {$spine_rows * $row_height}]
set left [expr {0.432 * round(($die_width - 3 * $column_pitch - $tile_width) / 2 / 0.432)}]
set bottom [expr {2 * $row_height * round(($die_height - 2 * $tile_height - $spine_height) / 2 / (2 * $row_height))}]
set spine_low [expr {$bottom + $tile_height}]
set spine_high [expr {$spine_low + $spine_height}]

# Set the lower row's pin edge on the M4 tracks as the upper row's is
# The routed abstract closes M4 and M5 around the tiles' M5 pins, which
# are reached over the M4 track just inside their edge. The MX row is
# lowered to the nearest y at which that track lies as deep inside its
# pins as in the R0 row; at other depths some pins have no access.
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_first [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_first}]
set upper_edge [expr {round($spine_high * $dbu)}]
set depth [expr {($m4_first - $upper_edge) % $m4_pitch}]
set lower_edge [expr {round($spine_low * $dbu)}]
set lower_edge [expr {$lower_edge - ($lower_edge - $depth - $m4_first) % $m4_pitch}]
set spine_low [expr {$lower_edge / double($dbu)}]
set bottom [expr {$spine_low - $tile_height}]
if {$left < 2.0 || $bottom < 2.0 || $spine_high + $tile_height > $die_height - 2.0} {
  error "floorplan: the tiles and the spine do not fit the die"
}
puts [format "floorplan: columns at %.3f + %.3f k um, channels %.3f um, spine %.3f to %.3f um" \
  $left $column_pitch $channel $spine_low $spine_high]

# Place the tiles
# Lanes 0 to 3 form the upper row, ports facing south; lanes 4 to 7 the
# lower row, mirrored so that its ports face north onto the same spine.
dict for {lane inst} $tiles {
  set x [expr {$left + ($lane % 4) * $column_pitch}]
  if {$lane < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $spine_high] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# Keep rows in the spine alone
# Two rows next to each tile row stay free, so that cells never sit under
# the ends of the tiles' M5 pins.
set keepout_rows $::env(TOP_KEEPOUT_ROWS)
set rows_low [expr {round(($spine_low + $keepout_rows * $row_height) * $dbu)}]
set rows_high [expr {round(($spine_high - $keepout_rows * $row_height) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $rows_low || [$box yMax] > $rows_high} {
    odb::dbRow_destroy $row
  }
}
puts "floorplan: [llength [$block getRows]] rows left in the spine"

# Find the free M7 tracks on the north edge
# Every M7 supply strap lies on a half-pitch lattice from the first VDD
# strap of the first tile; a pin keeps 0.318 um from a strap's centre.
set m7 [$tech findLayer M7]
set strap_first [expr {$left + $::env(TOP_M7_FIRST_VDD)}]
set strap_step [expr {$m7_pitch / 2}]
set free_tracks {}
foreach x [[$block findTrackGrid $m7] getGridX] {
  set from_strap [expr {fmod($x / double($dbu) - $strap_first + 100 * $strap_step, $strap_step)}]
  if {$from_strap > 0.318 && $from_strap < $strap_step - 0.318} {
    lappend free_tracks $x
  }
}

# Spread pins evenly over the free tracks of a span
proc spread_north_pins {pins free_tracks low high} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set slots [lmap x $free_tracks {expr {$x >= $low * $dbu && $x <= $high * $dbu ? $x : [continue]}}]
  set count [llength $pins]
  if {2 * $count > [llength $slots]} {
    error [format "floorplan: %d pins for %d free M7 tracks in %.3f to %.3f um" $count [llength $slots] $low $high]
  }
  set step [expr {double([llength $slots]) / $count}]
  set index 0
  foreach pin $pins {
    set x [lindex $slots [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name $pin -layer M7 -location [list [expr {$x / double($dbu)}] [expr {[[[ord::get_db_block] getDieArea] yMax] / double($dbu)}]] -force_to_die_boundary
    incr index
  }
}

# Place issue, writeback control, clock and reset pins mid north edge
set middle [expr {$die_width / 2}]
set issue_pins [list wb_valid wb_err]
for {set bit 4} {$bit >= 0} {incr bit -1} {
  lappend issue_pins "wb_tag\[$bit\]"
}
for {set bit 31} {$bit >= 16} {incr bit -1} {
  lappend issue_pins "iss_op\[$bit\]"
}
lappend issue_pins iss_valid rst_n clk {iss_fwd_en[2]} {iss_fwd_en[1]} {iss_fwd_en[0]}
for {set bit 15} {$bit >= 0} {incr bit -1} {
  lappend issue_pins "iss_op\[$bit\]"
}
set issue_half [expr {[llength $issue_pins] * 0.2}]
spread_north_pins $issue_pins $free_tracks [expr {$middle - $issue_half}] [expr {$middle + $issue_half}]

# Place operand and writeback pins over their columns
# Column c carries lanes c and c+4. Each bit goes to the x of the
# matching tile pin, so that the wires drop straight to the spine.
set tile_pin_x [dict create]
foreach {bus tile_bus} {opnd_a in_a opnd_b in_b opnd_c in_c wb_data out_res} {
  for {set bit 0} {$bit < 64} {incr bit} {
    set mterm [$tile_master findMTerm "$tile_bus\[$bit\]"]
    if {$mterm eq "NULL"} {
      error "floorplan: the tile has no pin $tile_bus\[$bit\]"
    }
    dict set tile_pin_x $bus $bit [expr {[[$mterm getBBox] xCenter] / double($dbu)}]
  }
}
for {set column 0} {$column < 4} {incr column} {
  set keyed {}
  foreach lane [list $column [expr {$column + 4}]] {
    foreach bus {opnd_a opnd_b opnd_c wb_data} {
      for {set bit 0} {$bit < 64} {incr bit} {
        set port_bit [expr {64 * $lane + $bit}]
        lappend keyed [list [dict get $tile_pin_x $bus $bit] $lane "$bus\[$port_bit\]"]
      }
    }
  }
  set pins [lmap entry [lsort -real -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  set low [expr {$left + $column * $column_pitch + 0.5}]
  set high [expr {$low + $tile_width - 1.0}]
  if {$column == 1} {
    set high [expr {min($high, $middle - $issue_half - 0.5)}]
  } elseif {$column == 2} {
    set low [expr {max($low, $middle + $issue_half + 0.5)}]
  }
  spread_north_pins $pins $free_tracks $low $high
}

# Place APB, its clock and reset, and scan pins on the west edge of the spine
set west_pins [list pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr]
foreach bus {apb_paddr apb_pwdata apb_prdata} width {12 32 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend west_pins "$bus\[$bit\]"
  }
}
lappend west_pins scan_en
for {set bit 0} {$bit < 37} {incr bit} {
  lappend west_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set slots [lmap y $m4_tracks {expr {$y >= ($spine_low + 1.0) * $dbu && $y <= ($spine_high - 1.0) * $dbu ? $y : [continue]}}]
if {2 * [llength $west_pins] > [llength $slots]} {
  error "floorplan: [llength $west_pins] west pins for [llength $slots] free M4 tracks"
}
set step [expr {double([llength $slots]) / [llength $west_pins]}]
set index 0
foreach pin $west_pins {
  set y [lindex $slots end-[expr {int(($index + 0.5) * $step)}]]
  place_pin -pin_name $pin -layer M4 -location [list 0 [expr {$y / double($dbu)}]] -force_to_die_boundary
  incr index
}

# Check that every port has a place
set unplaced [lmap bterm [$block getBTerms] {expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}}]
if {[llength $unplaced]} {
  error "floorplan: [llength $unplaced] ports without a place, such as [lrange $unplaced 0 4]"
}
puts "floorplan: [llength [$block getBTerms]] ports placed"

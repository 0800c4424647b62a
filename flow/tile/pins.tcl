# Tile pins

# Read the outline and the pin layer's tracks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set layer_name $::env(TILE_PIN_LAYER)
set layer [[ord::get_db_tech] findLayer $layer_name]
set track_grid [$block findTrackGrid $layer]
set track_xs [lmap x [$track_grid getGridX] { expr {$x / double($dbu)} }]
puts "pins: [llength $track_xs] $layer_name tracks across [format %.2f $die_width] um"

# Keep pins off the M5 strap pairs
# A pin may not sit under a strap, whose wire would then have to jog,
# and one free track is kept on either side.
set strap_pitch $::env(TILE_M5_STRAP_PITCH)
set strap_start [expr {$core_x0 + $::env(TILE_M5_STRAP_OFFSET)}]
set strap_span [expr {2 * $::env(TILE_M5_STRAP_WIDTH) + $::env(TILE_M5_STRAP_SPACING)}]
set clearance 0.072
set free_xs {}
foreach x $track_xs {
  set phase [expr {fmod($x - $strap_start + 100 * $strap_pitch, $strap_pitch)}]
  if {$phase > $strap_span + $clearance && $phase < $strap_pitch - $clearance} {
    lappend free_xs $x
  }
}

# Order the pins by the data flow
# Bit i of the operands and the result sits where the datapath puts
# weight i, bit 0 at the west edge. Control, scan and clk share a group
# in the middle, between bits 31 and 32.
set control_west {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_en rst_n cg_force in_valid}
for {set bit 0} {$bit < 10} {incr bit} { lappend control_west "in_ctrl\[$bit\]" }
set control_east {}
for {set bit 10} {$bit < 20} {incr bit} { lappend control_east "in_ctrl\[$bit\]" }
lappend control_east {scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]}
set control [concat $control_west clk $control_east]

set pin_gap 0.192
set control_width [expr {[llength $control] * $pin_gap}]
set edge_margin 1.0
set half_width [expr {($die_width - $control_width) / 2 - $edge_margin}]
set bit_pitch [expr {$half_width / 32.0}]

set wanted {}
for {set bit 0} {$bit < 64} {incr bit} {
  set slot [expr {$bit < 32 ? $bit : $bit - 32}]
  set base [expr {$edge_margin + ($slot + 0.5) * $bit_pitch}]
  if {$bit >= 32} {
    set base [expr {$base + $half_width + $control_width}]
  }
  set offsets {-1.5 -0.5 0.5 1.5}
  foreach port {in_a in_b in_c out_res} offset $offsets {
    lappend wanted [list "$port\[$bit\]" [expr {$base + $offset * $pin_gap}]]
  }
}
set control_x0 [expr {$edge_margin + $half_width + $pin_gap / 2}]
foreach port $control {
  lappend wanted [list $port $control_x0]
  set control_x0 [expr {$control_x0 + $pin_gap}]
}

# Snap each pin to the next free track, in order
# Each pin reaches 0.3 um into the tile, so that a top wire ending on it
# keeps its end-of-line zone inside the pin rather than over the tile's
# own wires.
set pin_width [expr {[$layer getWidth] / double($dbu)}]
set pin_depth $::env(TILE_PIN_DEPTH)
set pin_xs {}
set wanted [lsort -real -index 1 $wanted]
set last_x -1
set placed 0
foreach entry $wanted {
  lassign $entry port x
  set lowest [expr {max($x - $pin_gap / 2, $last_x + 2 * 0.048 - 1e-6)}]
  set chosen ""
  foreach free_x $free_xs {
    if {$free_x >= $lowest} {
      set chosen $free_x
      break
    }
  }
  if {$chosen eq ""} {
    error "pins: no free $layer_name track left for $port"
  }
  if {[$block findBTerm $port] eq "NULL"} {
    error "pins: the netlist has no port $port"
  }
  place_pin -pin_name $port -layer $layer_name -location [list $chosen [expr {$pin_depth / 2}]] \
    -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
  lappend pin_xs [expr {round($chosen * $dbu)}]
  set last_x $chosen
  incr placed
}

# Keep other nets' M5 away from the pin row
# Over the pins' depth and 0.12 um beyond, every M5 track is blocked but
# a pin's own, which stays open to 0.08 um past the pin's inner end. Only
# the pin's own net can then reach it, from M4 or M6 by a via, and no
# other net's M5 lies where a top wire's end-of-line zone (0.048 um
# ahead, 0.024 um beside) can reach. Each track is blocked by a wire's
# width, since a wider obstruction counts as wide metal and wants 0.072 um
# to every wire. The band ends 0.1 um below the core, or the first row's
# rail loses its vias up to the M5 straps.
set band [expr {$pin_depth + 0.12}]
if {$band > [$core yMin] / double($dbu) - 0.1} {
  error "pins: the pin row's obstructions would reach the first row's rails"
}
set lane_end [expr {$pin_depth + 0.08}]
set half [expr {[$layer getWidth] / 2}]
set obstructions 0
foreach x [$track_grid getGridX] {
  if {$x - $half < [$die xMin] || $x + $half > [$die xMax]} continue
  set low [expr {$x in $pin_xs ? round($lane_end * $dbu) : 0}]
  odb::dbObstruction_create $block $layer [expr {$x - $half}] $low [expr {$x + $half}] [expr {round($band * $dbu)}]
  incr obstructions
}
puts [format "pins: %d %s obstructions over the pin row, %.2f um deep" $obstructions $layer_name $band]

# Check that every port has its place
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  error "pins: placed $placed of $ports ports"
}
puts "pins: placed $placed ports on the south edge"

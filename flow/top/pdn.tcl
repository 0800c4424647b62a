# Cluster power grid

# Join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the tile columns and the spine
# The M7 straps stand at fixed x in tile coordinates, so they are laid
# out from the left edge of the tile columns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vmul_tile"} {
    set box [$inst getBBox]
    lappend tile_boxes [lmap value [list [$box xMin] [$box yMin] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}
if {[llength $tile_boxes] != 8} {
  error "pdn: expected eight placed tiles, found [llength $tile_boxes]"
}
set column_left [tcl::mathfunc::min {*}[lmap box $tile_boxes {lindex $box 0}]]
set spine_low [tcl::mathfunc::min {*}[lmap box $tile_boxes {lindex $box 2}]]
set spine_high [tcl::mathfunc::max {*}[lmap box $tile_boxes {lindex $box 1}]]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_low [expr {[$core yMin] / double($dbu)}]

# Lay the spine's rails and straps
# The spine alone has rows, so the rails stay there, M6 is drawn only
# over the spine, and M5 stops at the tiles' edges. M5 stands at half the
# stock pitch: the rails between M5 straps gave most of the spine's drop
# under the staging registers' clock gates.
define_pdn_grid -name cluster -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
  -offset [expr {$spine_low - $core_low + 1.0}] -number_of_straps [expr {2 * int(($spine_high - $spine_low - 2.0) / 5.4)}]

# Lay M7 straps between the tiles
# The tiles' pattern, continued across the channels and the spine. At
# every other pair, the spine's M6 straps carried the current of the
# staging, reduction and writeback logic up to 5 um sideways to the next
# M7 strap, and the drop peaked over that logic at 2.3 times the median
# (make_signoff_1).
set m7_pitch $::env(TOP_M7_PITCH)
set m7_first $::env(TOP_M7_FIRST_VDD)
set m7_gap [expr {$m7_pitch / 2 - 0.544}]
set m7_offset [expr {fmod($column_left + $m7_first - $core_left, $m7_pitch)}]
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing $m7_gap -pitch $m7_pitch \
  -offset $m7_offset -starts_with POWER -extend_to_boundary

# Cover most of M8 and M9
# Straps of 1.6 um at the least spacing of 1.0 um cover 62% of each layer.
add_pdn_stripe -grid cluster -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.3 \
  -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid cluster -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.3 \
  -starts_with POWER -extend_to_boundary

# Join the layers
# V6 wants 45 nm between cuts and V8 more than pdngen's arrays give.
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid cluster -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# Feed the tiles' M6 pins from M7
# A tile's supply enters only where these straps cross its M6 straps, at
# the same x in tile coordinates in every tile, because the column pitch
# is a whole number of same-rail pitches and MX copies mirror only in y.
# Over the tiles the M7 straps stand at the same pitch as elsewhere.
define_pdn_grid -name tiles -macro -cells vmul_tile -voltage_domains CORE
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing $m7_gap -pitch $m7_pitch \
  -offset $m7_first -starts_with POWER
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch 0.078

# Clock buffer spread over the trees

# Pad the clock buffers in the trees' rows
# Each draws up to 30 times the current of a mean cell, and in the
# power-virus maps four of the five worst hot spots had their worst drop
# at one of them (ir_hotspots_1). The padding keeps other cells off their rail segments
# at the repair's detailed placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set low [expr {round([lindex $::env(TILE_TREE_ROWS) 0] * $dbu)}]
set high [expr {round([lindex $::env(TILE_TREE_ROWS) 1] * $dbu)}]
set sites $::env(TILE_TREE_CLOCK_PAD_SITES)
set padded 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set y [lindex [$inst getLocation] 1]
    if {$y < $low || $y > $high} continue
    set_placement_padding -instances [list [$inst getName]] -left $sites -right $sites
    incr padded
  }
}
puts "clock_spread: $padded clock buffers in the trees' rows padded by $sites sites a side"

# Repair and legalize as every level does
source $::env(PROJECT_FLOW_SCRIPTS)/post_cts.tcl

# Middle of the spine

# Find the spine between the tile rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows_low {}
set rows_high {}
foreach row [$block getRows] {
  lappend rows_low [[$row getBBox] yMin]
  lappend rows_high [[$row getBBox] yMax]
}
set spine_low [tcl::mathfunc::min {*}$rows_low]
set spine_high [tcl::mathfunc::max {*}$rows_high]
set die_width [[$block getDieArea] dx]

# Collect the scoreboard and the reduction's sum
# The scoreboard drives the control of all eight tiles, and the lane 0
# and 1 registers of the reduction take the carry-save sum of all eight
# lanes, so both belong mid spine; the other lanes' registers stay by
# their columns.
set middle_cells {}
set middle_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "u_scoreboard.*" $name] ||
      ([regexp {^u_reduce\.reduce_lanes\\?\[(\d+)\\?\]} $name -> bit] && $bit < 128)} {
    lappend middle_cells $inst
    set master [$inst getMaster]
    set middle_area [expr {$middle_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {[llength $middle_cells] < 128} {
  error "middle: found only [llength $middle_cells] cells of the scoreboard and the reduction's sum"
}

# Fence them in the middle of the spine
# The fence spans the spine's rows and is sized for 40% of its rows to
# hold the fenced cells, and is at least 24 um wide.
set width [expr {max(24.0 * $dbu, $middle_area / (0.4 * ($spine_high - $spine_low)))}]
set step [expr {round(0.432 * $dbu)}]
set left [expr {$step * round(($die_width - $width) / 2 / $step)}]
set region [odb::dbRegion_create $block middle]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $left $spine_low [expr {$die_width - $left}] $spine_high
set group [odb::dbGroup_create $region middle]
foreach inst $middle_cells {
  $group addInst $inst
}
puts [format "middle: %d cells fenced in %.3f to %.3f um" [llength $middle_cells] \
  [expr {$left / double($dbu)}] [expr {($die_width - $left) / double($dbu)}]]

# Spare cells for metal-only changes

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set core [$block getCoreArea]

# Read the cluster mix
set mix {}
foreach entry $::env(SPARE_MIX) {
  lassign [split $entry :] master_name count
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  lappend mix $master $count
}
set tie_low [$db findMaster $::env(SPARE_TIE_LOW)]
set tie_high [$db findMaster $::env(SPARE_TIE_HIGH)]
set cluster_width [expr {[$tie_low getWidth] + [$tie_high getWidth]}]
set cluster_cells 2
foreach {master count} $mix {
  set cluster_width [expr {$cluster_width + $count * [$master getWidth]}]
  incr cluster_cells $count
}

# Find the cells of a set of registers and their fan-in
proc register_cone {patterns} {
  set registers [get_cells -quiet $patterns]
  if {![llength $registers]} {
    error "spares: no register matches $patterns"
  }
  set pins [get_pins -quiet -of_objects $registers -filter "direction == input"]
  set cone [get_cells -quiet [get_fanin -to $pins -flat -only_cells]]
  set insts {}
  foreach cell [concat $registers $cone] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst ne "NULL"} {
      dict set insts $inst 1
    }
  }
  return [dict keys $insts]
}

# Box that holds the middle 90% of a set of cells
proc middle_box {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {int(0.05 * [llength $xs])}]
  set high [expr {int(0.95 * [llength $xs]) - 1}]
  return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

proc um {value} {
  format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Keep out of the bins that the trees fill
# A bin of a quarter pitch is kept out where the cells of the hot-spot
# units' trees cover more than SPARE_TREE_SHARE of its area.
set trees [register_cone $::env(SPARE_TREES)]
set bin [expr {$pitch / 4}]
set tree_area {}
foreach inst $trees {
  set box [$inst getBBox]
  set key [list [expr {([$box xCenter] - [$core xMin]) / $bin}] [expr {([$box yCenter] - [$core yMin]) / $bin}]]
  dict incr tree_area $key [expr {[$box dx] * [$box dy]}]
}
set ::spare_bin $bin
set keepout {}
dict for {key area} $tree_area {
  if {$area > $::env(SPARE_TREE_SHARE) * $bin * $bin} {
    dict set keepout $key 1
  }
}
set ::spare_keepout $keepout
puts "spares: [llength $trees] tree cells, [dict size $keepout] of their bins kept out, bin [um $bin] um"

proc kept_out {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set bin $::spare_bin
  dict exists $::spare_keepout [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
}

# Lay the lattice over the core and a denser one over the control logic
# A point of the denser lattice is kept where at least SPARE_CONTROL_CELLS
# control cells lie within a quarter pitch of it.
proc lattice {x0 y0 x1 y1 step} {
  set columns [expr {max(1, int(ceil(double($x1 - $x0) / $step)))}]
  set rows [expr {max(1, int(ceil(double($y1 - $y0) / $step)))}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$x0 + ($x1 - $x0) * (2 * $column + 1) / (2 * $columns)}] \
        [expr {$y0 + ($y1 - $y0) * (2 * $row + 1) / (2 * $rows)}]]
    }
  }
  return $points
}

set row_low [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set row_high [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] yMax}]]
set control [register_cone $::env(SPARE_CONTROL)]
lassign [middle_box $control] control_x0 control_y0 control_x1 control_y1
puts "spares: [llength $control] control cells, middle 90% in [um $control_x0] [um $control_y0] [um $control_x1] [um $control_y1] um"
set points {}
foreach point [lattice $control_x0 $control_y0 $control_x1 $control_y1 [expr {$pitch / 2}]] {
  lassign $point x y
  set near 0
  foreach inst $control {
    set box [$inst getBBox]
    if {abs([$box xCenter] - $x) <= $pitch / 4 && abs([$box yCenter] - $y) <= $pitch / 4} {
      incr near
    }
  }
  if {$near >= $::env(SPARE_CONTROL_CELLS)} {
    lappend points $point
  }
}
set control_points [llength $points]
foreach point [lattice [$core xMin] $row_low [$core xMax] $row_high $pitch] {
  lassign $point x y
  set near 0
  foreach taken $points {
    if {abs([lindex $taken 0] - $x) < $pitch / 2 && abs([lindex $taken 1] - $y) < $pitch / 2} {
      set near 1
    }
  }
  if {!$near} {
    lappend points $point
  }
}
puts "spares: [llength $points] clusters, $control_points over the control logic, pitch [um $pitch] um"

# Find the fence, if the level has one
# A cluster whose point lies in the fence joins its group, and the fence
# grows by the clusters' area at the fill it was sized for.
set fence_box {}
set ::spare_fence_box {}
set fence_group NULL
if {[info exists ::env(SPARE_FENCE)] && $::env(SPARE_FENCE) ne ""} {
  set fence_region [$block findRegion $::env(SPARE_FENCE)]
  set fence_group [$block findGroup $::env(SPARE_FENCE)]
  if {$fence_region eq "NULL" || $fence_group eq "NULL"} {
    error "spares: no fence $::env(SPARE_FENCE)"
  }
  set fence_rect [lindex [$fence_region getBoundaries] 0]
  set members 0
  foreach point $points {
    lassign $point x y
    if {$x >= [$fence_rect xMin] && $x <= [$fence_rect xMax] && $y >= [$fence_rect yMin] && $y <= [$fence_rect yMax]} {
      incr members
    }
  }
  set step [expr {round(0.432 * $dbu)}]
  set grow [expr {$step * int(ceil($members * $cluster_width * [[[lindex [$block getRows] 0] getSite] getHeight] \
    / ($::env(SPARE_FENCE_FILL) * ([$fence_rect yMax] - [$fence_rect yMin])) / 2 / $step))}]
  set fence_box [list [expr {[$fence_rect xMin] - $grow}] [$fence_rect yMin] [expr {[$fence_rect xMax] + $grow}] [$fence_rect yMax]]
  if {$grow > 0} {
    odb::dbBox_create $fence_region [lindex $fence_box 0] [$fence_rect yMin] [$fence_rect xMin] [$fence_rect yMax]
    odb::dbBox_create $fence_region [$fence_rect xMax] [$fence_rect yMin] [lindex $fence_box 2] [$fence_rect yMax]
  }
  set ::spare_fence_box $fence_box
  puts "spares: $members clusters in fence $::env(SPARE_FENCE), grown to [um [lindex $fence_box 0]] to [um [lindex $fence_box 2]] um"
}

proc in_fence {x0 y0 x1 y1 {whole 0}} {
  if {![llength $::spare_fence_box]} {
    return 0
  }
  lassign $::spare_fence_box fx0 fy0 fx1 fy1
  if {$whole} {
    expr {$x0 >= $fx0 && $x1 <= $fx1 && $y0 >= $fy0 && $y1 <= $fy1}
  } else {
    expr {$x0 < $fx1 && $x1 > $fx0 && $y0 < $fy1 && $y1 > $fy0}
  }
}

# Collect the blocked spans of every row
# Fixed cells, blocks with their halo and placement blockages block a row.
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {[[$inst getMaster] isBlock] ? 2 * [[[lindex [$block getRows] 0] getSite] getHeight] : 0}]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blocked {}
foreach row $rows {
  set box [$row getBBox]
  set spans {}
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
      lappend spans [list $x0 $x1]
    }
  }
  dict set blocked $row $spans
}
set ::spare_blocked $blocked

# Find the first free site at or after x in a row for a cell of a width
proc free_site {row x width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set x [expr {$origin + $site * int(ceil(double($x - $origin) / $site))}]
  set moved 1
  while {$moved} {
    set moved 0
    if {$x < [$box xMin]} {
      set x [$box xMin]
    }
    foreach span [dict get $::spare_blocked $row] {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set x [expr {$origin + $site * int(ceil(double($high - $origin) / $site))}]
        set moved 1
      }
    }
  }
  if {$x + $width > [$box xMax]} {
    return -1
  }
  return $x
}

# Fit a whole cluster into one row near x
# The cells go left to right, each at the next free site, and the cluster
# fails where it would spread over twice its width.
proc fit_cluster {row x widths fence} {
  set places {}
  set cursor $x
  set yMin [[$row getBBox] yMin]
  set yMax [[$row getBBox] yMax]
  foreach width $widths {
    set at [free_site $row $cursor $width]
    if {$at < 0} {
      return {}
    }
    if {[kept_out $at $yMin] || [kept_out [expr {$at + $width}] $yMin]} {
      return {}
    }
    if {$fence ? ![in_fence $at $yMin [expr {$at + $width}] $yMax 1] : [in_fence $at $yMin [expr {$at + $width}] $yMax]} {
      return {}
    }
    lappend places $at
    set cursor [expr {$at + $width}]
  }
  if {$cursor - $x > 2 * [tcl::mathop::+ {*}$widths]} {
    return {}
  }
  return $places
}

# Order the masters of a cluster
set masters [list $tie_low $tie_high]
foreach {master count} $mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend masters $master
  }
}
set widths [lmap master $masters {$master getWidth}]

# Place every cluster at the free row segment nearest its point
# Rows and starts are searched outward from the point, so a point in a
# kept-out bin lands at the nearest bin that is not.
set site_height [[[lindex $rows 0] getSite] getHeight]
set placed_clusters {}
set index 0
foreach point $points {
  lassign $point x y
  set fence [in_fence $x $y $x $y]
  set best {}
  set best_distance inf
  set near_rows [lsort -integer -index 0 [lmap row $rows {
    list [expr {abs([[$row getBBox] yMin] + $site_height / 2 - $y)}] $row
  }]]
  foreach entry $near_rows {
    lassign $entry dy row
    if {$dy >= $best_distance} break
    for {set offset 0} {$offset < 4 * $pitch} {incr offset [expr {$pitch / 16}]} {
      if {$dy + $offset >= $best_distance} break
      foreach start [list [expr {$x - $cluster_width / 2 - $offset}] [expr {$x - $cluster_width / 2 + $offset}]] {
        set places [fit_cluster $row $start $widths $fence]
        if {[llength $places]} {
          set distance [expr {$dy + $offset}]
          if {$distance < $best_distance} {
            set best [list $row $places]
            set best_distance $distance
          }
          break
        }
      }
      if {[llength $best] && [lindex $best 0] eq $row} break
    }
  }
  if {![llength $best]} {
    error "spares: no room for cluster $index near [um $x] [um $y] um"
  }
  lassign $best row places
  set box [$row getBBox]

  # Drop a cluster that lands beside one placed before
  set centre_x [expr {([lindex $places 0] + [lindex $places end]) / 2}]
  set centre_y [$box yCenter]
  set twin 0
  foreach entry $placed_clusters {
    lassign $entry other other_row other_places
    if {abs(([lindex $other_places 0] + [lindex $other_places end]) / 2 - $centre_x)
        + abs([[$other_row getBBox] yCenter] - $centre_y) < $pitch / 4} {
      set twin 1
    }
  }
  if {$twin} {
    puts "spares: point [um $x] [um $y] um lands beside a cluster, dropped"
    continue
  }

  # Block the row segment for later clusters
  set spans [dict get $::spare_blocked $row]
  lappend spans [list [lindex $places 0] [expr {[lindex $places end] + [lindex $widths end]}]]
  dict set ::spare_blocked $row $spans
  lappend placed_clusters [list $index $row $places $fence]
  incr index
}

# Create each cluster's ties and cells
set clock_net [[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]
set clock_loads [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $clock_loads] == 1 && [string match BUF* [[[[lindex $clock_loads 0] getInst] getMaster] getName]]} {
  set clock_net [[[[lindex $clock_loads 0] getInst] findITerm Y] getNet]
}
set fence_cells 0
foreach entry $placed_clusters {
  lassign $entry cluster row places fence
  set low_net [odb::dbNet_create $block spare_${cluster}_lo]
  set high_net [odb::dbNet_create $block spare_${cluster}_hi]
  set counts {}
  foreach master $masters x $places {
    set base [string tolower [lindex [split [$master getName] _] 0]]
    switch -glob $base {
      tielo* { set name spare_${cluster}_tielo }
      tiehi* { set name spare_${cluster}_tiehi }
      default {
        set name spare_${cluster}_${base}_[expr {[dict exists $counts $base] ? [dict get $counts $base] : 0}]
        dict incr counts $base
      }
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    if {$fence} {
      $fence_group addInst $inst
      incr fence_cells
    }

    # Tie the inputs and hang the clock pins on the clock
    # Sequential cells take the low tie, so they hold no enable or scan;
    # the others take the high tie, except the NOR-like ones.
    set sequential [expr {[string match SDF* [$master getName]] || [string match ICG* [$master getName]]}]
    foreach mterm [$master getMTerms] {
      set pin [$mterm getName]
      set iterm [$inst findITerm $pin]
      switch -glob [$mterm getSigType],[$mterm getIoType] {
        POWER,* - GROUND,* { continue }
        *,OUTPUT {
          if {$base eq "tielox1"} { $iterm connect $low_net }
          if {$base eq "tiehix1"} { $iterm connect $high_net }
        }
        *,INPUT {
          if {$pin eq "CLK"} {
            $iterm connect $clock_net
          } elseif {$sequential || [string match {*nor*} $base] || [string match {x*} $base] || [string match {oai*} $base]} {
            $iterm connect $low_net
          } else {
            $iterm connect $high_net
          }
        }
      }
    }
    if {!$sequential} {
      $inst setDoNotTouch 1
    }
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
}
global_connect

# Check the result
set faults {}
set found {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
  dict incr found $cluster
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend faults "[$inst getName] is not fixed"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      if {[$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[$mterm getName] is on no supply"
      }
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [$mterm getName] ne "CLK"} {
      if {$net eq "NULL" || ![regexp "^spare_${cluster}_(lo|hi)\$" [$net getName]]} {
        lappend faults "[$inst getName]/[$mterm getName] is off its tie"
      }
    }
    if {[$iterm isInputSignal] && [$mterm getName] eq "CLK" && $net ne $clock_net} {
      lappend faults "[$inst getName]/CLK is off the clock"
    }
  }
}
dict for {cluster count} $found {
  if {$count != $cluster_cells} {
    lappend faults "cluster $cluster holds $count cells, not $cluster_cells"
  }
}
if {[dict size $found] != [llength $placed_clusters]} {
  lappend faults "[dict size $found] clusters made of [llength $placed_clusters]"
}
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "spares: $fault"
  }
  error "spares: [llength $faults] faults"
}

# Report the clusters and the distance of every register to the nearest
set centres [lmap entry $placed_clusters {
  lassign $entry cluster row places
  list [expr {([lindex $places 0] + [lindex $places end]) / 2}] [[$row getBBox] yCenter]
}]
set farthest 0
set farthest_name ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match {SDF*} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set nearest inf
  foreach centre $centres {
    set distance [expr {abs([$box xCenter] - [lindex $centre 0]) + abs([$box yCenter] - [lindex $centre 1])}]
    set nearest [expr {min($nearest, $distance)}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
foreach entry $placed_clusters centre $centres {
  lassign $entry cluster row places fence
  puts "spares: cluster $cluster at [um [lindex $centre 0]] [um [lindex $centre 1]] um[expr {$fence ? " in the fence" : ""}]"
}
# Write the clusters for the hand-off
set channel [open $::env(RESULTS_DIR)/spare_cells.txt w]
puts $channel "# cluster x_um y_um, then its cells; every input is on the cluster's spare_K_lo or spare_K_hi, every output open"
foreach entry $placed_clusters centre $centres {
  set cluster [lindex $entry 0]
  puts $channel "$cluster [um [lindex $centre 0]] [um [lindex $centre 1]]"
  foreach inst [$block getInsts] {
    if {[string match spare_${cluster}_* [$inst getName]]} {
      puts $channel "  [$inst getName] [[$inst getMaster] getName]"
    }
  }
}
close $channel
puts "spares: [llength $placed_clusters] clusters of $cluster_cells cells, [expr {[llength $placed_clusters] * $cluster_cells}] cells, $fence_cells in the fence"
puts "spares: farthest register [um $farthest] um from a cluster ($farthest_name)"

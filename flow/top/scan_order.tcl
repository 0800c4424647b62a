# Top scan chain order along the clock tree

set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set guard $::env(TOP_SCAN_LOCKUP_GUARD)

# Read the chains that the stitch wrote
set record_path $::env(RESULTS_DIR)/scan_chains.txt
set channel [open $record_path]
set chains {}
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[string match " *" $line]} {
    dict lappend chains $key [$block findInst [string trim $line]]
    continue
  }
  lassign $line chain clock in_port out_port length
  set key [list $chain $clock $in_port $out_port]
  dict set chains $key {}
}
close $channel

# Find each flop's clock arrival at every corner
# The arrival is midway between the early and the late edge.
proc clock_arrivals {inst} {
  set pin [get_pins -of_objects [get_cells [list [$inst getName]]] -filter "name == CLK"]
  set arrivals {}
  foreach scene [sta::scenes] {
    set scene_name [$scene name]
    with_output_to_variable text {report_arrival -scene $scene_name -digits 2 $pin}
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      error "scan_order: no clock arrival at [$inst getName] in $scene_name"
    }
    lappend arrivals [expr {($early + $late) / 2}]
  }
  return $arrivals
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Order a list of flops from a start point, each next to the one before
proc nearest_order {insts start} {
  set order {}
  set current $start
  while {[llength $insts]} {
    set best 0
    set best_distance inf
    for {set index 0} {$index < [llength $insts]} {incr index} {
      set step [distance $current [lindex $insts $index]]
      if {$step < $best_distance} {
        set best $index
        set best_distance $step
      }
    }
    set current [lindex $insts $best]
    lappend order $current
    set insts [lreplace $insts $best $best]
  }
  return $order
}

# Keep a synchronizer's first stage off the end of a leaf
# The chain leaves each leaf through a lock-up latch, into another leaf's
# flop or, at its end, into the scan output, and a first stage may feed
# nothing but its second stage and scan inputs: the last flop of the leaf
# that is no first stage moves to the leaf's end.
proc keep_off_end {members not_last} {
  set end_index [expr {[llength $members] - 1}]
  while {$end_index >= 0 &&
         1 in [lmap pattern $not_last {string match $pattern [[lindex $members $end_index] getName]}]} {
    incr end_index -1
  }
  if {$end_index < 0} {
    return $members
  }
  if {$end_index < [llength $members] - 1} {
    set moved [lindex $members $end_index]
    set members [concat [lreplace $members $end_index $end_index] [list $moved]]
  }
  return $members
}

# Tell whether every flop of a group is a synchronizer's first stage
proc all_first_stages {members not_last} {
  foreach inst $members {
    if {1 ni [lmap pattern $not_last {string match $pattern [$inst getName]}]} {
      return 0
    }
  }
  return 1
}

# Tell whether the tree reaches a flop at most the guard after another
proc within_guard {before after} {
  foreach early $before late $after {
    if {$late > $early + $::env(TOP_SCAN_LOCKUP_GUARD)} {
      return 0
    }
  }
  return 1
}

set not_last {}
set first_stage_leaves 0
if {[info exists ::env(SCAN_NOT_LAST)]} {
  set not_last $::env(SCAN_NOT_LAST)
}
set lockups 0
set crossings 0
set report {}
# Read every chain flop's arrivals before the chains change
set arrivals {}
dict for {key flops} $chains {
  if {"NULL" in $flops} {
    error "scan_order: chain [lindex $key 0] on [lindex $key 1] names a flop that is gone"
  }
  foreach inst $flops {
    dict set arrivals [$inst getName] [clock_arrivals $inst]
  }
}

dict for {key flops} $chains {
  lassign $key chain_index clock in_port out_port

  # Group the chain's flops by the tree's leaf net
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }

  # Free the chain's scan inputs and find its two ends
  set input_net [[[lindex $flops 0] findITerm SI] getNet]
  set gate [$block findInst "scan_out_gate_${chain_index}_$clock"]
  if {$input_net eq "NULL" || $gate eq "NULL"} {
    error "scan_order: chain $chain_index on $clock has no scan input net or output gate"
  }
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }

  # Visit the leaves from the scan input, each next to the one before
  # Inside a leaf the flops follow each other by distance too.
  set start [lindex $flops 0]
  set order {}
  set leaf_order {}
  set pending [dict keys $groups]
  set first_stage_end 0
  while {[llength $pending]} {

    # Visit the leaves of first stages while enough others remain to follow
    set first_stage_only [lmap leaf $pending {
      expr {[all_first_stages [dict get $groups $leaf] $not_last] ? $leaf : [continue]}
    }]
    set choices $pending
    if {!$first_stage_end && [llength $first_stage_only] &&
        [llength $pending] - [llength $first_stage_only] <= [llength $first_stage_only]} {
      set choices $first_stage_only
    }
    set best -1
    set best_distance inf
    for {set index 0} {$index < [llength $pending]} {incr index} {
      if {[lindex $pending $index] ni $choices} continue
      foreach inst [dict get $groups [lindex $pending $index]] {
        set step [distance $start $inst]
        if {$step >= $best_distance} continue

        # Follow a leaf that ends on a first stage with one that the tree
        # reaches at most the guard later, since no lock-up latch may hang
        # on a first stage's output
        if {$first_stage_end && ![within_guard [dict get $arrivals [$start getName]] [dict get $arrivals [$inst getName]]]} continue
        set best $index
        set best_inst $inst
        set best_distance $step
      }
    }
    if {$best < 0} {
      puts "scan_order: [$start getName] ends a leaf at [dict get $arrivals [$start getName]] ps"
      foreach other $pending {
        set inst [lindex [dict get $groups $other] 0]
        puts "scan_order:   leaf $other from [$inst getName] at [dict get $arrivals [$inst getName]] ps"
      }
      error "scan_order: chain $chain_index on $clock has a leaf of synchronizers' first stages and no leaf within the guard to follow it"
    }
    set leaf [lindex $pending $best]
    set pending [lreplace $pending $best $best]
    if {$first_stage_end} {
      set rest [lsearch -all -inline -not -exact [dict get $groups $leaf] $best_inst]
      set members [concat [list $best_inst] [keep_off_end [nearest_order $rest $best_inst] $not_last]]
    } else {
      set members [keep_off_end [nearest_order [dict get $groups $leaf] $start] $not_last]
    }
    set first_stage_end [expr {1 in [lmap pattern $not_last {string match $pattern [[lindex $members end] getName]}]}]
    if {$first_stage_end} {
      incr first_stage_leaves
    }
    lappend leaf_order $leaf
    lappend order {*}$members
    set start [lindex $members end]
  }

  # Link the flops, with a lock-up latch where the next leaf is not earlier
  # A flop on another leaf that the tree reaches later than the one before
  # by more than the guard at any corner would need hold padding on its
  # shift path. The latch, on the earlier leaf, opens half a cycle later.
  set net $input_net
  set previous NULL
  set previous_arrivals {}
  foreach inst $order {
    set inst_arrivals [dict get $arrivals [$inst getName]]
    if {$previous ne "NULL" && [[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
      incr crossings
      set later 0
      foreach before $previous_arrivals after $inst_arrivals {
        if {$after > $before - $guard} {
          set later 1
        }
      }
      set first_stage 0
      foreach pattern $not_last {
        if {[string match $pattern [$previous getName]]} {
          set first_stage 1
        }
      }
      if {$later && !$first_stage} {
        set name "scan_lockup_${clock}_${chain_index}_$lockups"
        set latch [odb::dbInst_create $block $lockup_master $name]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        # Name the latch's output apart from the latch, since the netlist
        # cannot hold a net and an instance of one name.
        set net [odb::dbNet_create $block "${name}_q"]
        [$latch findITerm Q] connect $net
        lassign [$previous getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        $latch setDoNotTouch 1
        incr lockups
      }
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    set previous $inst
    set previous_arrivals $inst_arrivals
  }
  if {$first_stage_end} {
    error "scan_order: chain $chain_index on $clock ends on a synchronizer's first stage"
  }
  [$gate findITerm A] disconnect
  [$gate findITerm A] connect $net

  lappend report [list $chain_index $clock $in_port $out_port [llength $order] [lmap inst $order { $inst getName }]]
  puts "scan_order: chain $chain_index on $clock, [llength $order] flops on [llength $leaf_order] leaves"
}
global_connect
puts "scan_order: $crossings crossings between leaves, $lockups of them through a lock-up latch, $first_stage_leaves leaves of first stages followed by a leaf within the guard"

# Write the chains again for the shift test
set channel [open $record_path w]
puts $channel "# chain clock scan_in scan_out flops, then the flops from scan_in on; every flop inverts, and lock-up latches are not listed"
foreach entry $report {
  lassign $entry chain clock in_port out_port length names
  puts $channel "$chain $clock $in_port $out_port $length"
  foreach name $names { puts $channel "  $name" }
}
close $channel

# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the chains as clock:scan_in:scan_out
set chains {}
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] clock in_port out_port
  dict lappend chains $clock [list $in_port $out_port]
}
set not_last {}
if {[info exists ::env(SCAN_NOT_LAST)]} {
  set not_last $::env(SCAN_NOT_LAST)
}

# Find the scan enable behind its port buffer
set enable_net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set enable_loads [$enable_net getITerms]
if {[llength $enable_loads] == 1} {
  set port_buffer [[lindex $enable_loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set enable_net [[$port_buffer findITerm Y] getNet]
  }
}

# Sort the scan flops into their clock domains
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set clocks [get_property [get_pins -of_objects [get_cells [list $name]] -filter "name == CLK"] clocks]
  if {[llength $clocks] != 1} {
    error "scan_stitch: $name is clocked by [llength $clocks] clocks"
  }
  dict lappend domains [get_name [lindex $clocks 0]] $inst
}
dict for {clock insts} $domains {
  if {![dict exists $chains $clock]} {
    error "scan_stitch: [llength $insts] scan flops on $clock, which has no chain"
  }
}

# Order flops along a serpentine in one strip per chain
# Each chain takes a vertical strip of equal flop count and runs up it in
# bands of eight rows, so neighbours in a chain are neighbours in place.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

set band [expr {int(8 * 0.27 * $dbu)}]
set report {}
dict for {clock ports} $chains {
  if {![dict exists $domains $clock]} {
    error "scan_stitch: no scan flop on $clock"
  }
  set insts [dict get $domains $clock]
  set by_x [lmap entry [lsort -integer -index 0 [lmap inst $insts { list [lindex [$inst getLocation] 0] $inst }]] { lindex $entry 1 }]
  set count [llength $ports]
  set total [llength $by_x]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set order [serpentine [lrange $by_x $first $last] $band]

    # Keep a synchronizer's first stage off the chain's end
    set end_index [expr {[llength $order] - 1}]
    while {$end_index > 0 &&
           1 in [lmap pattern $not_last {string match $pattern [[lindex $order $end_index] getName]}]} {
      incr end_index -1
    }
    if {$end_index < [llength $order] - 1} {
      set moved [lindex $order $end_index]
      set order [concat [lreplace $order $end_index $end_index] [list $moved]]
    }
    foreach pattern $not_last {
      if {[string match $pattern [[lindex $order end] getName]]} {
        error "scan_stitch: chain on $clock can only end on [[lindex $order end] getName]"
      }
    }

    # Feed the chain from its scan input port
    lassign [lindex $ports $chain] in_port out_port
    set in_term [$block findBTerm $in_port]
    set out_term [$block findBTerm $out_port]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      error "scan_stitch: no port $in_port or $out_port"
    }
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $in_port]
      $in_term connect $net
    }

    # Link each flop's SI to the one before
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $net
      }
    }

    # Drive the scan output port through a gate with the scan enable
    # The gate holds the port low outside shift, as the RTL's constant
    # does, so it is known after reset although the chain's last flop is
    # not. The RTL's tie is removed once it drives nothing else.
    set old_net [$out_term getNet]
    $out_term disconnect
    if {$old_net ne "NULL"} {
      set old_drivers {}
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend old_drivers [$iterm getInst]
        }
      }
      if {[llength [$old_net getITerms]] == [llength $old_drivers] && [llength [$old_net getBTerms]] == 0} {
        foreach driver $old_drivers { odb::dbInst_destroy $driver }
        odb::dbNet_destroy $old_net
      }
    }
    # Name the new nets without brackets, which the netlist escapes and
    # the parasitics do not, so that flat timing finds their wires.
    set port_net [odb::dbNet_create $block "scan_out_port_$chain\_$clock"]
    $out_term connect $port_net
    set gated_net [odb::dbNet_create $block "scan_out_gated_$chain\_$clock"]
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain\_$clock"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $enable_net
    [$gate findITerm Y] connect $gated_net
    lassign [[lindex $order end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    # Buffer the port next to its pin
    # Sign-off wants a buffer between every switching port and the logic,
    # and the repairs would take out a buffer that is not held.
    set master [$db findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain\_$clock"]
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $port_net
    set pin [$out_term getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1

    lappend report [list $clock $chain $in_port $out_port [llength $order] [lmap inst $order { $inst getName }]]
    puts "scan_stitch: chain $chain on $clock, $in_port to $out_port, [llength $order] flops"
  }
}

# Join the new cells to the supplies
global_connect

# Write the chains for the shift test
set channel [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $channel "# chain clock scan_in scan_out flops, then the flops from scan_in on; every flop inverts"
foreach entry $report {
  lassign $entry clock chain in_port out_port length names
  puts $channel "$chain $clock $in_port $out_port $length"
  foreach name $names { puts $channel "  $name" }
}
close $channel

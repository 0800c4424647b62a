# Metal-only change

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_release.odb 6_release.sdc
set block [ord::get_db_block]
set edits_file $::env(METAL_EDITS)

# Every cell's master, place and orientation
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc pin_of {block spec} {
  set cut [string last / $spec]
  set inst [$block findInst [string range $spec 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    error "metal: no cell [string range $spec 0 [expr {$cut - 1}]] in $spec"
  }
  set iterm [$inst findITerm [string range $spec [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    error "metal: no pin $spec"
  }
  return $iterm
}

# Read the edits
# A net given as @CELL/PIN is the net on that pin before any edit.
set edits {}
set splices {}
set fh [open $edits_file]
while {[gets $fh line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  switch [lindex $line 0] {
    net {
      lappend edits [list net [lindex $line 1]]
    }
    connect {
      set target [lindex $line 2]
      if {[string index $target 0] eq "@"} {
        set net [[pin_of $block [string range $target 1 end]] getNet]
        if {$net eq "NULL"} {
          error "metal: $target is on no net"
        }
        set target [$net getName]
      }
      lappend edits [list connect [lindex $line 1] $target]
    }
    scan {
      if {[llength $line] != 4 || [lindex $line 2] ne "after"} {
        error "metal: unread line in $edits_file: $line"
      }
      lappend splices [list [lindex $line 1] [lindex $line 3]]
    }
    default {
      error "metal: unread line in $edits_file: $line"
    }
  }
}
close $fh
set before [cell_places $block]

# Join the pins to their new nets
# The spare cells and their tie nets are dont_touch, which bars a change
# of their pins, so each is freed for its own edit and bound again.
global_route -start_incremental
set touched {}
set used {}
foreach edit $edits {
  lassign $edit kind name
  if {$kind eq "net"} {
    if {[$block findNet $name] ne "NULL"} {
      error "metal: net $name exists"
    }
    odb::dbNet_create $block $name
    puts "metal: new net $name"
  }
}
foreach edit $edits {
  lassign $edit kind name target
  if {$kind eq "net"} continue
  set iterm [pin_of $block $name]
  set inst [$iterm getInst]
  set net [$block findNet $target]
  if {$net eq "NULL"} {
    error "metal: no net $target"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched $old
  }
  lappend touched $net
  set bound {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      lappend bound $object
      $object setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $bound {
    $object setDoNotTouch 1
  }
  if {[string match spare_* [$inst getName]]} {
    lappend used [$inst getName]
  }
  puts "metal: $name from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $target"
}

# Check that no cell was added, removed, moved or resized
if {[cell_places $block] ne $before} {
  error "metal: the cells or their places changed"
}
puts "metal: [dict size $before] cells unchanged, spare cells used: [lsort -unique $used]"

# Route the touched nets again
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $::env(REPORTS_DIR)/metal_drc.rpt -verbose 1
puts "metal: [llength $touched] nets routed again: [lmap net $touched { $net getName }]"

# Check the routes
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set report [open $::env(REPORTS_DIR)/metal_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
set antennas [check_antennas]
puts "metal: $unrouted nets without wires, $markers router markers, $antennas antenna violations"
if {$unrouted || $markers || $antennas} {
  error "metal: the change is not routed clean"
}

# Record the chains with each spliced flop in place
# A flop joins after a chain flop whose output now drives its scan input,
# and its own output drives the scan input that the chain flop drove.
if {[llength $splices]} {
  set fh [open $::env(METAL_RECORD)]
  set record [split [read -nonewline $fh] \n]
  close $fh
  foreach splice $splices {
    lassign $splice spare after
    set spare_inst [$block findInst $spare]
    set after_inst [$block findInst $after]
    if {$spare_inst eq "NULL" || $after_inst eq "NULL"} {
      error "metal: no cell for the splice of $spare after $after"
    }
    set chain_net [[$after_inst findITerm QN] getNet]
    if {[[$spare_inst findITerm SI] getNet] ne $chain_net} {
      error "metal: $spare/SI is not on $after/QN"
    }
    set next_pins {}
    foreach iterm [[[$spare_inst findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next_pins [[$iterm getInst] getName]
      }
    }
    if {[llength $next_pins] != 1} {
      error "metal: $spare/QN drives [llength $next_pins] scan inputs"
    }
    set escaped [string map {[ \\[ ] \\]} $after]
    set position [lsearch -exact $record "  $escaped"]
    if {$position < 0} {
      error "metal: $after is on no recorded chain"
    }
    set record [linsert $record [expr {$position + 1}] "  $spare"]
    for {set header $position} {[string index [lindex $record $header] 0] eq " "} {incr header -1} {}
    set fields [lindex $record $header]
    lset fields 4 [expr {[lindex $fields 4] + 1}]
    lset record $header [join $fields " "]
    puts "metal: $spare spliced after $after, before [lindex $next_pins 0], on chain [lrange $fields 0 2]"
  }
  set fh [open $::env(RESULTS_DIR)/scan_chains.txt w]
  puts $fh [join $record \n]
  close $fh
}

# Mark the spare cells that the change takes
if {[info exists ::env(METAL_SPARES)]} {
  set fh [open $::env(METAL_SPARES)]
  set lines [split [read -nonewline $fh] \n]
  close $fh
  set fh [open $::env(RESULTS_DIR)/spare_cells.txt w]
  foreach line $lines {
    if {[string index $line 0] eq "#"} {
      append line "; a cell taken by a metal-only change is marked taken"
    } elseif {[lindex $line 0] in $used} {
      append line " taken"
    }
    puts $fh $line
  }
  close $fh
}

# List the edits with every net named
set fh [open $::env(RESULTS_DIR)/metal_edits.txt w]
puts $fh "# pin, then its net after the change; spliced flops follow"
foreach edit $edits {
  lassign $edit kind name target
  if {$kind eq "connect"} {
    puts $fh "$name $target"
  }
}
foreach splice $splices {
  puts $fh "scan [lindex $splice 0] after [lindex $splice 1]"
}
close $fh

# Write the changed layout
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v
puts "metal: wrote 6_final.odb, .def and .v in $::env(RESULTS_DIR)"

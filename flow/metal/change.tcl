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
  lassign $edit kind name target
  if {$kind eq "net"} {
    if {[$block findNet $name] ne "NULL"} {
      error "metal: net $name exists"
    }
    odb::dbNet_create $block $name
    puts "metal: new net $name"
    continue
  }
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

# Write the changed layout
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v
puts "metal: wrote 6_final.odb, .def and .v in $::env(RESULTS_DIR)"

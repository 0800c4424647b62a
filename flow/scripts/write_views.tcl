# Abstract and timing views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEWS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Extract a routed layout before the constraints
# The port budgets then count from the mean arrival at the registers,
# which the constraints measure on the built tree with these parasitics.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set name [$block getName]
set dir $::env(VIEWS_DIR)
file mkdir $dir
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $dir/${name}_$::env(VIEWS_CORNER).spef
  read_spef $dir/${name}_$::env(VIEWS_CORNER).spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
}
puts "views: [expr {$routed ? {extracted} : {estimated}}] parasitics of $::env(VIEWS_ODB)"

# Write the abstract once
# The reserved M6 bands are routing obstructions of the block, so they
# reach the abstract as OBS and the top routes nothing there.
if {$::env(VIEWS_LEF)} {
  write_abstract_lef $dir/$name.lef
  puts "views: wrote $dir/$name.lef"
}

# Check that every band reached the abstract whole
# The abstract merges each band with the tile's own M6 wires beside it and
# cuts the result into rectangles, so a band counts as kept when the M6
# rectangles that span its height cover the full width of the tile.
if {$::env(VIEWS_LEF) && [info exists ::env(TILE_M6_RESERVED_SHARE)]} {
  set channel [open $dir/$name.lef]
  set text [read $channel]
  close $channel
  set obstructions [string range $text [string first "  OBS" $text] end]
  set rects {}
  foreach {match body} [regexp -all -inline {LAYER M6 ;([^L]*)} $obstructions] {
    foreach {x0 y0 x1 y1} [regexp -all -inline {[-0-9.]+} [string map {RECT ""} $body]] {
      lappend rects [list $x0 $y0 $x1 $y1]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[[$block getDieArea] dx] / double($dbu)}]
  set m6 [[ord::get_db_tech] findLayer M6]
  set bands 0
  set kept 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m6} continue
    incr bands
    set low [expr {[$box yMin] / double($dbu)}]
    set high [expr {[$box yMax] / double($dbu)}]
    set spans {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$y0 <= $low + 0.001 && $y1 >= $high - 0.001} {
        lappend spans [list $x0 $x1]
      }
    }
    set reach 0.0
    foreach span [lsort -real -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $reach + 0.001} break
      set reach [expr {max($reach, $x1)}]
    }
    if {$reach >= $width - 0.001} {
      incr kept
    } else {
      puts [format "views: band at %.3f to %.3f um is open from x = %.3f um in %s.lef" $low $high $reach $name]
    }
  }
  if {$bands == 0 || $kept != $bands} {
    error "views: $kept of $bands M6 bands are whole in $name.lef"
  }
  puts "views: all $bands M6 bands are whole obstructions in $name.lef"
}

# Write this corner's timing view
set corner $::env(VIEWS_CORNER)
write_timing_model -library_name ${name}_$corner -cell_name $name $dir/${name}_$corner.lib
puts "views: wrote $dir/${name}_$corner.lib"

# Collect each pin's arcs from the written view
set channel [open $dir/${name}_$corner.lib]
set text [read $channel]
close $channel
set arcs [dict create]
set pin ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    dict set arcs $pin {}
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {$pin ne "" && [regexp {related_pin\s*:\s*"?([^";]+)"?} $line -> related]} {
    set from $related
  } elseif {$pin ne "" && [regexp {timing_type\s*:\s*([a-z_]+)} $line -> type]} {
    dict lappend arcs $pin "$from:$type"
  }
}

# Check every port's arcs against the port list
# An input needs setup and hold against a clock and an output an arc from
# a clock, or the top leaves its paths unconstrained. A scan output also
# needs the arc from the scan enable through the gate that holds it low.
# An input that drives nothing and an output that a tie cell drives have
# no arcs, and are counted apart.
set scan_outputs {}
foreach spec [split [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : ""}]] {
  lappend scan_outputs [lindex [split $spec :] 2]
}
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set missing {}
set checked 0
set idle {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $port in $clock_ports} continue
  set net [$bterm getNet]
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [[$iterm getInst] getMaster] : [continue]} }]
  if {[$bterm getIoType] eq "INPUT" && [llength [$net getITerms]] == 0
      || [$bterm getIoType] ne "INPUT" && [llength $drivers] == 1 && [string match TIE* [[lindex $drivers 0] getName]]} {
    lappend idle $port
    continue
  }
  incr checked
  set found [expr {[dict exists $arcs $port] ? [dict get $arcs $port] : {}}]
  set wanted [expr {[$bterm getIoType] eq "INPUT" ? {setup_rising hold_rising} : {rising_edge}}]
  foreach type $wanted {
    if {![llength [lmap clock $clock_ports { expr {"$clock:$type" in $found ? 1 : [continue]} }]]} {
      lappend missing "$port ($type)"
    }
  }
  if {$port in $scan_outputs && "$::env(SCAN_ENABLE):combinational" ni $found} {
    lappend missing "$port ($::env(SCAN_ENABLE) combinational)"
  }
}
if {[llength $missing]} {
  error "views: [llength $missing] arcs missing from ${name}_$corner.lib: [lrange $missing 0 9]"
}
puts "views: each of $checked signal ports besides the clocks has its arcs in ${name}_$corner.lib,\
  [llength $idle] ports are unloaded or tied[expr {[llength $idle] ? " ([lrange $idle 0 4])" : ""}]"
puts [format "views: %s mean clock arrival at the registers %.1f ps" $corner [mean_clock_arrival clk]]
